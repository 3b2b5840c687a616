Release 1.3: the run of record (run W)
======================================

Question
--------

Does the layout of the mended clock-crossing handshakes (``dmap_apb``),
built from an empty ``build/``, pass sign-off with ``--release`` at both
levels with every own check of ``make measure``, ``make flat`` and
``make scan-sim``; does it pass again once the bench checks the 40-cycle
rule (run W2, at 0f073b8); and do the partition's stages, whose inputs did
not change, repeat run V's (``runs/release_1_2.rst``)?

Change under test
-----------------

A reset of ``clk`` alone at its minimum length took both handshakes of
``dmap_apb`` out of step (specification, sections 7.2 and 7.3):

1. Status: the reset dropped the request while the ``pclk`` synchronizer
   could still show it high. The first load after the reset raised a new
   request that the ``pclk`` side could take for the old one, capture the
   held word while it changed, and acknowledge once for both, so a
   framing event after the reset was lost.
2. Settings: the reset dropped the acknowledge while the request was
   high. The ``pclk`` side started its next transfer early and took the
   acknowledge raised after the reset for the earlier request as the
   answer to it, so APPLIED could rise before any transfer begun after the
   write had completed.

The mend: in a ``clk`` reset the settings acknowledge falls only with the
synchronized request and does not rise; the first status load after a
``clk`` reset waits 40 ``clk`` cycles. A ``pclk`` reset (at least 4
``pclk`` cycles) already outlasts the ``clk`` side's answer to a dropped
request, so the ``pclk`` side is unchanged.

Bench
-----

The bench keeps its 12 runs. Two runs gained the tests (Verilator 5.046,
built as the sign-off command builds it, with the kit's SRAM models and a
run-time model of the clock gate):

1. ``framing``: a symbol beat with ``sym_last`` wrong; ``rst_n`` low for 8
   cycles from 8 to 17 edges after it; a prior beat with ``pri_last`` wrong
   at each of edges 5 to 24 after the release (the first 20 edges at which
   a prior beat can transfer); 200 cases, each from a random start within
   one ``pclk`` period, with ``pclk`` at 10.05 ns (0.5% slow, section 8.1).
   PRI_FRAMING must reach STATUS.
2. ``apb``: 40 FRAME_CFG writes before any ``clk`` reset and 40 after
   storms of 2 to 6 minimum-length ``clk`` resets 1 to 30 cycles apart;
   CFG_STATE read in every access after each write. A read completing at
   W + 4 or earlier must show APPLIED = 0.
3. Every run: ``sym_ready`` must rise within 10 ``pclk`` cycles of the
   release of a ``clk`` reset during which ``presetn`` stays high.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``framing``
     - ``apb``
     - ``sym_ready`` after the release, worst
   * - before the change (cfadfb5)
     - FAIL: 12 of 200 events lost (STATUS 0x1)
     - FAIL: 11 of 40 writes after storms read APPLIED = 1 at W + 3 or W + 4
     - 29.0 ns
   * - release 1.3
     - PASS: each PRI_FRAMING read within 9 ``pclk`` cycles of its beat
     - PASS: APPLIED first read 1 at W + 6 to W + 10 before, W + 5 to W + 11 after storms
     - 57.0 ns (423 resets in ``apb``, ``reset`` and ``framing``)
   * - copy without the status guard
     - FAIL: 12 of 200
     - PASS
     -
   * - copy with an 8-cycle guard
     - FAIL: 4 of 200
     - PASS
     -
   * - copy with the acknowledge cleared in reset, as before
     - PASS
     - FAIL: 11 writes
     -

The figures of this table come from the bench of 3dc3cdb. On it a copy
with a 16-cycle guard passed, since no event was lost. An own probe of
``dmap_apb`` alone in Icarus (60,000 cases, ``pclk`` at 10.05 ns, random
reset offsets and event times; not kept in the tree) lost 1,403 events
with an 8-cycle guard and none with 16 or 40. With ``pclk`` at exactly 10
``clk`` cycles and no random start, the first form of the ``framing``
sweep passed the 8-cycle copy; the drift and the random start were added
for that reason.

