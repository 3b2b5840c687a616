Runs
====

One row per run that reached a stage. WNS is the worst setup slack at the
slow corner, hold the worst hold slack at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - trial placement
     - 226b905
     - dmap_part
     - placement and repair
     - +68.8
     - 0
     - not timed
     - not routed
     - not routed
     - 3,414 (at floorplan)
   * - first route
     - before d15d555
     - dmap_part
     - detailed route, sign-off
     - +66.1
     - 0
     - +7.1
     - 0
     - 0
     - 3,526
   * - rebuilt route
     - bd5a1ee
     - dmap_part
     - detailed route, sign-off
     - +78.7
     - 0
     - +2.0
     - 0
     - 0
     - 3,519
   * - rebuilt stitch
     - 6fe5a42
     - dmap_part
     - detailed route, SIGNOFF PASS
     - +82.5
     - 0
     - +4.6
     - 0
     - 0
     - 3,519

   * - trial placement
     - fb56855
     - sorong_dmap
     - placement and repair
     - -274.1
     - -6,071
     - not timed
     - not routed
     - not routed
     - 6,799

   * - second placement
     - 888982d
     - sorong_dmap
     - placement and repair (rebuilt at 8 threads, same result)
     - +2.0
     - 0
     - not timed
     - not routed
     - not routed
     - 6,888
   * - first route
     - 2ee88fa
     - sorong_dmap
     - detailed route, GDS, sign-off (files of acccc80)
     - -18.2
     - -212.7
     - -6.4
     - 0
     - 0
     - 8,307
   * - ECO trials
     - 2ee88fa (layout), 1b5d503 (ECO)
     - sorong_dmap
     - extraction, ECO routing every net again, final (trial 2 of ``runs/top_closure.rst``)
     - +2.3
     - 0
     - -9.9
     - not rerouted globally
     - 0
     - not recorded
   * - rebuilt grid, pclk tree and ECO
     - 1b5d503
     - sorong_dmap
     - detailed route, ECO, GDS, sign-off (files of ee5e7f9)
     - -5.8 (outputs; internal paths pass)
     - -18.6
     - -2.3
     - 0
     - 0
     - 8,331
   * - tree-stage trials (hold by class, SLVT tree)
     - 1b5d503 (placement), 1db0490 (tree)
     - sorong_dmap
     - tree and hold repair, analysis runs (``runs/top_tree_hold.rst``)
     - -11.9 before repair
     - -140.9 before repair
     - -32.2 before repair
     - not routed
     - not routed
     - not recorded
   * - ECO trials 1 and 2 (DRT-1231)
     - 1b5d503 (layout), this session's ECO variants
     - sorong_dmap
     - ECO detailed route, stopped with DRT-1231 (``runs/top_tree_hold.rst``)
     - -6.1 before the ECO
     - -21.4 before the ECO
     - -4.7 before the ECO
     - not recorded
     - stopped
     - not recorded
   * - clean rebuild
     - 7b9b25a, sign-off with a8600fa
     - dmap_part
     - detailed route, SIGNOFF PASS (``runs/rebuild_a8600fa.rst``)
     - +77.9
     - 0
     - +3.6
     - 0
     - 0
     - 3,517
   * - clean rebuild
     - 7b9b25a
     - sorong_dmap
     - detailed route, ECO with 68 router DRC markers left; no sign-off (``runs/rebuild_a8600fa.rst``)
     - -1.7 (extracted, before the ECO)
     - -4.5 (extracted, before the ECO)
     - -4.2 (extracted, before the ECO)
     - 0
     - 0 at detailed route; 68 after the ECO
     - 7,232 (global route stage)
   * - ECO by full reroute
     - ab3dd82
     - sorong_dmap
     - ECO, 0 router DRC; final stage stopped on DPL-0050 (``runs/top_signoff_rebuild.rst``)
     - -1.7 (extracted, before the ECO)
     - -4.5 (extracted, before the ECO)
     - -4.2 (extracted, before the ECO)
     - 0
     - 0
     - not recorded
   * - sign-off of the ECO'd layout
     - 3f71c4e
     - sorong_dmap
     - final; sign-off stopped with equiv, gatesim, grid and 19 slew pins failing (``runs/top_signoff_rebuild.rst``)
     - +10.9 (final stage)
     - 0
     - +6.1 (final stage)
     - 0
     - 0
     - 7,262
   * - tree stage on
     - b1c3746 to e45cda8
     - sorong_dmap
     - ECO stopped on GRT-0116 (``runs/top_signoff_rebuild.rst``)
     - -10.7 (extracted, before the ECO)
     - -17.7 (extracted, before the ECO)
     - -2.9 (extracted, before the ECO)
     - 0 at global route
     - 0 at detailed route
     - not recorded
   * - run of record, release 1.0
     - eb02629 (views 4fb0f59)
     - sorong_dmap
     - sign-off OPEN on ir (tool) alone (``runs/top_signoff_rebuild.rst``)
     - +8.3
     - 0
     - +7.0
     - local, in the ECO's incremental route
     - 0
     - 7,297.7
   * - clean run
     - b463ddb (first invocation 8c65527)
     - dmap_part
     - sign-off PASS (``runs/clean_signoff.rst``)
     - +78.1
     - 0
     - +2.2
     - not recorded
     - 0
     - 3,516.6
   * - clean run
     - b463ddb (first invocation 8c65527)
     - sorong_dmap
     - sign-off OPEN on ir (tool) alone (``runs/clean_signoff.rst``)
     - +7.0
     - 0
     - +5.1
     - not recorded
     - 0
     - 7,300.4
   * - one-invocation run
     - ff1adf2
     - dmap_part
     - sign-off PASS (``runs/single_run_signoff.rst``)
     - +78.1
     - 0
     - +2.2
     - not recorded
     - 0
     - 3,516.6
   * - one-invocation run
     - ff1adf2
     - sorong_dmap
     - sign-off OPEN on ir (tool) alone (``runs/single_run_signoff.rst``)
     - +8.7
     - 0
     - +6.7
     - not recorded
     - 0
     - 7,300.7

   * - first run of the 1.1 flow (A)
     - 40b2146
     - dmap_part
     - sign-off FAIL: tie nets named like their tie cells (``runs/release_1_1_first_runs.rst``)
     - +45.2
     - 0
     - +3.1
     - not recorded
     - 0
     - 3,537.7
   * - partition run (P)
     - 49131aa
     - dmap_part
     - sign-off PASS (``runs/release_1_1_first_runs.rst``)
     - +45.2
     - 0
     - +3.1
     - not recorded
     - 0
     - 3,537.7
   * - first run of the 1.1 flow (A)
     - 40b2146
     - sorong_dmap
     - detailed route, ECO running (``runs/release_1_1_first_runs.rst``)
     - -16.0 (route, extracted)
     - -61.3
     - -2.8
     - not recorded
     - 0
     - 7,422.4 (global route)

   * - repeat of the top stages (Q)
     - f496b03
     - sorong_dmap
     - final database; sign-off preview FAIL on one slew pin (``runs/release_1_1.rst``)
     - +2.2 (final stage, extracted)
     - 0
     - +1.9
     - not recorded
     - 0
     - 7,510.3 (final stage)
   * - release 1.1 run of record (R)
     - f496b03, resumed at 2de0361 and ff955ea
     - dmap_part
     - sign-off PASS (``runs/release_1_1.rst``)
     - +45.2
     - 0
     - +3.1
     - not recorded
     - 0
     - 3,537.7
   * - release 1.1 run of record (R)
     - f496b03, resumed at 2de0361 and ff955ea
     - sorong_dmap
     - sign-off OPEN on ``ir`` (``tool:``) (``runs/release_1_1.rst``)
     - +3.2
     - 0
     - +1.9
     - not recorded
     - 0
     - 7,570.2
   * - release 1.1 run of record, uninterrupted (S)
     - 2e96a42
     - dmap_part
     - sign-off PASS; every stage equal to run R (``runs/release_1_1.rst``)
     - +45.2
     - 0
     - +3.1
     - not recorded
     - 0
     - 3,537.7
   * - release 1.1 run of record, uninterrupted (S)
     - 2e96a42
     - sorong_dmap
     - sign-off OPEN on ``ir`` (``tool:``); every stage equal to run R (``runs/release_1_1.rst``)
     - +3.2
     - 0
     - +1.9
     - not recorded
     - 0
     - 7,570.2
   * - partition tree trial, cluster size 22
     - 2e96a42 with ``clock_cluster_size`` 22
     - dmap_part
     - final and slow view; not signed off (``runs/partition_clock_tree.rst``)
     - +40.8 (flow's final report)
     - 0
     - +4.2 (flow's final report)
     - 0
     - 0
     - 3,506.0 (flow's final report)
   * - release 1.2 trial (T), runs 1 and 2
     - fa76ad3, then 4873dd2
     - dmap_part
     - final and views; sign-off FAIL on ``electrical`` at fa76ad3 (3 pins, 320.13 ps), PASS with ``--release`` at 4873dd2 (``runs/release_1_2_trial.rst``)
     - +49.3
     - 0
     - +2.7
     - 0
     - 0
     - 3,511.7 (flow's final report)
   * - release 1.2 trial (T), runs 3 to 5
     - 0f704c1, 094fd83, 74306d3
     - sorong_dmap
     - placement repair, tree and trunk stages; two padding nets in router markers at 094fd83; restarted from the tree stage at 74306d3 (``runs/release_1_2_trial.rst``)
     - 0.0 (repair stage)
     - 0
     - not timed
     - not routed
     - 2 trunk markers at 094fd83
     - not recorded
   * - release 1.2 trial (T), run 6
     - 5cd61fa (flow files of 74306d3)
     - sorong_dmap
     - detailed route to sign-off and own checks; SIGNOFF PASS with ``--release`` (30 checks), make measure, flat and scan-sim pass (``runs/release_1_2_trial.rst``)
     - +14.5
     - 0
     - +7.2
     - 0 at global route; 48 tracks on M6 in the ECO's incremental global route, cleared by its detailed route
     - 0
     - 7,566.3
   * - release 1.2 run of record, first start (U)
     - c7cbe82
     - dmap_part
     - SIGNOFF PASS with ``--release`` (29 checks); the top was cut in its tree stage or later by the machine's shutdown and the build lost (``runs/release_1_2.rst``)
     - +49.3
     - 0
     - +2.7
     - 0
     - 0
     - 3,535.1
   * - release 1.2 run of record, uninterrupted (V)
     - c7cbe82
     - dmap_part
     - SIGNOFF PASS with ``--release`` (29 checks) (``runs/release_1_2.rst``)
     - +49.3
     - 0
     - +2.7
     - 0
     - 0
     - 3,535.1
   * - release 1.2 run of record, uninterrupted (V)
     - c7cbe82
     - sorong_dmap
     - SIGNOFF PASS with ``--release`` (30 checks); make measure, flat and scan-sim pass; 4 h 41 min 54 s, exit 0 (``runs/release_1_2.rst``)
     - +14.5
     - 0
     - +7.2
     - 0 at global route; 48 tracks on M6 in the ECO's incremental global route, cleared by its detailed route
     - 0
     - 7,566.3
   * - release 1.3 run of record (W)
     - cfadfb5 (partition inputs as at 3dc3cdb)
     - dmap_part
     - SIGNOFF PASS with ``--release`` (29 checks); 18 of 19 stage folders equal to run V's digests (``runs/release_1_3.rst``)
     - +49.3
     - 0
     - +2.7
     - 0
     - 0
     - 3,535.1
   * - release 1.3 run of record (W)
     - 3dc3cdb
     - sorong_dmap
     - SIGNOFF PASS with ``--release`` (30 checks); make measure, flat and scan-sim pass; 4 h 39 min 3 s in three make commands, each exit 0 (``runs/release_1_3.rst``)
     - +14.1
     - 0
     - +10.8
     - 0 at global route; 84 tracks on M6 in the ECO's incremental global route, cleared by its detailed route
     - 0
     - 7,568.3
   * - release 1.3 sign-off again on run W's layout (W2)
     - 0f073b8
     - both levels
     - SIGNOFF PASS with ``--release`` at both levels (29 and 30 checks), every figure equal to run W's; make measure, flat and scan-sim pass (``runs/release_1_3.rst``)
     - +49.3 / +14.1
     - 0
     - +2.7 / +10.8
     - as run W
     - 0
     - 3,535.1 / 7,568.3
Records: "Partition trial placement", "Top level trial placement", "Settings
table lost under Yosys's reading", "Partition routed and signed off but for
one item", "Top level: first route and sign-off", "Top level: IR drop, clock
slew and the ECO stage", "Top level: hold repair volume, clock tree and the
ECO's router stop", "Rebuild from a clean clone: partition and top on the
flow of 7b9b25a", "Top level: ECO by full reroute, three faults found by sign-off, and the top's sign-off", "Results of the layouts of 6fe5a42 (partition) and 1b5d503
(top)", "Clean run: trunk rule at both levels, both levels signed off from
an empty build", "One sign-off run from an empty build folder: ff1adf2",
"Flat skew at SS: why tap part3 arrives last", "Release 1.1: trials of each
change on the run of ff1adf2", "Release 1.1 flow: first runs from an empty
build", "Release 1.1: the run of record", "Partition clock tree: why the
slow view reaches 205 ps", "Partition clock tree: wide leaves split", "Partition supply pins where the top's current enters", "Tap balance after signal routing: the trunk's neighbours", "Port gap allowances, output slews, margin spares and repair margins", "Release run time: one sign-off per level, the repeater stage's route, the partition's setup fall", "Release 1.2 flow: the first trial (run T)", "Release 1.2: the run of record (run V)", "Release 1.3: the run of record (run W)".
