Top level: ECO by full reroute, three faults found by sign-off, and the top's sign-off
======================================================================================

This record continues "Rebuild from a clean clone: partition and top on the
flow of 7b9b25a". The same build folder was carried on, in the same clone,
moved to each commit below before the stage it changes ran; a stage is
redone when the content of its inputs changes, so every stage before the
changed one is the result a clean run of the later commit gives. All
stages ran at 8 threads.

Run 2: the ECO routes every signal net again (commit ab3dd82)
-------------------------------------------------------------

Cause. The incremental ECO of the rebuild left 68 router DRC markers that
35 iterations did not change: 38 cut-spacing markers on V5 and V6 of single
nets at the grid's strap pitch (8 um), 20 M2 shorts beside new buffers, 3
end-of-line, 6 rechecks, 1 cut short. The route stage had routed the same
block clean from its guides.

Change. After repair and legalisation every signal net but the 32 trunk
nets loses its wires and is routed on its guides (the changed nets get new
guides from the incremental global route). The hold margin of the ECO went
from 5 to 8 ps, for the slack shift of a full reroute.

Result, from the same routed database (5_2_route.odb of the rebuild):

1. Repair: 380 cells added (338 hold buffers, 42 slew buffers), 70
   resized; 820 nets changed, 42,429 nets routed again, 32 trunk nets kept.
2. Detailed route: violations 17,010, 1,574, 861, 22, 1, 1, 0 after
   iterations 0 to 6; **0 router DRC markers**, no DRT-1231. Stage time
   3,041 s.
3. The final stage stopped: ``DPL-0050 No fillers found for SLVTN``. The
   top's SLVT clock cells need SLVT fillers beside them. Commit 3f71c4e
   adds the clock flavor's plain fillers (not its decaps) to the top's fill.

Run 3: final stage and sign-off of that layout (commit 3f71c4e)
---------------------------------------------------------------

Final stage, the flow's own timing on the extracted final database: setup
+10.9 ps (SS), hold +6.1 ps (FF). ``scripts/check_manufacturing.py`` on it:
trunk wires and vias off M6 and M7 15 and 6 (the same 32 nets and shapes as
before the ECO), padding 0, reserved-track shapes 0 of 12,048 M7 shapes.
``scripts/check_clock_budget.py``: top region root 243.6 ps against 240 ps
(fault), tree 245.0 to 299.1 ps (320), taps 325.3 to 340.7 ps (360),
partition tree 152.8 to 191.4 ps (200).

The sign-off run was stopped after 15 minutes, once these had failed:

1. ``equiv``: 1 of 375 outputs (``ext_data[286]``) and 1 of 11,153
   registers (``u_egress.head_q[286]``) differ from the synthesised netlist.
   ``gatesim``: 11 of 24 items fail (workload, stalls, reset and every other
   bench run on the final netlist). ``power`` and ``ir`` could not run, since
   their workload failed.
2. ``grid``: 42 supply pins on no net, all on ``clkpad_*`` cells.
3. ``electrical``: 19 pins over the 320 ps slew limit at SS, worst
   ``u_prior_buf/_14916_/Y`` 382 ps.

``slack`` passed (36 of 36 items), ``routing`` passed (5 of 5).

Fault 1: the chain restitch moved a functional load
---------------------------------------------------

The fan-in of ``ext_data[286]`` on the databases of each stage (an
OpenROAD script that walks the drivers from the port) is correct up to the
repair stage and wrong from the tree stage on: the repair buffer
``wire10727`` took its input from ``u_prior_buf/write_row_q[376]`` instead of
``u_egress/next_q[286]``. ``next_q[286]`` was the last flop of chain 18, and
``wire10727`` drove both the way to ``scan_out[18]`` and two gates of the
output select. The restitch after the tree (``scan_reorder.tcl``) moved the
input of the first buffer on the way to the port to the new last flop, and
the functional loads went with it.

Change (commit b1c3746). The pin that moves is the input of the first buffer
after which the way to the port carries nothing else (``wire10726`` here).
The stage also compares the functional source of every input pin but the
scan inputs (the first driver that is not a buffer, or the port) before and
after the restitch, and stops on any change. In run 4 it reported
``functional sources of 85967 pins unchanged by the restitch``.

Fault 2: supply pins of do-not-touch cells
------------------------------------------