Bench of 0f073b8: the earliest read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section 7.3 of the specification says that the ``clk`` side loads nothing
for 40 cycles after a ``clk`` reset. The surviving 16-cycle copy broke that
rule without losing an event, so 0f073b8 adds a check to the ``framing``
sweep: the first read that shows PRI_FRAMING must sample STATUS no earlier
than 40 ``clk`` cycles and two ``pclk`` periods of 9.95 ns after ``rst_n``
rises (59.9 ns at 1 ns), since STATUS takes the held word on the ``pclk``
edge after the synchronizer passes the request. ``framing`` run of
0f073b8's bench (Verilator 5.046; each failing run stops at the bench's
limit of 20 errors):

.. list-table::
   :header-rows: 1

   * - RTL
     - reads before the earliest time
     - events lost
     - verdict
   * - release 1.3
     - 0 (smallest margin 13.5 ns)
     - 0
     - PASS
   * - copy with a 16-cycle guard
     - 20 (first at 57.0 ns after the release)
     - 0
     - FAIL
   * - copy with an 8-cycle guard
     - 19 (first at 22.4 ns)
     - 1
     - FAIL
   * - copy without the guard
     - 15
     - 5
     - FAIL
   * - before the change (cfadfb5)
     - 15
     - 5
     - FAIL

All 12 bench runs pass on the release 1.3 RTL with 0f073b8's bench
(walltime 0.06 to 0.87 s a run).

``signoff run signoff/sorong_dmap.toml --only lock,design,bench,coverage,mutants``
at 47975f3 (before the drift): bench 16 of 16, coverage 3 of 3, mutants
29 of 30 and 19 of 20 caught, with the two survivors listed in the
README; none of the 50 drawn mutants lies in the new logic.
``tests/four_state_sim.py --self-test``: PASS.

Runs
----

Run W is the run of record. It built every stage from an empty build
folder (``/var/cache/sorong/s14/rel/build``) in a fresh clone, at 8
threads a stage, in three make commands. Each later command found the
stages of the earlier ones up to date by the content of their inputs and
did not redo them.

1. ``make -k part-views`` at cfadfb5, 18:06:52 to 19:14:02 UTC on
   2026-12-28, exit 0: the partition from synthesis to its views. The
   partition's inputs are the same at cfadfb5 and at 3dc3cdb: the change
   is in the top's RTL, bench and documents.
2. ``make top-synth`` at 15f9d0e, from 18:14:18 UTC (88 s), beside the
   partition's placement: the top's synthesis. Its inputs (RTL,
   ``design.json``, flow files) are the same at 15f9d0e and at 3dc3cdb.
3. ``make -k -j2 signoff`` at 3dc3cdb, 19:14:08 to 22:45:55 UTC, exit 0,
   with nothing else running: every stamp of steps 1 and 2 unchanged
   (``stamp: build/dmap_part/synth/inputs.stamp unchanged (9 files)`` and
   so on to ``views/slow.stamp``), then the partition's sign-off, the
   top's stages from scan to GDS, the top's sign-off, ``make measure``,
   ``make flat`` and ``make scan-sim``.

The run's commit is 3dc3cdb: every stage input of run W is as at that
commit. The end-to-end time is 4 h 39 min 3 s (18:06:52 to 22:45:55 UTC),
with the top's synthesis beside the partition's layout.

After the run, ``make handoff`` ran in run W's clone (22:46:15 to
23:04:31 UTC, exit 0), beside ``.ci/run`` in a fresh clone of ffbbb19 with
an empty HOME (22:46:15 to 23:06:52 UTC, exit 0, ``ci: all checks
passed``). The commits after 3dc3cdb up to ffbbb19 change
``scripts/compare_runs.py`` and its test, which no stage reads.

make's last lines::

    signoff: dmap_part --release exit 0: SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sorong_dmap --release exit 0: SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and the project's own checks ran; verdicts in build/signoff/*/report.json

Partition
---------

Stage times at 8 threads: synthesis 110 s, scan 16 s, floorplan 17 s, grid
33 s, spares 31 s, global placement 112 s, placement 44 s, repair 32 s,
tree 78 s, trunk 436 s, first repass 467 s, second repass 23 s, global
route 199 s, detailed route 1,719 s, final 62 s; views 220 s (slow), 202 s
(fast), 217 s (typical).

