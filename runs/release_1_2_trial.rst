Release 1.2 flow: the first trial (run T)
=========================================

Run T is the first run of release 1.2's flow files. It is a trial, not the
run of record: it checks that every change of the release runs together,
at 8 threads a stage, and it writes the figures that the run of record is
then compared with.

Runs
----

1. Partition at fa76ad3, from an empty build folder in a fresh clone:
   ``make -k part-final``, then ``make -k -j3 part-views``, then ``make
   signoff-part`` (the release sign-off of the partition), 14:45 to 15:53
   UTC on 2026-12-27.
2. Partition at 4873dd2 (the placement repair's slew margin, below), in a
   second clone with run 1's partition folders copied: every stage from
   scan on was redone, since the level's settings changed; synthesis was
   not. 16:05 to 17:05 UTC.
3. Run 2's partition folders copied into run 1's build, the clone moved to
   0f704c1 (no partition file changed after 4873dd2), then one ``make -k
   -j2 signoff`` from 17:06 UTC: the partition's release sign-off, then the
   top from scan on. It was stopped at 18:27 UTC in the global route stage
   (below).
4. The clone moved to 094fd83, which adds two trunk repasses after the
   second balance; ``make -k -j2 signoff`` again from 18:28 UTC in the same
   build, from the first of those repasses on. Stopped at 18:44 UTC in the
   global route stage.
5. The clone moved to 74306d3, which keeps padding buffers clear of the M5
   straps (below); ``make -k -j2 signoff`` again from 18:45 UTC in the same
   build, from the tree stage on. Other trials ran beside runs 1 and 2, so their stage
   times are not the flow's.

Partition
---------

Run 1's sign-off failed one item::

    FAIL  electrical   11 of 13 items passed, 145 s
            fail slew/func/SS: 3 pins over; worst g_lane[0].u_lane/_467_/A1 0.3201 ns (at most 0.32)

The three pins are loads of ``g_lane[0].u_lane/_084_``, a 52-load net
driven by one ``INVx4_ASAP7_75t_L`` on the partition's worst setup path.
The placement stage's ``repair_design`` ran without a slew margin, so the
routed net ended 0.13 ps over the limit. From 4873dd2 the partition's
placement repair keeps 20% of slew in hand (``slew_margin_percent``).

Run 3's release sign-off of run 2's partition::

    PASS  record       15 of 15 items passed, 0 s
    figures: ... cell_area_um2=3535.1 wire_length_um=1.2767e+05 power_mw=36.278 period_ns=1 setup_slack_ns=0.04929 hold_slack_ns=0.00273 ...
    SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run S (release 1.1)
     - run T
   * - sign-off with ``--release``
     - PASS, 29 checks
     - PASS, 29 checks (run 2's partition)
   * - setup at SS / hold at FF (sign-off)
     - +45.2 / +3.1 ps
     - +49.3 / +2.7 ps
   * - leaves over 30 um / registers on branch nets (tree stage)
     - 6 / 1
     - 0 / 0 (6 leaves split, 178 leaf nets)
   * - register and SRAM clock arrivals at SS, extracted
     - 184.5 to 252.7 ps (spread 68.2 ps)
     - 202.1 to 233.3 ps (spread 31.3 ps; release 1.0: 28.8 ps)
   * - tree stage hold buffers
     - 911
     - 944
   * - supply pin shapes per rail
     - 10 full-height straps and their end stubs
     - 340 pieces, one per M6 crossing span
   * - ``ir`` (sign-off), VDD / VSS
     - 0.360% / 0.430%
     - passes, fed over the 340 pieces per rail
   * - router DRC markers
     - 0
     - 0
   * - cell area (flow's final report)
     - 3,537.7 um2
     - 3,511.7 um2

The clock arrivals come from ``scripts/clock_leaf_report.tcl`` on run 2's
final database with its SPEF at the slow corner. The partition's tree in
its slow view, the figure of the clock budget check, is measured by ``make
measure`` from the top's final database, which run T had not reached when
this record was written.

Top
---

Run 3's top stages from scan to placement repair:

1. The grid stage held every partition pin piece to one M6 strap of its
   net: ``pdn: 2720 partition supply pin pieces, each on one M6 strap of
   its net``.
2. The spare stage placed 597 spares (516 in release 1.1; nine margin
   clusters added): 68.03 um2, 1.03% of the design's 6,592.9 um2 of cells
   at that stage.
3. Placement moved 84 output port buffers beside their ports (1,201 s);
   the placement stage ended at -14.6 ps (run S: -76.8 ps) and the repair
   stage at 0.0 ps (74 s).
4. The tree stage took 612 s and inserted 1,781 hold buffers (run S's
   stage: 710 s).
5. The trunk stage drew 81 neighbour blockages on M6 (770.7 um beside
   580.7 um of trunk wire) and 10 on M7. The pre-route left 2 router
   markers and 2 nets beyond the pin stub reach, as in earlier runs.

Taps at SS on the trunk's own extraction, before any signal net, each
balance's report (``trunk_balance.rpt``):

.. list-table::
   :header-rows: 1

   * - stage
     - part0
     - part1
     - part2
     - part3
     - top region
     - partition taps' spread
   * - first balance, before
     - 325.4
     - 323.5
     - 322.1
     - 312.8
     - 215.7
     - 12.6
   * - first balance, after
     - 306.5
     - 306.2
     - 305.2
     - 305.6
     - 215.7
     - 1.3
   * - after the two repasses (second balance, before)
     - 308.5
     - 308.9
     - 304.3
     - 306.4
     - 216.2
     - 4.6
   * - second balance, after
     - 307.0
     - 306.7
     - 305.7
     - 306.5
     - 216.2
     - 1.3

Fault found: padding nets of part2 left in router markers
---------------------------------------------------------

Each balance rebuilds part2's padding chain (deficit 88.4 ps, the largest)
with three ``BUFx2`` on the row at y = 1.890 um, at x = 151.092, 153.198
and 155.844 um, under a trunk M6 wire at y of about 2.19 um. The router
leaves two of the chain's nets in markers against the VDD strap on M5
and, in the second balance's run, short to both straps::

    violation type: Short
        srcs: net:VSS net:clkpad_part2_705_net
        bbox = (153.2640, 2.1650) - (153.2880, 2.2530) on Layer M5
    violation type: Short
        srcs: net:VDD net:clkpad_part2_704_net
        bbox = (153.4080, 2.1010) - (153.4320, 2.2190) on Layer M5

The repasses route the two nets again with every neighbour blockage taken
off, end in markers again and write the earlier wires back; after each of
the four repasses the report reads ``nets_in_drc_markers_after 2`` and
``nets_beyond_pin_stub_reach_after 2`` (``clktrunk_middle_net``,
``clktrunk_west_net``). Run S had none left after its second repass.
The trials of the blockages on run S's placement did not meet it. Its
cause is not yet found. The chain's placement under the trunk wire and
beside an M5 strap pair is the first suspect, and the margin spare
clusters, new in this flow, change where the chains find room. The run
went on to global and detailed routing with the two nets as they are, to
measure the taps and the margin; a layout with these markers can't pass
sign-off.

The three chain buffers are 2.1 to 2.6 um apart, and the middle one,
``clkpad_part2_704`` at x = 153.198 um, stands under the M5 strap pair that
the two shorts touch: both failing nets end on it. The placement routine of
padding buffers (``free_left_on_row`` in ``flow/sorong_dmap/trunk.tcl``)
kept them clear of other cells but not of the supply straps. From 74306d3
it keeps each one site clear of every M5 supply strap on its row
(``trunk_padding_strap_layer``); on the repass database of run 4 it would
put ``clkpad_part2_704`` at 152.820 um and leave the other two where they
are.

Run 5 (74306d3), from the tree stage on:

1. Tree stage 555 s. The trunk stage (163 s, against 417 s in run 4) left
   3 nets beyond the pin stub reach and no router marker; the first repass
   routed them again and left 1, the second none, with no net in a marker.
2. Taps at SS on the trunk's own extraction (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - part0
     - part1
     - part2
     - part3
     - top region
     - partition taps' spread
   * - first balance, before / after
     - 326.1 / 306.8
     - 323.8 / 306.5
     - 321.0 / 305.5
     - 313.7 / 305.8
     - 216.0 / 216.0
     - 12.4 / 1.3
   * - second balance, before / after
     - 309.8 / 312.9
     - 310.4 / 312.6
     - 307.0 / 313.9
     - 318.5 / 312.4
     - 223.6 / 223.6
     - 11.5 / 1.5

   The two repasses between the balances moved part3's tap 12.7 ps and the
   others 3.6 to 3.9 ps; without the second balance the taps would have
   entered signal routing 11.5 ps apart. The repasses after the second balance found nothing to
   route (19 s and 20 s).
3. Stage times at 8 threads, beside no other run: trunk 163 s, extraction
   20 s, balance 222 s, repasses 138 s and 127 s, second extraction 17 s and
   balance 200 s.
4. Global route (881 s) with the neighbour blockages, the output port
   buffers beside their ports and the margin spares together: no overflow
   anywhere (total demand 20.60% of the resource); in the south margin M6
   is used to 61.6% of its capacity, at most 78 of 80 tracks in a gcell
   column, and M7 to 39.8%::

       M6 capacity 34720 usage 21403 (61.6%) overflow 0 in 0 gcells; cross-section capacity min 80 mean 80.0, usage max 78

   Before its repair the stage read -13.8 ps setup and +0.1 ps hold; after
   it (146 hold buffers), +10.3 ps setup at SS and +6.5 ps hold at FF on
   global-route parasitics (run S's stage: +0.6 ps setup).

Run 6 (5cd61fa, whose flow files are those of 74306d3): the same clone moved
to 5cd61fa, ``make -k -j2 signoff`` again in the same build from 19:49 UTC,
from the detailed route stage on (run 5 was cut there by the end of a
session). It ended at 22:33 UTC; make reported no error and every level's
exit file reads 0 (make's own exit code was not written down).

Detailed route and ECO
----------------------

1. Detailed route 2,605 s (router 40 min 15 s elapsed), 0 router markers,
   0 nets breaking antenna rules, 0 shapes on reserved tracks.
2. Taps at SS on the routed database with its extraction (``make
   top-trunk-trace TRACE_DB=build/sorong_dmap/route/5_2_route.odb
   TRACE_SPEF=build/sorong_dmap/extract/5_3_extract.spef``): part0
   323.1 ps, part1 324.6 ps, part2 320.5 ps, part3 327.9 ps, spread
   7.4 ps; the top region's root 235.6 ps. Coupling of the trunk nets to
   signal nets after routing: 6.19 fF on ``clktrunk_middle_net`` (198.2 um
   of M6), 1.27 fF on ``clktrunk_root_net`` (154.7 um), 2.20 fF on
   ``clktrunk_east_net``, 0.80 fF on ``clktrunk_west_net``; no other net's
   wire on the next track of any trunk net (run S: 28 to 35 fF per tap
   path, runs/trunk_neighbours.rst).
3. ECO stage 3,507 s: before it, -0.9 ps setup (1 endpoint), -3.7 ps hold
   (13 endpoints), 37 slew violations at the ECO's margin; 832 cells added,
   46 resized, 1,620 nets changed. Its incremental global route ended with
   48 tracks of overflow on M6 in 47 gcells of the south margin (x 144.78
   to 262.77 um, y 1.71 to 2.85 um); detailed routing cleared it, 0 router
   markers. The stage strips the wires of every signal net but the trunk
   (42,578 nets) and routes them again on their guides, for the reason in
   its script; its detailed route took 49 min 27 s of the stage. It is the
   stage that spends the most time on unchanged nets.
4. Threshold-voltage stage 149 s: 1 swap (``u_ingress/_12176_`` to
   ``INVx2_ASAP7_75t_L`` for ``u_part2/sym_data[24]``, 334.0 ps before).
5. Repeater stage 589 s at 8 threads: 1 repeater (``BUFx12f`` on
   ``part_ext_data[70]`` for ``u_egress/beat_data[196]``), restricted route
   of 2 nets in a window of 163.95 x 69.33 um (791 wires shown, 43,440
   hidden), 0 router markers. The full-route fallback did not run. Run S's
   stage took 1,790 s.
6. Final stage 196 s.

Sign-off and own checks
-----------------------

``signoff 1.6d`` with ``--release`` on the top::

    PASS  ir           2 of 2 items passed, 744 s
            note: nothing fails under the pending row sorong_dmap:ir:drop/* in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 2007 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7566.3 wire_length_um=6.1021e+05 power_mw=223.72 period_ns=1 setup_slack_ns=0.014473 hold_slack_ns=0.007214 ...
    SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run S (release 1.1)
     - run T
   * - top sign-off with ``--release``
     - FAIL (``ir``, an open item)
     - PASS, 30 checks
   * - top setup at SS / hold at FF (sign-off)
     - +3.2 / +1.9 ps
     - +14.5 / +7.2 ps
   * - top ``ir``, VDD / VSS, partitions loaded
     - 2.5347% / 3.633%
     - 1.12% / 1.17%; ``ir/VDD.tcl`` loads u_part0 to u_part3 with
       0.036278 W each
   * - IR budget per rail, partition plus top (command's figure)
     - 2.894% / 4.063%
     - passes (``ir_budget: PASS``)
   * - taps at SS, final database (``make measure``)
     - 320.3 to 344.9 ps (spread 24.6 ps)
     - 321.8 to 329.8 ps (spread 8.0 ps)
   * - top region root / tree
     - 247.8 / 218.1 to 270.6 ps
     - 237.2 / 222.8 to 281.6 ps
   * - partition tree, slow view
     - 133.6 to 205.0 ps
     - 148.7 to 186.6 ps
   * - flat insertion / skew of ``clk``, SS
     - 527.7 / 90.2 ps
     - 496.8 / 64.7 ps
   * - flat insertion / skew of ``clk``, FF
     - 355.8 / 68.8 ps
     - 342.4 / 52.6 ps
   * - flat setup at SS / hold at FF, both modes
     - +14.3 / +3.1 ps
     - +24.3 / +2.7 ps
   * - port gap, input setup / hold allowance
     - 10.134 ps against 1.0 ps
     - within 13 / 15 ps at both corners (``check_port_gap: PASS``; FF
       gap 7.195 ps)
   * - power (TT, workload)
     - 224.10 mW
     - 223.72 mW

Excerpts of run 6's own reports (``build/measure/clock_budget.rpt``,
``build/flat/clock_tree.rpt``, ``build/flat/flat_timing.rpt``,
``build/signoff/sorong_dmap/ir/VDD.log`` and ``VSS.log``)::

    tap part0: 323.5 ps, within 360 ps
    tap part1: 324.8 ps, within 360 ps
    tap part2: 321.8 ps, within 360 ps
    tap part3: 329.8 ps, within 360 ps
    top region root: 237.2 ps, limit 250 ps
    top region tree: 222.8 to 281.6 ps, limit 310 ps
    partition tree (slow view): 148.7 to 186.6 ps, limit 200 ps
    ## session func_SS ... clock clk: 26267 register and SRAM clock pins read
      max insertion 496.8 ps at u_part3/g_lane[1].u_lane/u_list/u_ram/clk
      skew 64.7 ps, mean 468.7 ps
    ## session func_FF ... max insertion 342.4 ps ... skew 52.6 ps, mean 315.4 ps
    func_SS      setup  worst                 +24.3  u_egress/g_select[11].ext_valid_copy$_DFF_P_/QN -> ext_data[297]
    func_FF      hold   worst                  +2.7  u_part0/g_lane[1].u_lane/u_llr/rival_gap_8[2][4]$_DFF_P_/QN -> u_part0/g_lane[1].u_lane/u_llr/rival_gap_8[2][5]$_DFF_P_/SI
    VDD Percentage drop  : 1.12 %
    VSS Percentage drop  : 1.17 %

``make measure`` (area, clock budgets, supply vias, IR spread and budget
with both figures, manufacturability of both levels), ``make flat`` and
``make scan-sim`` all passed. The four rows of the open-items file (``ir``,
``ir-budget``, ``clock-budget``, ``port-gap``) had nothing left under them;
release 1.2's commit removes them.

Stage times at 8 threads (run T, top; the partition's are under run 2):
synthesis 106 s, scan 25 s, floorplan 33 s, grid 107 s, spares 229 s,
placement 1,201 s, repair 74 s, tree 555 s, trunk stages 926 s in all,
global route 881 s, detailed route 2,605 s, extraction 63 s, ECO 3,507 s,
second extraction 62 s, threshold-voltage stage 149 s, repeater stage
589 s, final 196 s; top sign-off 2,010 s (21:49:29 to 22:22:59 UTC; its ``drc`` 2,007 s).

Thread count on the command line
--------------------------------

During run 6, ``make top-trunk-trace NUM_CORES=4`` was given in run T's
clone to read the taps beside the running ECO stage. Every stage stamp
carries the thread count, so the target redid the top's synthesis and the
partition from synthesis to the tree stage at 4 threads; it was stopped in
the partition's trunk stage, before that stage wrote its database. The
running ``make signoff`` had read its stamps already and went on. The
stages were then redone at 8 threads (``make part-cts``, ``make
top-synth``): their outputs equal the 4-thread ones (SHA-256 of every
database from scan to the tree stage, both synthesis netlists), and the
redone trunk stage's database equals run 5's, since the first trunk
repass's stamp read unchanged. No later stage was redone. The trunk
stage's log of run 5 was overwritten. From release 1.2's commit the
Makefile overrides a thread count given on make's command line.
