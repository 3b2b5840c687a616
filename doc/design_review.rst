Sorong-DMAP design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix, and the test or run that shows the fix. A second round on
the plan added DR-7 to DR-9. State is as of the commit that the README names; each state names the run that gives it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - A first synthesis of 36,000 cells a partition would pick one lane
       (2 symbols a cycle, 12 SRAMs) under a "nearest the planned size" rule.
     - high
     - ``LANES`` is 2. A size miss corrects the planned size and the outline.
       ``LANES`` = 1 must elaborate.
     - bench ``workload`` (``sym_per_kcycle`` at least 4,000); elaboration of
       ``dmap_part`` with ``LANES`` = 1
     - closed: ``workload`` gives 4,000; ``make ci-lanes1`` elaborates ``LANES`` = 1
   * - DR-2
     - An egress FIFO of 16 entries in an 18-cycle credit loop gives 3,556
       symbols per 1,000 cycles.
     - high
     - FIFO depth equals the whole credit loop (specification, sections 5.6
       and 10).
     - bench ``workload`` with ``ext_ready`` high; ``stalls`` loses nothing
     - closed: ``workload`` 4,000 with a 17-beat FIFO; ``stalls`` passes
   * - DR-3
     - With a 100-cycle decoder round trip, a clip change at a frame boundary
       hits rows 74 to 127 of the older frame's feedback pass only.
     - high
     - Settings are captured per frame and carried with each issue
       (specification, section 5.8).
     - bench ``reconfig``
     - closed: ``reconfig`` passes
   * - DR-4
     - A registered ``scan_en`` at the partition boundary shifts the
       partitions while the top captures.
     - high
     - ``scan_en``, ``scan_in``, ``scan_out`` and ``clk`` are not registered
       at the boundary.
     - scan flush and capture simulation on each level's final netlist
     - closed: ``make scan-sim`` passes flush and capture on the final
       netlists of both levels (20 chains, 26,179 flops); its self-test fails
       a registered ``scan_en`` with 1,852 capture mismatches
   * - DR-5
     - A partition at 2.4% and the top at 2.4% drop each pass their limit
       while a partition cell sees 4.8%.
     - medium
     - The limits split the budget: 1.0% in a partition, 1.5% at the top.
     - sign-off ``ir`` at each level; ``scripts/ir_spread.py`` and
       ``scripts/ir_budget.py``
     - open: partition 0.399% (VDD) and 0.489% (VSS) against 1.0%; top
       2.53% and 3.63% against 1.5% in the sign-off command, whose model
       of a hardened block is at fault; 1.115% (VDD) and 1.167% (VSS) with each partition's
       current spread along its pins, sum with the partition VDD 1.514%, VSS 1.656% with the spread figure; 2.93% and 4.12% with the sign-off figure
   * - DR-6
     - The top region's tree root, about 382 um from the clock pin, takes
       306 ps of trunk; balanced to it, partition sinks reach 606 ps against
       595 ps.
     - high
     - Five balanced taps at 265 ps each, trees at most 270 ps.
     - flat insertion delay and skew report on the routed databases
     - closed for the requirement: flat insertion at most 571.5 ps and skew
       68.9 ps over 26,127 ``clk`` pins at SS (``make flat``). The plan's
       split is missed: taps at 373 to 410 ps and the top region's tree at 280
       to 341 ps (pending)
   * - DR-7
     - Software programs a clip of 12, then ``rst_n`` is pulsed alone. The
       ``clk`` side's settings copy returns to its reset value while APB reads
       back 12, and no new transfer is requested. Every later frame uses the
       defaults.
     - high
     - The settings handshake runs continuously, and ``sym_ready`` stays low
       after a ``clk`` reset until a transfer has arrived (specification,
       section 8.3). Each reset alone is specified.
     - bench ``reset`` (programmed settings kept after ``rst_n`` alone) and
       ``preset`` (``presetn`` alone)
     - closed: ``reset`` and ``preset`` pass
   * - DR-8
     - Egress stalls with the last feedback row of frame k unissued while the
       first beat of frame k + 3 is accepted. A three-entry settings table
       gives frame k + 3 the entry of frame k, whose last row is then
       processed with the new clip.
     - high
     - Four entries, each freed when its frame's last feedback row has been
       issued; the first beat of a frame waits for its entry (specification,
       section 5.8).
     - bench ``reconfig`` with a settings change while the ring is full
       across a frame boundary
     - closed: ``reconfig`` with the ring full across a frame boundary passes
   * - DR-9
     - The plan names neither the 128-point subset nor the meaning of label
       bits 0 to 6. An odd-parity subset never lists (+1, +1, +1, +1), and
       dropping another Gray bit changes the meaning of every LLR. RTL and
       model could share a wrong guess and pass every test.
     - high
     - The specification defines the Gray map, the even-parity subset and
       the label bit order (section 2).
     - model test against an independently typed point table
     - closed: model test (a) passes against the typed-in table
   * - DR-10
     - The egress port select ``transferred = ext_valid_q & ext_ready_q``
       drives all 338 output muxes from one net; the top's outputs missed
       setup by 5.8 ps at SS (layout of 1b5d503).
     - medium
     - 13 copies of the registered valid and ready, one pair per 26 port
       bits, kept through synthesis (specification, section 5.6).
     - top bench and mutants on the new RTL; top sign-off ``slack`` on the
       rebuilt layout
     - RTL closed: bench 12 of 12, mutants 29 of 30 (signoff ``--only
       lock,design,bench,coverage,mutants``); layout: see the README
   * - DR-11
     - Hold repair added 14,985 buffers at the top's tree stage (16,462 in
       the final top of 1b5d503), far over the plan's cell count.
     - medium
     - Chains in tree order after the tree (7,987 of 8,979 hold endpoints
       were scan hops across clock gates); SRAM clocks a stage ahead.
     - tree-stage trials by class (``runs/top_tree_hold.rst``); hold buffers
       of the rebuilt top
     - closed at the tree stage: 908 endpoints and 1,732 buffers in the
       trial; final count: see the README
   * - DR-12
     - An even clock split (265 ps to every tap, 270 ps for every tree)
       cannot hold: the top region's tree is 229 to 300 ps with SLVT cells
       against a partition's 151 to 187 ps, so the partition taps wait.
     - medium
     - Budgets by branch, 560 ps each (specification, section 9.5); SLVT
       clock cells at the top.
     - ``scripts/check_clock_budget.py`` on the final trunk report; flat
       insertion and skew (``make flat``)
     - closed: the split moved to 250 ps for the top region's root and
       310 ps for its tree (specification, section 9.5) after release 1.0
       read the root at 241.0 ps; clean run of b463ddb: taps 327.1 to
       354.2 ps, root 242.4 ps, tree 230.0 to 276.1 ps, partition tree
       152.3 to 190.1 ps (``runs/clean_signoff.rst``)
   * - DR-13
     - The global router's layer range does not bind the detailed router:
       trunk wires below the trunk layers (partition 70 / 79, top 1,442 /
       1,480 on 352 nets counted as trunk).
     - medium
     - The specification names the trunk nets (section 9.6 item 2); a trunk
       stage routes them first on their two layers and fixes them at both
       levels.
     - ``scripts/check_manufacturing.py`` on the routed databases
     - closed with DR-21 and DR-22: 0 wires and 0 vias off the trunk
       layers at both levels in the clean run of b463ddb (final databases,
       ``runs/clean_signoff.rst``)
   * - DR-14
     - Flat timing read shift-mode hold at -5.1 ps on 15 ``sym_data`` inputs
       that the top alone passed: the two count the port delay from
       different clock references.
     - medium
     - Specification section 8.5 names the reference the chip sees; flat
       timing follows it and reads the clock-gate Liberty without the SE
       condition; the top's inputs take a 10 ps hold allowance.
     - ``make flat`` with its tests (12 of 12)
     - closed for the reference; figures of the rebuilt layout: see the
       README
   * - DR-15
     - The partition's timing views carried the SDC's 10 fF load in every
       input pin and their checks without derates: hold at the boundary up
       to 51 ps optimistic against flat timing of the partition.
     - high
     - Views written with ideal ports, input checks measured again with
       the derates.
     - view slack against flat slack of the partition alone, every port, SS
       and FF
     - open: hold within -1.8 to +3.0 ps; output setup 15 to 17 ps
       optimistic at SS (one clock-to-output table); flat timing stays the
       check of record
   * - DR-16
     - The ECO's incremental detailed route stops with DRT-1231 (a pin
       without access point) on nets the ECO did not touch.
     - medium
     - A stopped route sends the pin's net again, then every net.
     - ECO trials (``runs/top_tree_hold.rst``)
     - closed by the fix of DR-17 (the incremental route is no longer
       used); its cause in the router was not found
   * - DR-17
     - The ECO's incremental detailed route left 68 router DRC markers that
       35 iterations did not change (clean rebuild of 7b9b25a).
     - high
     - The ECO routes every signal net but the trunk again on its guides.
     - ECO of the rebuild (``runs/top_signoff_rebuild.rst``)
     - closed: 0 markers in both ECO runs, no DRT-1231
   * - DR-18
     - The chain restitch after the tree moved a repair buffer shared by the
       way to ``scan_out[18]`` and the output select, so ``ext_data[286]``
       took its data from a prior-buffer register. Only sign-off's
       ``equiv`` and ``gatesim`` found it.
     - high
     - Only scan wiring moves at a chain's tail; the tree stage compares
       every input pin's functional source before and after the restitch
       and stops on a change.
     - sign-off ``equiv`` and ``gatesim`` of the top
     - closed: 85,967 pins unchanged; ``equiv`` 6 of 6, ``gatesim`` 24 of
       24 (``runs/top_signoff_rebuild.rst``)
   * - DR-19
     - ``global_connect`` skips do-not-touch cells, so the trunk's padding
       buffers kept 42 supply pins on no net.
     - high
     - The final stage opens them for the connection and stops on any
       supply pin left unconnected.
     - sign-off ``grid`` of the top
     - closed: ``grid`` 7 of 7
   * - DR-20
     - The ECO's resizer judged the nets it changed without wires
       (EST-0027), and left 19 slew misses at SS on long nets to the
       partitions.
     - medium
     - The resizer estimates changed nets from the global route under the
       extracted wires, with a 30% slew margin; a stage swaps drivers
       still over the limit to a faster flavor of the same outline, and a
       last stage (``5_7_slew_fix``) splits each net still over the
       flavor stage's target with a repeater half way along.
     - sign-off ``electrical`` of the top
     - closed: run R, top sign-off ``electrical`` 13 of 13 (worst slew 282.6 ps at SS after one repeater; 333.2 ps without it)
   * - DR-21
     - The top's trunk padding buffers stood side by side beside their tap
       drivers, so the pin windows of neighbouring chain nets met and the
       pre-route took 10 of 32 trunk nets through another net's window:
       15 wires and 6 vias below M6 in the release 1.0 layout.
     - medium
     - A tap's padding buffers stand 2.0 um apart on the tap driver's row.
     - trial of the tree and trunk stages on the release's placed top: 0
       of 32 nets beyond the pin stub reach; ``make measure`` on the clean
       run
     - closed: the top's trunk stage left 3 nets beyond the reach (one
       of them a chain net), the repass 0; the final database reads 0
       wires and 0 vias below M6 (clean run of b463ddb)
   * - DR-22
     - A second trunk pass in the pre-route's own session left the
       partition's one stray net (``clknet_1_1_0_clk``, 2 wires and 2 vias
       below M4) where it was: the detailed router keeps the first call's
       pin window blockages in the session.
     - medium
     - Two repass stages at each level, each a session of its own, route
       such nets again with windows at their own pins only, and write the
       earlier wires back if the router leaves DRC markers.
     - trial on the release's partition trunk (1 net to 0); trial on the
       release's top trunk (2 markers, wires written back unchanged);
       repass reports of the clean run
     - closed: in the clean run of b463ddb the repass took the partition's
       one stray net from 1 to 0 and the top's 3 from 3 to 0, with 0 router
       DRC markers (``runs/clean_signoff.rst``)
   * - DR-23
     - Flat timing measured the clock tree at SS only; at FF it gave the
       mean.
     - low
     - ``scripts/flat_timing.py`` measures insertion and skew in the first
       mode at every corner and judges both; its test checks both sessions.
     - ``make flat`` with its tests (12 of 12)
     - closed: clean run of b463ddb, SS 522.3 ps / 78.2 ps and FF
       347.2 ps / 54.9 ps against 595 ps / 100 ps
   * - DR-24
     - Flat skew at SS rose from 51.9 ps (release 1.0) to 78.2 ps; tap
       part3 arrives last, 5.8 ps inside its 360 ps budget.
     - low
     - None built. Cause: routed trunk wire that the padding was not
       balanced against (east branch 10 um further from the middle
       buffer, part3's padding on one 115 um net with the top region's
       tap, padding steps of about 20 ps). Fixes named in the record.
     - trunk trace of two final databases and one tree-stage database
       (``runs/trunk_skew.rst``)
     - open: run of ff1adf2, skew 72.8 ps at SS, tap part3 349.6 ps
   * - DR-25
     - Two runs of the top on equal inputs at 8 threads differ: the tree
       stage's mirroring pass flipped 20,921 cells in one and 20,922 in
       the other.
     - low
     - None. Figures are named by the run that made them.
     - runs of b463ddb and ff1adf2 compared stage by stage
       (``runs/single_run_signoff.rst``)
     - open: slacks differ by up to 1.7 ps, tap arrivals by up to 8.2 ps;
       the partition repeats exactly
   * - DR-26
     - Spare area counted in the outline grows the partition by a step
       (52.704 x 180.9 um against the locked 9,457 um2) and the start
       utilization reads 53.6% against 53.0 +/- 0.5%.
     - high
     - Spares go in after the outline and the grid (stage ``2_4_spares``),
       FIXED; the start utilization counts the design's cells; the figure
       with spares is reported beside it (specification, section 9.7).
     - floorplan check and ``die_area_um2`` at both levels; ``make measure``
       (utilization with and without spares)
     - closed: run R of release 1.1 (``runs/release_1_1.rst``); partition start 53.06% (53.42% with spares), die 52.272 x 180.900 um, floorplan check 36 of 36 (run of 49131aa, equal stage by stage to run R); top die 374.544 x 187.380 um in its sign-off, final utilization 29.23% of the core (29.47% with spares)
   * - DR-27
     - The kit has no scan flop with reset, and a map check that wants
       every spare output unconnected fails on a stitched spare flop or is
       too loose to catch a bad input.
     - medium
     - The spare flop is SDFHx1 with D tied, CLK on the ungated net the
       level's registers hang on, SE, SI and QN on a chain; "outputs drive
       nothing" holds for combinational spares only; the map records chain
       and position.
     - ``scripts/check_spare_map.py`` on its bad cases (``make ci``); scan
       flush and capture with the spares (``make scan-sim``)
     - closed at both levels: run R, spare map check PASS on both final databases (``make handoff``), 18 partition and 42 top spare flops on their chains; scan flush and capture PASS at both levels (``make scan-sim``)
   * - DR-28
     - Do-not-touch on every spare refuses hold buffers before a spare
       flop's SI (RSZ-3006), and ``global_connect`` skips do-not-touch
       cells, leaving supply pins on no net.
     - medium
     - Spares are held by FIXED placement and by a comparison with the
       insertion stage's reference at the end of every stage; do-not-touch
       on combinational spares, tie cells and tie nets only; supplies
       connected at insertion and again in each final stage, which stops on
       any supply pin on no net.
     - sign-off ``grid`` and ``lvs`` at both levels; the stages' spare
       comparisons
     - closed: run R, ``grid`` and ``lvs`` PASS at both levels; every stage's comparison matched its 180 (partition) and 516 (top) spares
   * - DR-29
     - Balancing the taps in the ECO can't change the trunk: resizing a
       padding buffer leaves wires on stale pins, and hold repair would run
       on parasitics about 20 ps stale at part3's tap.
     - medium
     - A stage of its own after the trunk pre-route (``4_4_trunk_balance``)
       measures each tap on the extracted trunk alone (``4_3_trunk_extract``)
       and rebuilds each tap's padding for its own deficit, before any
       signal is routed; the repasses follow it. The top region's tap has a
       branch buffer and net of its own.
     - tap arrivals at SS and FF (``make top-trunk-trace``), flat skew
       (``make flat``) and the trunk rule (``make measure``) on the final
       database
     - open: run R, partition taps 305.2 to 306.4 ps at SS on the trunk's extraction after the balance (13.0 ps spread before), but 320.3 to 344.9 ps on the final database (24.6 ps, part3 last): coupling from later signal wires is not balanced; flat skew at SS 90.2 ps and at FF 68.8 ps, within 100 ps; the aim of 10 ps between taps is not met
   * - DR-30
     - Clusters only in the top region leave the channels' boundary hold
       buffers and repeaters up to 230 um from a spare.
     - medium
     - Channel clusters (inverter, buffer, tie cell) at most 25 um apart
       along each channel over the partitions' height, stated in the
       specification (sections 9.1 and 9.7) as the one exception to plain
       channels.
     - the spare map check's figure per channel (``make handoff``)
     - closed: run R, spare map check on the top's final database: 8 clusters in each of the four channels, largest gap 22.68 um, PASS
   * - DR-31
     - The leaf-diameter rule can't be held by the installed tree builder:
       at cluster size 22 and diameter 30 um the routed trial left 6 leaves
       over 30 um (largest 69.0 um), since the builder fills a cluster to
       its size before it looks at the diameter.
     - high
     - Cluster size 22; the tree stage splits every leaf wider than the
       diameter into leaves of its own buffer (specification, section 9.5)
       and stops on a leaf still wide or on a register on a branch net; the
       diameter stays 30 um.
     - the tree stage's own stops, seen to fail once (cluster size 20; the
       split taken out); ``scripts/clock_leaf_report.tcl``; partition tree
       in the slow view (``make measure``)
     - closed: in run V, the run of record at c7cbe82, the tree stage split 6 leaves (0 over 30 um, 0 registers on branch nets, register arrivals at SS spread 30.9 ps (registers, 202.1 to 233.0 ps; 31.3 ps with the two SRAM clock pins)) and the partition tree in the slow view read 148.7 to 186.6 ps against 200 ps (``make measure``; ``runs/release_1_2.rst``); both stops failed once in trials (``runs/partition_leaf_split.rst``). Before, in run T: the tree stage split 6 leaves (0 over 30 um, 0 registers on branch nets, register arrivals at SS spread 30.9 ps), both stops failed once in trials, and the partition tree in the slow view read 148.7 to 186.6 ps against 200 ps (``make measure``, run T run 6; ``runs/partition_leaf_split.rst``)
   * - DR-32
     - No tree aim closes the port reference gap at both corners: the top's
       own clk mean was 10.134 ps early at SS in release 1.1 against a
       1.0 ps allowance, and swung 8.7 to 16.4 ps between corners on
       earlier layouts; partition views can't carry it, and an allowance
       fitted to the run being judged passes by construction.
     - high
     - The allowances are the largest gap of each sign measured on any
       layout of the flow plus 2 ps, rounded up: 13 ps on input setup and
       15 ps on input hold (specification, section 8.5), set before the run
       that they judge.
     - ``make flat``'s port gap check at SS and FF
     - closed: in run V, the run of record at c7cbe82, the gap lay within the allowances at SS and FF (-8.691 ps at SS, +7.195 ps at FF, ``check_port_gap: PASS``; ``runs/release_1_2.rst``). Before, in run T: allowances set at 13 and 15 ps before run T from the gaps of runs S and earlier (specification, section 8.5); run T's gap lay within them at SS and FF (``check_port_gap: PASS``, FF gap 7.195 ps), and the top's sign-off passed hold at FF with +7.2 ps
   * - DR-33
     - Cutting the repeater stage's route can't bring the release run under
       5 h: run S took 6 h 19 min, and with the hand-off and a second top
       sign-off 6 h 53 min.
     - medium
     - One sign-off per level at the release commit, with ``--release``;
       nothing beside the run of record; the repeater stage routes only the
       nets it splits, with the full route as fallback; a run cut by a
       session's end is resumed at the same commit in the same build
       (specification, section 9.10).
     - the stage times of the run of record
     - closed: run V, the run of record at c7cbe82, ran alone on the machine at 8 threads a stage and took 4 h 41 min 54 s with one ``--release`` sign-off per level (partition 374 s, top 1,929 s); its repeater stage took 505 s with the restricted route; the ECO stage, which routes every signal net again (2,761 s), and the partition's first trunk repass (467 s, two nets over the whole die) are named as the stages that spend time on unchanged nets. Run U, the first start of the same run, was cut by the machine's shutdown and its build lost, so run V started again from an empty build; nothing was resumed (``runs/release_1_2.rst``)
   * - DR-34
     - A shield beside the trunk adds the capacitance it should keep out,
       where the south margin is already full: the root branch reads
       247.8 ps against 250 ps, and the ECO's global route overflowed M6
       there in release 1.1.
     - medium
     - Routing blockages on the tracks beside every trunk wire, drawn in the
       trunk stage before the trunk extraction, redrawn by the balance and
       the repasses; nothing is drawn on them; the margin's M6 capacity is
       reported at global route.
     - tap arrivals before and after signal routing
       (``make top-trunk-trace``); the global route stage's margin report
     - closed: in run V, the run of record at c7cbe82, taps at SS 321.8 to 329.8 ps (8.0 ps apart) on the final database, global route without overflow (the margin's M6 at most 78 of 80 tracks), flat skew 64.7 ps at SS and 52.6 ps at FF (``runs/release_1_2.rst``). Before, in run T: taps at SS 1.5 ps apart after the second balance, 7.4 ps after detailed routing and 8.0 ps on the final database (run S: 24.6 ps); global route without overflow, the margin's M6 at most 78 of 80 tracks with the port buffers and margin spares in place; flat skew 64.7 ps at SS and 52.6 ps at FF (``runs/trunk_neighbours.rst``, ``runs/release_1_2_trial.rst``)
   * - DR-35
     - Spare clk flops in the south margin would hang on the trunk (about
       172 ps against the tree's 528 ps) or on a branch of 157 to 232 um.
     - medium
     - Margin clusters hold combinational spares and their tie cell only;
       the spare map records each spare flop's clock, and its check fails a
       clk flop in a margin cluster.
     - the spare map check (``make handoff``, ``make ci`` cases); flat skew
     - closed: nine margin clusters hold combinational spares and a tie cell; the spare map check's cases fail a ``clk`` flop in a margin cluster and a wrong clock column (``make ci``); on run V's final databases the spare map checks pass (``make handoff``: margin farthest design cell 17.01 um from a cluster, 81 margin spares, ``check_spare_map: PASS`` at both levels) and flat skew reads 64.7 ps at SS and 52.6 ps at FF
   * - DR-36
     - A reset of ``clk`` alone, at its minimum length, drops the status
       request while the ``pclk`` synchronizer still shows it, or drops the
       settings acknowledge while the request is high. The two sides of a
       handshake then answer each other's earlier phases: a framing event
       after the reset is lost, and APPLIED rises on the acknowledge of an
       earlier request.
     - high
     - The settings acknowledge falls only with its request in a ``clk``
       reset, and the first status load waits 40 cycles after a ``clk``
       reset (specification, sections 7.2 and 7.3).
     - bench ``framing`` (200 cases: a reset at 10 offsets after a status
       transfer began, an event at each of the first 20 edges at which a
       prior beat can transfer, pclk 0.5% slow, no event in STATUS before
       the 40-cycle wait allows); bench ``apb`` (40 writes
       before and 40 after storms of ``clk`` resets, CFG_STATE read in every
       access); sign-off bench, gate simulation and mutants
     - closed: both bench runs fail on the RTL before the change
       (``framing`` 12 of 200 events lost, ``apb`` 11 writes with APPLIED at
       W + 3 or W + 4) and pass on it; a copy with a 16-cycle guard fails
       the earliest-read check of 0f073b8; on run W's layout the top's
       sign-off passes with ``--release`` at 0f073b8 (run W2: bench 16 of
       16, gate simulation 24 of 24, crossings 7 of 7), and the
       partition's with it