Sign-off (``build/signoff/dmap_part.log``), equal in every figure to run
V's::

    PASS  ir           2 of 2 items passed, 343 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_fb_latency_cycles=10 synth_cells=23471 die_area_um2=9456 core_area_um2=9244.2 cell_area_um2=3535.1 wire_length_um=1.2767e+05 power_mw=36.278 period_ns=1 setup_slack_ns=0.04929 hold_slack_ns=0.00273 timed_endpoints=15820 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with run V's stage digests
(``python3 scripts/compare_runs.py --manifest runs/release_1_2_manifest.tsv
BUILD --own CLONE --own BUILD_TARGET --under dmap_part``, with the
``--under`` filter of ffbbb19)::

    compare_runs: /work/rel13/build against the manifest runs/release_1_2_manifest.tsv
    differs  dmap_part/synth: stage.log differs (463 lines against 847 in the manifest)
    compare_runs: 1 of 19 stages differ

The 18 other stage folders of the partition are equal to run V's, the
synthesis results folder (netlists, SDC, reports) among them. The one
difference is the synthesis console log. Run V made the partition under
``make -k -j2 signoff``; run W made it under ``make part-views``, and the
stock flow prints 384 more lines under make's job server. A third build of
the partition's synthesis under ``make -j2 part-synth`` in a scratch clone
wrote 847 lines and the same netlist; its log still differs from run V's in
the lines that give Yosys's time and memory (``Time spent``, ``Elapsed
time``, ``Logfile hash ... time``), which ``scripts/compare_runs.py`` does
not leave out. The partition's stages repeat; the comparison of the top's
stages with run V does not apply, since the top's RTL changed.

Top
---

Synthesis: 36,296 cells (``synth_stat``); the sign-off command counts
36,284 (run V: 36,267). The top has 11,201 flops (run V: 11,195): the
status guard's counter adds six.

Stage times at 8 threads: synthesis 88 s, scan 36 s, floorplan 40 s, grid
115 s, spares 249 s, placement 1,502 s, repair 59 s, tree 482 s, trunk
171 s, trunk extraction 27 s, balance 258 s, first and second repass 189
and 136 s, second extraction 18 s, second balance 226 s, third and fourth
repass 21 and 22 s, global route 802 s, detailed route 2,530 s,
extraction 46 s, ECO 2,841 s, extraction 47 s, Vt stage 92 s, repeater
stage 96 s, final 151 s.

1. Tree: 1,936 hold buffers (``RSZ-0032``; 965 endpoints with hold
   misses before repair).
2. Global route: 176 hold buffers (174 endpoints); 0 overflow.
3. Detailed route: 0 router DRC markers.
4. ECO (``build/sorong_dmap/eco/eco.rpt``)::

       before                       setup_ps                       -4.95803400318235
       before                       hold_ps                        -6.281142298066261
       before                       hold_endpoints                 5
       cells_added 706
       cells_resized 43
       nets_rerouted 42869
       drc_markers 0
       incremental_global_route_overflow 84.0
       incremental_global_route_overflow_by_layer M6:84/74

   41 of the added cells are hold buffers. The incremental global route's
   84 tracks of overflow lie on M6 in the south margin (y 1.71 to 2.85 um);
   the ECO's detailed route cleared them (0 markers).
5. Vt stage: 0 swaps. Repeater stage: 0 repeaters; the full-route
   fallback did not run.
6. Top hold buffers in all: 2,153 (1,936 tree, 176 global route, 41 ECO);
   run V: 2,083.

Worst paths in the top's sign-off (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``)::

    Startpoint: u_egress/g_select[11].ext_ready_copy$_DFF_P_
    Endpoint: ext_data[297] (output port clocked by clk)
                                            0.0141   slack (MET)
    Startpoint: u_egress/next_q[335]$_DFF_P_
    Endpoint: u_egress/head_q[335]$_DFF_P_
                                            0.0108   slack (MET)

Output port slews at SS on each final database with its SPEF and SDC
(``scripts/port_slew_report.tcl``, after the run)::

    top: output_ports 395, slowest ext_data[26] 93.4 ps, ext_data[8] 92.8 ps, ext_data[32] 92.8 ps
    partition: output_ports 90, slowest ext_data[20] 99.4 ps, ext_data[21] 98.1 ps, ext_data[19] 97.9 ps

