Release 1.2: the run of record (run V)
======================================

Question
--------

Does one ``make -k -j2 signoff`` from an empty ``build/`` at release 1.2's
commit c7cbe82 carry both levels to SIGNOFF PASS with ``--release``, with
every own check of ``make measure``, ``make flat`` and ``make scan-sim``
passing, and do its figures repeat those of run T, the trial of the same
flow files (``runs/release_1_2_trial.rst``)?

Runs
----

1. Run U (cut): ``make -k -j2 signoff`` at c7cbe82 from an empty
   ``build/`` in a fresh clone beside the locked limits, from 22:36:20 UTC
   on 2026-12-27. The machine was shut down at about 00:50 UTC on
   2026-12-28, with the top in its tree stage or later, and its build
   folder was lost with it, so the run could not be resumed. Before the
   cut the partition had reached SIGNOFF PASS with ``--release`` (29
   checks, +49.29 / +2.73 ps, 23:45:39 UTC).
2. Run V (the run of record): ``make -k -j2 signoff`` at c7cbe82 from an
   empty ``build/`` in a fresh clone beside the locked limits, on a new
   machine of the same kind (15 cores, 47 GB), from 00:55:28 to 05:37:22
   UTC on 2026-12-28 (4 h 41 min 54 s), one invocation, exit 0, 8 threads a stage
   (the Makefile's pinned count), nothing else running beside it.
3. After run V, in its clone: ``make handoff`` (05:37:32 to 05:54:32 UTC, exit 0), the
   partition's leaf report (``scripts/clock_leaf_report.tcl``), both layout
   pictures (``scripts/layout_png.py``), the stage digests of run V's build
   (``scripts/compare_runs.py --write-manifest``), and ``.ci/run`` in a
   fresh clone of 216db74 with an empty HOME (05:37:32 to 05:57:43 UTC,
   1,211 s, ``ci: all checks passed``, exit 0), beside the hand-off. The
   commits after 216db74 add ``--under`` to ``scripts/compare_runs.py``
   with its test case (``tests/test_compare_runs.py`` passed at that
   commit, run alone), the report ``scripts/port_slew_report.tcl``, which
   CI does not run, and documents.

Partition
---------

Stage times at 8 threads: synthesis 151 s, scan 12 s, floorplan 16 s, grid
32 s, spares 27 s, global placement 114 s, placement 51 s, repair 30 s,
tree 77 s, trunk 539 s, first repass 467 s, second repass 11 s, global
route 120 s, detailed route 1,577 s, final 71 s; views 219 s (slow), 219 s
(fast), 319 s (typical). Sign-off with ``--release`` from 01:54:22 to
02:00:36 UTC.

The tree stage split six leaves, as in run T::

    cts: leaf clknet_leaf_12_clk: 22 sinks, span 62.3 um, split into 2 leaves: clknet_leaf_12_clk 18 sinks 12.9 um, clknet_split_1_clk 4 sinks 3.1 um
    cts: leaf clknet_leaf_171_clk: 19 sinks, span 69.0 um, split into 2 leaves: clknet_leaf_171_clk 11 sinks 8.0 um, clknet_split_5_clk 8 sinks 9.3 um
    cts: 6 leaves split with 6 new leaf buffers, 178 leaf nets
    cts: every register and SRAM clock pin on a leaf net
    [INFO RSZ-0032] Inserted 944 hold buffers.

The first trunk repass routed again two nets over the whole die (467 s);
it is the partition stage that spends the most time on unchanged nets.

Sign-off (``build/signoff/dmap_part.log``)::

    PASS  ir           2 of 2 items passed, 347 s
            note: static, with ideal supplies: VDD over its 340 pin shapes on M5; VSS over its 340 pin shapes on M5
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_fb_latency_cycles=10 synth_cells=23471 die_area_um2=9456 core_area_um2=9244.2 cell_area_um2=3535.1 wire_length_um=1.2767e+05 power_mw=36.278 period_ns=1 setup_slack_ns=0.04929 hold_slack_ns=0.00273 timed_endpoints=15820 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Leaf report on the final database with its SPEF at the slow corner
(``scripts/clock_leaf_report.tcl``, after the run)::

    leaf nets: 178
    leaves spanning over 30.0 um (half-perimeter): 0
    register and SRAM clock pins on branch nets: 0
    register and SRAM clock arrivals: 3783 pins, 202.1 to 233.3 ps (spread 31.3 ps)

The latest pin is an SRAM clock pin (233.3 ps); the registers alone span
202.1 to 233.0 ps, 30.9 ps (release 1.0: 28.8 ps; run S: 68.2 ps).

Top
---

Stage times at 8 threads: synthesis 77 s, scan 26 s, floorplan 32 s, grid
77 s, spares 199 s, placement 1,239 s, repair 69 s, tree 598 s, trunk
stages 1,143 s in all (trunk 167 s, extraction 19 s, balance 256 s,
repasses 184 s and 193 s, second extraction 23 s, second balance 250 s,
repasses 22 s and 29 s), global route 1,108 s, detailed route 2,339 s,
extraction 40 s, ECO 2,761 s, second extraction 64 s, threshold-voltage
stage 116 s, repeater stage 505 s, final 185 s.

1. Spares: 42 grid clusters over the top region, 8 along each of the 4
   channels, 9 along the south margin 28.51 um apart. Placement moved 84
   output port buffers beside their ports.
2. Tree stage: 1,781 hold buffers. Trunk stage: 80 neighbour track
   blockages on M6 (768.8 um beside 581.0 um of trunk wire) and 9 on M7.
3. Taps at SS on the trunk's own extraction (``trunk_balance.rpt`` of each
   balance), equal to run T run 5's:

   .. list-table::
      :header-rows: 1

      * - balance
        - part0
        - part1
        - part2
        - part3
        - top region
        - partition taps' spread
      * - first, before / after
        - 326.1 / 306.8
        - 323.8 / 306.5
        - 321.0 / 305.5
        - 313.7 / 305.8
        - 216.0 / 216.0
        - 12.4 / 1.3
      * - second, before / after
        - 309.8 / 312.9
        - 310.4 / 312.6
        - 307.0 / 313.9
        - 318.5 / 312.4
        - 223.6 / 223.6
        - 11.5 / 1.5