The trunk stage sets every cell on a trunk net do-not-touch, and
``global_connect`` leaves such cells alone. The padding buffers placed after
the tree's own ``global_connect`` therefore kept their supply pins on no
net. Change (commit e7366a2): the top's final stage opens the do-not-touch
cells for ``global_connect``, closes them again, and stops if any supply pin
is left on no net.

Fault 3: the ECO's resizer took changed nets as wire-load nets
--------------------------------------------------------------

The flow's own timing of the final database read the same 19 slew misses
as sign-off, with the same values. 12 of them were already over the limit
before the ECO (for example ``u_ingress/_12225_/Y`` 329.1 ps before, 329.2
ps after). They are long nets from the top region to ``u_part1`` (134 to
215 um, driven by ``INVx2``), the ``scan_out[8]`` output net (112 um) and
the ``apb_penable`` input net (166 um). The ECO read the extracted SPEF only,
and the resizer warned ``EST-0027 no estimated parasitics. Using wire load
models``, so it judged each net it changed without its wire.

Trials on the extracted routed database of the rebuild (repair_design only,
slew misses left in the same session, 100 before):

.. list-table::
   :header-rows: 1

   * - parasitics
     - slew margin
     - misses left
   * - extracted SPEF only (the ECO as it was)
     - 10%
     - 18
   * - global route estimate only
     - 10%
     - 22 (by the estimate)
   * - SPEF only, ``-max_wire_length 100``
     - 10%
     - 15
   * - global route estimate, then the SPEF over it
     - 10%
     - 9
   * - global route estimate, then the SPEF over it
     - 20%
     - 0

Change (commits 51b9b9b and e45cda8): the ECO estimates from the global
route, reads the SPEF again over the estimate, and repairs with a 20% slew
margin. After the full reroute ``u_prior_buf/_14916_/Y`` had gone from 332 ps
to 382 ps (15%), on a net the repair had left alone.

Run 4: from the tree stage on (commits b1c3746 to e45cda8)
----------------------------------------------------------

Stage times: tree 633 s, trunk 154 s, global route 995 s, detailed route
2,450 s. The tree stage's restitch check reported 85,967 pins with their
functional sources unchanged. Hold buffers: 1,980 at the tree stage, 269 at
the global route stage (the clean rebuild of 7b9b25a: the same two figures).
Detailed route: 0 router DRC markers.

ECO (run 4, commit e45cda8) on the extracted routed database: before it,
setup -10.7 ps (4 endpoints), hold -2.9 ps (3 endpoints), 93 slew misses;
with the boundary hold allowance, hold -15.6 ps on 38 endpoints. Repair
added 424 cells (243 hold buffers) and resized 135. The incremental global
route then stopped with ``GRT-0116`` (congestion) and the stage failed.

Run 5 (commit 2252eea): the incremental global route may end with local
congestion (``GRT-0115`` warning), since the detailed router routes every
signal net again. ECO 2,566 s; the detailed route's violations after
iterations 0 to 6 were 17,552, 1,493, 845, 28, 4, 4, 0: **0 router DRC
markers**. The final stage's own timing on the extracted database: setup
+8.3 ps (SS), hold +7.0 ps (FF). The sign-off run of this layout was stopped
after 13 minutes, with ``equiv``, ``gatesim``, ``grid``, ``slack``,
``power`` and ``lvs`` passed, ``ir`` open on its ``tool:`` row (2.5331% and
3.6307%; the layout of 1b5d503 read 2.534% and 3.632%), and
``electrical`` failing on 3 pins (worst ``u_ingress/_12380_/Y`` 343 ps at
SS).

Run 6 (commit eb02629): the slew stage ``vt_swap.tcl`` after the ECO
extracts the ECO's database in a session of its own and swaps each driver
over the slew limit to the next faster flavor of the same outline:
``u_ingress/_12380_`` and ``_12404_`` (``INVx3``) and ``_12251_``
(``INVx2``) from RVT to LVT; 0 of 3 slew misses left. Final stage 166 s.

Sign-off of the top (``make -k signoff``, run 6): **SIGNOFF OPEN
sorong_dmap: 27 passed; open: ir**. The ``ir`` item is the ``tool:`` row of
the pending list; tried again on this layout it reads 2.5331% (VDD) and
3.6307% (VSS) at ``u_part1``. Excerpts of its report:

1. ``slack`` 36 of 36: setup +8.3 ps (SS), hold +7.0 ps (FF); 48,402 timed
   endpoints.
2. ``electrical`` 13 of 13 (0 slew misses); ``clocks`` 16 of 16: port skew
   of ``clk`` 20.5 ps at SS (at most 50 ps), clock slew 43.7 ps at TT (at
   most 60 ps).
3. ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``grid`` 7 of 7, ``lvs`` 7 of 7,
   ``drc`` 3 of 3 (145 of 722 windows, as the command samples them),
   ``routing`` 5 of 5.
4. ``power`` 223.29 mW (TT, workload); synthesis 36,267 cells; final top
   41,764 cells, cell area 7,297.7 um2, wire 608,184 um.

The partition's sign-off in the same make: SIGNOFF PASS (27 checks), setup
+77.9 ps, hold +3.6 ps, unchanged from the rebuild.

``make measure`` on the final databases:

1. Manufacturability: partition trunk 2 wires and 2 vias (one net), top
   15 wires and 6 vias (32 trunk nets), padding 0 at both levels, shapes
   on the reserved M7 tracks 0 of 12,015.
2. Clock budgets: taps 321.2 to 338.7 ps (360), top region tree 243.5 to
   293.9 ps (320), partition tree 152.8 to 191.4 ps (200), top region root
   **241.0 ps against 240 ps** (fault).
3. IR: ``scripts/ir_spread.py`` 1.116% (VDD) and 1.171% (VSS) for the top;
   with the partition's 0.396% and 0.516%, 1.512% and 1.687% against 2.5%.
4. SLVT share: top 2.48% of 41,764 cells, block 0.74%.

``make flat`` (both final netlists with their SPEF, OpenSTA): setup +13.2
ps (func, SS), hold +3.6 ps (FF, both modes), 0 violating endpoints in any
of the 8 sessions. Flat insertion of ``clk`` at SS 456.9 to 508.8 ps (mean
485.4 ps), skew 51.9 ps (limits 595 ps and 100 ps); the mean at FF is 328.2
ps. Port reference gap (block mean less the top's own mean): -3.5 ps at SS,
+12.9 ps at FF, against the top SDC's 10 ps hold allowance at the inputs;
flat hold at the inputs passes.

``make scan-sim``: 26,205 flops on 20 chains flush; capture with the random
pattern and the three gate-opening patterns (36 clock gates) reaches
11,153 of 11,153 top flops and all 3,763 flops of each partition, 0
mismatches. ``make -k signoff`` ended with exit 2, from ``make measure``,
whose manufacturability, clock budget and IR budget (command's figure)
items fail as listed in the pending list.

Hold repair at the top in all: 1,980 + 269 + 243 = 2,492 buffers (the
layout of 1b5d503 had 16,462 cells from hold repair).

The hand-off views were built from this run's final databases with ``make
handoff`` in a second clone of commit 4fb0f59, with its ``HANDOFF_*``
folders pointing at this build. The first attempt stopped in the timing
models: ``apb_prdata[8] rise: no measured arrival at 1474.56 fF``, since
the slew repair had given that output a ``BUFx16f`` driver whose table
reaches 1,474.56 fF. Commit 4fb0f59 measures the arrivals up to 2,949 fF;
the second attempt took 30 minutes beside the sign-off runs. Its checks::

  checks/pins.rpt   verdict: PASS, 0 misses
  checks/arcs.rpt   480 figures compared, 0 outside 5.0 ps
                    verdict: PASS
  rules/manufacturing_dmap_part.rpt    check_manufacturing: dmap_part: FAIL
  rules/manufacturing_sorong_dmap.rpt  check_manufacturing: sorong_dmap: FAIL

The arcs agree to 0.0 ps because the models' clock-to-output tables are the
arrivals measured in flat sessions of the same netlists and SPEF; the input
checks come from ``write_timing_model`` and agree as well.

Release runs (``signoff run ... --release --out build/signoff_release/NAME``
in the clone of the run of record at 4fb0f59, beside the hand-off):

1. ``dmap_part``: SIGNOFF PASS, 28 checks.
2. ``sorong_dmap``: SIGNOFF FAIL, 28 checks pass; failed: ``ir`` (the open
   ``tool:`` row; a release allows no open item).