Sign-off and own checks
-----------------------

Top sign-off (``build/signoff/sorong_dmap.log``, 22:04:09 to 22:35:06
UTC; ``drc`` 1,855 s of it)::

    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 132 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  drc          3 of 3 items passed, 1855 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sym_per_kcycle=4000 synth_cells=36284 die_area_um2=70182 core_area_um2=69134 cell_area_um2=7568.3 wire_length_um=6.0984e+05 power_mw=223.77 period_ns=1 setup_slack_ns=0.014147 hold_slack_ns=0.010843 timed_endpoints=48510 exceptions=9 excepted_endpoints=84 max_delays_ns=11
    SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the report (``report.json``):

1. ``ir``: VDD 1.1174% (7.82 mV at ``u_prior_buf/g_bank[4].u_bank/u_ram``),
   VSS 1.1646% (8.15 mV at ``u_prior_buf/g_bank[6].u_bank/u_ram``),
   against 1.5%.
2. ``electrical``: worst signal slew 247.1 ps at SS
   (``u_prior_buf/wire12006/A``); ``clocks``: worst clock slew 41.8 ps at
   TT; port skew of ``clk`` 18.3 ps at SS.
3. ``coverage``: lines 527 of 527, branches 172 of 172. ``mutants``: 29 of
   30 and 19 of 20 caught; the survivors are the two listed in the
   README.
4. Bench: ``framing`` ends ``status sweep done: 200 cases, PRI_FRAMING
   read within 9 pclk cycles of its beat, SYM_FRAMING also in 198``;
   ``apb`` ends ``APPLIED first read 1 at W + 6 to W + 10 in 40 writes
   before clk resets, W + 5 to W + 11 in 40 after storms``. ``sym_ready``
   rose at most 57.0 ns after the release in 423 ``clk`` resets. In 2 of
   the 200 sweep cases the reset cleared the SYM_FRAMING event raised
   before it, which section 8.3 of the specification allows.

Own checks in the run (``build/measure``, ``build/flat``,
``build/scan_sim``), all PASS:

1. Clock budgets: taps 317.7, 320.3, 317.5 and 327.3 ps (limit 360); top
   root 233.8 ps (250); top tree 226.2 to 273.9 ps (310); partition tree
   148.7 to 186.6 ps (200).
2. IR budget: VDD 0.384% + 1.117% = 1.502%, VSS 0.428% + 1.165% = 1.593%,
   against 2.5%. Supply vias: 2,720 pieces, 0 failures.
3. Flat timing (setup / hold, ps)::

       func_SS      setup      +21.7         0.0          0
       func_SS      hold       +26.6         0.0          0
       func_FF      setup     +202.6         0.0          0
       func_FF      hold        +2.7         0.0          0

   Flat clock: SS insertion 494.5 ps, skew 60.8 ps; FF insertion 334.6
   ps, skew 48.0 ps (limits 595 / 100 ps). Port reference gap: SS -6.859
   ps, FF +8.711 ps (allowances 13 / 15 ps).
4. Area: partition start 53.06%; block 142,148 cells (1,317 spares), top
   43,612 cells; SLVT share 0.00% (partition), 2.40% (top), 0.74% (block).
5. Manufacturability PASS at both levels; scan flush and capture PASS at
   both levels (top 26,325 flops, 4 patterns, 378 s).

Hand-off
--------

``make handoff`` in run W's clone (22:46:15 to 23:04:31 UTC, exit 0),
``build/handoff/checks/``::

    arcs.rpt:            480 figures compared, 0 outside 5.0 ps ... verdict: PASS
    pins.rpt:            verdict: PASS, 0 misses
    pins_dmap_part.rpt:  verdict: PASS, 0 misses
    spares_dmap_part.rpt:  farthest design cell 22.41 um ... check_spare_map: PASS
    spares_sorong_dmap.rpt: top farthest design cell 22.84 um; margin 16.39 um; channels largest gap 22.68 um ... check_spare_map: PASS