4. Trunk repasses: the first left 1 net beyond the pin stub reach, the
   second none; no net in a router marker after any of the four.
5. Global route: no overflow; the south margin's M6 at most 78 of 80
   tracks (``margin_capacity.rpt``)::

       M6 capacity 34720 usage 21403 (61.6%) overflow 0 in 0 gcells; cross-section capacity min 80 mean 80.0, usage max 78
       M7 capacity 25884 usage 10295 (39.8%) overflow 0 in 0 gcells

   Before its repair -13.8 ps setup at SS and +0.1 ps hold at FF; after it
   (146 hold buffers) +10.3 ps and +6.5 ps on global-route parasitics.
6. Detailed route: 0 router markers, 0 nets breaking antenna rules, 0
   shapes on reserved tracks (router 36 min 16 s elapsed).
7. ECO: before it -0.9 ps setup at SS and -3.7 ps hold at FF::

       eco: 832 cells added, 0 removed, 46 resized, 878 changed in all; 1620 nets changed; 42578 nets lose their wires, 29 trunk nets keep theirs
       eco: incremental global route ends with 48 tracks of overflow in 47 cells (15.27 um2, extent 144.78,1.71-262.77,2.85; by layer M6:48/47)

   156 of the added cells are hold buffers. The detailed route cleared the
   overflow with 0 markers. The stage routes every signal net again: it
   spends the most time of any stage on unchanged nets.
8. Threshold-voltage stage: 1 swap (``u_part2/sym_data[24]``, 334.0 ps
   before). Repeater stage::

       slew_fix: repeater u_egress/slew_repeater_015221 BUFx12f_ASAP7_75t_L on part_ext_data\[70\] for u_egress/beat_data[196]$_DFF_P_/D at 112.27 134.28 (driver u_part0, new net u_egress/slew_repeater_net_015215)
       slew_fix: restricted route of 2 nets in window 43.14 118.95 207.09 188.28 um, 791 wires shown, 43440 hidden
       slew_fix: 1 repeaters, 0 router DRC markers

   The full-route fallback did not run.

Sign-off and own checks
-----------------------