The partition's views are written one corner to a session and from an SDC
that sets no port driver (``flow/common/views.tcl``), as before.

``make handoff`` in the same clone at 0f073b8, after run W2 (2026-12-29,
03:55:49 to 03:56:12 UTC, exit 0), found every view up to date and redid
nothing: the views are made from the final databases, which run W2 did not
change.

Sign-off again at 0f073b8 (run W2)
----------------------------------

0f073b8 added the earliest-read check to the bench, an input of both
sign-off runs. Run W2 ran ``make -k -j2 signoff`` in run W's clone, checked
out at 0f073b8, on run W's build folder (2026-12-29, 02:54:02 to 03:46:28
UTC, exit 0), beside the repeat run X (below). Before it, the sign-off,
measure, flat and scan-sim folders of run W were copied aside.

A first start at 02:49 redid the top's scan and floorplan stages, since
the top's folder of links to the shared scripts
(``build/sorong_dmap/common/links.stamp``) is made by the scripts' dates
and the clone was new. Their outputs were byte for byte run W's (the
SHA-256 of ``2_1_scan.odb`` and ``2_2_floorplan.odb`` equal those in the
next stages' input stamps). The start was stopped in the grid stage,
which had written only an empty ``stage.log`` over run W's (the grid's
database kept run W's digest), and in the partition's sign-off, which had
begun to empty its folder. The clone's tracked files were then dated
2026-12-28 18:00 UTC and ``links.stamp`` 19:14:08 UTC, as in run W, and the
second start redid only the two sign-off runs and the own checks::

    stamp: build/signoff/sorong_dmap.stamp updated (78 files)
    signoff: dmap_part --release exit 0: SIGNOFF PASS dmap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sorong_dmap --release exit 0: SIGNOFF PASS sorong_dmap: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``figures:`` lines equal run W's. The top's bench::

    PASS  bench        16 of 16 items passed, 149 s
    cycle 32234: status sweep: PRI_FRAMING first read at least 13.5 ns after the earliest time that the 40-cycle wait allows

The reports of ``make measure`` and ``make flat`` equal run W's but for
the digests of the sign-off reports that ``ir_budget.rpt`` names; scan
flush and capture pass at both levels. The sign-off's ``drc`` took 2,346 s
beside run X (run W: 1,855 s alone).

Stage digests
-------------

``runs/release_1_3_manifest.tsv`` holds the SHA-256 digests of run W's 44
stage folders, written after the run and before run W2 with::

    python3 scripts/compare_runs.py --write-manifest runs/release_1_3_manifest.tsv \
        /work/rel13/build --own /work/rel13 --own /var/cache/sorong/s14/rel/build \
        --under dmap_part --under sorong_dmap --jobs 2

(02:29 to 02:43 UTC on 2026-12-29: ``wrote ..., 44 stages, 278 files``).


Repeat run (run X)
------------------

Run X is a second run of run W's stage inputs: one ``make -k -j2 signoff``
from an empty build folder (``/var/cache/sorong/s15/rep/build``) in a
fresh clone of 3dc3cdb, at 8 threads a stage, from 02:25:51 UTC on
2026-12-29. Run W's manifest, run W2, the hand-off check and ``.ci/run``
ran beside it, so its run time is not a record.

Its first 26 stage folders (the partition's 19 and the top's from
synthesis to repair), against run W's digests, at 04:10 UTC::

    python3 scripts/compare_runs.py --manifest runs/release_1_3_manifest.tsv \
        /var/cache/sorong/s15/rep/build --own /work/rep13 --own /var/cache/sorong/s15/rep/build \
        --under dmap_part --under sorong_dmap/synth ... --under sorong_dmap/repair --jobs 1

    differs  dmap_part/synth: stage.log differs (847 lines against 463 in the manifest)
    differs  sorong_dmap/synth: stage.log differs (551 lines against 551 in the manifest)
    compare_runs: 2 of 26 stages differ

The 24 other folders are equal, the synthesis results (netlists, SDC,
reports) among them. The top's synthesis log differs from run W's in
Yosys's time and memory lines only (``Logfile hash ... time``,
``Time spent``, ``Elapsed time``); the partition's is the longer log that
the stock flow writes under make's job server, as run V's was.