Top sign-off with ``--release`` from 04:55:22 to 05:27:31 UTC (1,929 s;
its ``drc`` ended at 1,914 s), ``build/signoff/sorong_dmap.log``::

    PASS  electrical   13 of 13 items passed, 259 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sym_per_kcycle=4000 synth_cells=36267 die_area_um2=70182 core_area_um2=69134 cell_area_um2=7566.3 wire_length_um=6.1021e+05 power_mw=223.72 period_ns=1 setup_slack_ns=0.014473 hold_slack_ns=0.007214 timed_endpoints=48486 exceptions=9 excepted_endpoints=84 max_delays_ns=11
    SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the report (``report.json``)::

    ir drop/VDD | 1.1167 % (at most 1.5), 7.82 mV at u_prior_buf/g_bank[4].u_bank/u_ram (313.352, 21.744)
    ir drop/VSS | 1.1684 % (at most 1.5), 8.18 mV at u_prior_buf/g_bank[6].u_bank/u_ram (313.352, 117.552)
    electrical slew/func/SS | 0 pins over; worst u_part2/sym_data[24] 0.2942 ns (at most 0.32)
    clocks slew/func/TT | 57.314 ps (at most 60), u_egress/g_entry[6].word[107]$_DFF_P_/CLK; 0 of 11195 pins over

The command's own ``ir/VDD.tcl`` and ``ir/VSS.tcl`` give each partition
instance its sign-off power: ``"u_part0" "0.03627815735367281"``, and the
same for ``u_part1`` to ``u_part3``. The worst nodes of both rails lie at
SRAMs of the top region, not over the partitions.

Own checks (``build/measure/``, ``build/flat/``, ``build/scan_sim/``), all
PASS::

    tap part0: 323.5 ps, within 360 ps
    tap part1: 324.8 ps, within 360 ps
    tap part2: 321.8 ps, within 360 ps
    tap part3: 329.8 ps, within 360 ps
    top region root: 237.2 ps, limit 250 ps
    top region tree: 222.8 to 281.6 ps, limit 310 ps
    partition tree (slow view): 148.7 to 186.6 ps, limit 200 ps
    check_supply_vias: 4 instances, 2720 pieces, 0 failures
      ok    VDD 0.384% + 1.117% = 1.501%, at most 2.5%
      ok    VSS 0.428% + 1.168% = 1.596%, at most 2.5%
    func_SS    clk     468.702   460.011   -8.691  input setup       +8.691      13.0  pass
    func_FF    clk     315.429   322.624   +7.195  input hold        +7.195      15.0  pass
    func_SS      setup  worst                 +24.3  u_egress/g_select[11].ext_valid_copy$_DFF_P_/QN -> ext_data[297]
    func_FF      hold   worst                  +2.7  u_part0/g_lane[1].u_lane/u_llr/rival_gap_8[2][4]$_DFF_P_/QN -> u_part0/g_lane[1].u_lane/u_llr/rival_gap_8[2][5]$_DFF_P_/SI
      max insertion 496.8 ps at u_part3/g_lane[1].u_lane/u_list/u_ram/clk
      skew 64.7 ps, mean 468.7 ps
      max insertion 342.4 ps at u_prior_buf/write_row_q[309]$_DFF_P_/CLK
    check_manufacturing: dmap_part: PASS
    check_manufacturing: sorong_dmap: PASS
    scan: sorong_dmap PASS: flush pass, capture pass (348 s)

make's last lines::

    signoff: dmap_part --release exit 0: SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sorong_dmap --release exit 0: SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and the project's own checks ran; verdicts in build/signoff/*/report.json

Output port slews at SS on each final database with its SPEF and SDC
(``scripts/port_slew_report.tcl``, after the run; both SDCs set 320 ps
on every output port)::

    top: output_ports 395, slowest ext_data[141] 96.3 ps, ext_data[136] 96.2 ps, ext_data[137] 95.3 ps
    partition: output_ports 90, slowest ext_data[20] 99.4 ps, ext_data[21] 98.1 ps, ext_data[19] 97.9 ps

In run S ``apb_prdata[8]`` read 753.8 ps at SS; it is not among the top's
ten slowest ports now (at most 91.3 ps).

Hand-off
--------

``make handoff`` in run V's clone (05:37:32 to 05:54:32 UTC, exit 0),
``build/handoff/checks/``::

    pins.rpt:            VDD       288 shapes layers M6/M7/M8/M9 ... verdict: PASS, 0 misses
    pins_dmap_part.rpt:  VDD       340 shapes layers M5 ... verdict: PASS, 0 misses
    arcs.rpt:            480 figures compared, 0 outside 5.0 ps ... verdict: PASS
    FIGURE partition: spares 180, spare area 23.36 um2, design cells 24454 (3511.7 um2), share 0.67%; farthest design cell 22.41 um from a grid cluster centre at hold2844 (51.60, 60.61), limit 25.0 um: PASS
    FIGURE top: spares 420, spare area 54.50 um2, design cells 41359 (7190.3 um2), share 0.76%; farthest design cell 22.76 um from a grid cluster centre at u_prior_buf/_15405_ (334.56, 80.32), limit 25.0 um: PASS
    FIGURE margin: spares 81, spare area 8.40 um2, design cells 476 (87.9 um2), share 9.55%; farthest design cell 17.01 um from any cluster centre at input8 (3.75, 6.08), limit 25.0 um: PASS
    FIGURE channel1: spares 24, spare area 1.28 um2, design cells 171 (31.0 um2), share 4.15%; clusters 8, largest gap 22.68 um (ends 11.30 and 11.38 um), limit 25.0 um: PASS
    check_spare_map: PASS

The margin's farthest cell was 77.46 um from a cluster in run S
(``clkfeed_pclk_0``).

Comparison with run T
---------------------

Run T's build and run U's were lost with their machine, so
``scripts/compare_runs.py`` could not compare run V with either. The
figures that run T's record gives, read again from run V's outputs:

.. list-table::
   :header-rows: 1

   * - figure
     - run T
     - run V
   * - partition sign-off figures (cell area, wire length, power, setup, hold)
     - 3535.1 um2, 1.2767e+05 um, 36.278 mW, 0.04929 ns, 0.00273 ns
     - equal
   * - partition tree stage: leaves split, leaf nets, hold buffers
     - 6, 178, 944
     - equal
   * - register and SRAM clock arrivals at SS (leaf report)
     - 202.1 to 233.3 ps
     - equal
   * - top spares; output port buffers moved; tree hold buffers
     - 597; 84; 1,781
     - equal
   * - taps at both balances, before and after (table above)
     - run 5's table
     - equal
   * - global route: slack before / after repair; margin M6 usage
     - -13.8 / +10.3 ps; 21,403 of 34,720, at most 78 of 80
     - equal
   * - ECO: cells added, resized, nets changed, overflow of its global route
     - 832, 46, 1,620, 48 tracks on M6 in 47 gcells
     - equal
   * - threshold-voltage swap; repeater and its window
     - 1; ``BUFx12f`` on ``part_ext_data[70]``, 791 wires shown, 43,440 hidden
     - equal
   * - top sign-off figures (cell area, wire length, power, setup, hold)
     - 7566.3 um2, 6.1021e+05 um, 223.72 mW, 0.014473 ns, 0.007214 ns
     - equal
   * - taps on the final database; root; top tree; partition tree
     - 321.8 to 329.8; 237.2; 222.8 to 281.6; 148.7 to 186.6 ps
     - equal
   * - flat setup / hold; SS and FF insertion / skew
     - +24.3 / +2.7 ps; 496.8 / 64.7 and 342.4 / 52.6 ps
     - equal
   * - port gap at FF
     - 7.195 ps
     - equal

These are figures, not the stage comparison the flow's repeatability asks
for (specification, section 9.8); that comparison stays open. The stage
digests of run V (``runs/release_1_2_manifest.tsv``) were written after
the run with::

    python3 scripts/compare_runs.py --write-manifest runs/release_1_2_manifest.tsv \
        /work/rel12/build --own /work/rel12 --own /var/cache/sorong/s13/rel/build \
        --under dmap_part --under sorong_dmap

The next run of c7cbe82 is compared with them by ``--manifest``, each run
naming its own working tree and build folder by ``--own`` in that order.
As a check of the digests themselves, run V's build was compared with the
manifest once, with the DEFs written again from every .odb in a second
set of OpenROAD sessions: ``compare_runs: 0 of 44 stages differ``
(06:02 to 06:13 UTC). This shows that the manifest and the DEF dumps
repeat; it does not compare two runs.
