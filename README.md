# Sorong-DMAP

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP. It
demaps set-partitioned PM-16QAM (128 points, 7 bits per 4D symbol) at four
symbols per clock cycle, with one a-priori feedback pass from the LDPC
decoder. The block has two levels: the top level `sorong_dmap` (input scaler,
prior buffer of eight SRAMs, scheduler, egress FIFO, APB registers) and four
instances of the hardened partition `dmap_part`, each with two lanes and two
list SRAMs. It is built on ASAP7 for 1.0 GHz at the slow corner.

![Routed top of release 1.1 (run S; the picture of run R is the same file byte for byte): four partitions (west), eight prior-bank SRAMs and the top region (east)](runs/sorong_dmap_layout.png)

## Status

Release 1.1 is commit 2e96a42 (`doc/release_1.1.rst`); the commits after
it add its records and documents only. Release 1.0 stays commit 4fb0f59
(`doc/release_1.0.rst`). Every figure below comes from run S
(`runs/release_1_1.rst`): one uninterrupted `make -k -j2 signoff` at 8
threads a stage from an empty `build/` in a fresh clone of 2e96a42 beside
the locked limits, from 2026-12-27 06:28 to 12:47 UTC (6 h 19 min), exit 2.
`make measure` fails on the IR budget by the command's figure and on one
clock budget, and `make flat` on the port reference gap (items 2 to 4 of
"Open"). Every stage of both levels gave outputs equal to those of run R,
the earlier run of the same flow files that was resumed twice
(`scripts/compare_runs.py`: 0 of 19 partition stages and 0 of 21 top
stages differ).

1. `dmap_part`: **SIGNOFF PASS** (28 checks); with `--release` in run S's
   clone, SIGNOFF PASS (29 checks).
2. `sorong_dmap`: **SIGNOFF OPEN** (28 checks pass; open: `ir`, whose
   pending row has a `tool:` reason); with `--release` in run S's clone, SIGNOFF FAIL (29 checks pass; failed: `ir`, since an open item fails a release).
   The block is therefore **not signed off**.
3. Flat timing of both levels passes setup and hold in both modes at SS
   and FF, and flat insertion and skew are within 595 ps and 100 ps at
   both corners. Manufacturability reads 0 / 0 / 0 at both levels. Scan
   flush and capture pass at both levels. `make handoff` passes in run S's
   clone (21 min, exit 0).

### Release 1.2 in progress

Release 1.2 is commit c7cbe82: the flow files of 74306d3, the open-items
file emptied of its four rows and the thread count held against make's
command line. It closes the items below with the RTL and both outlines
unchanged. Its run of record (one `make -k -j2 signoff` at 8 threads a
stage from an empty `build/` in a fresh clone of c7cbe82 beside the
locked limits) started at 22:36 UTC on 2026-12-27 and has not ended; it
will be resumed at the same commit in the same build. Until it ends, the
figures of the Targets table below stay those of run S. Run T
(`runs/release_1_2_trial.rst`), the trial of these flow files at 8
threads a stage, gave:

1. `dmap_part`: **SIGNOFF PASS** with `--release` (29 checks), setup
   +49.3 ps at SS and hold +2.7 ps at FF; register clock arrivals at SS
   spread 30.9 ps (run S: 68.2 ps); no leaf over 30 um and no register on
   a branch net.
2. `sorong_dmap`: **SIGNOFF PASS** with `--release` (30 checks), setup
   +14.5 ps at SS and hold +7.2 ps at FF. Its `ir` item passes with the
   four partitions loaded (0.036278 W each): 1.12% (VDD) and 1.17% (VSS)
   against 1.5%.
3. `make measure`, `make flat` and `make scan-sim` pass: IR budget per
   rail with the command's figure; clock budgets (taps 321.8 to 329.8 ps,
   root 237.2 ps, top tree 222.8 to 281.6 ps, partition tree in the slow
   view 148.7 to 186.6 ps); port gap within 13 / 15 ps at SS and FF; flat
   setup +24.3 ps and hold +2.7 ps in both modes; flat insertion / skew
   of `clk` 496.8 / 64.7 ps at SS and 342.4 / 52.6 ps at FF;
   manufacturability 0 / 0 / 0 at both levels.
4. Run T was resumed five times in one build across flow-file changes,
   so it is a trial, not a release run; `make handoff` did not run in it.

The changes, each with its trial record:

1. The partition's supply pins are written as one M5 piece per crossing
   span of the top's M6 straps, 340 per rail, with the numbers fixed in the
   specification (section 9.5); the top's grid stage and
   `scripts/check_supply_vias.py` hold every piece of every instance to a
   V5 via (`runs/partition_supply_pins.rst`).
2. The partition's tree: clusters of 22, wide leaves split by the tree
   stage, and stops on a register on a branch net or a leaf still wide
   (`runs/partition_leaf_split.rst`). The partition's placement repair
   keeps 20% of slew in hand.
3. Routing blockages on the tracks beside every top trunk wire on M6 and
   M7, and a second tap balance after the trunk repasses
   (`runs/trunk_neighbours.rst`): in a trial on run S's results the taps
   spread 7.0 ps at SS after detailed routing, against 29.1 ps.
4. Port gap allowances of 13 ps (input setup) and 15 ps (input hold), from
   the largest measured gaps plus 2 ps; a 320 ps slew limit on every
   output port of both levels, with the top's output port buffers placed
   beside their ports; nine margin spare clusters of combinational spares;
   the spare map records each spare flop's clock; top repair margins of
   10 ps (placement) and 20 ps / 12 ps (ECO setup / hold)
   (`runs/port_gap_and_spares.rst`).
5. `make signoff` runs each level's sign-off once, with `--release`;
   `make signoff-record` writes the check record in a working run; the
   repeater stage shows the router only the wires near the nets it splits,
   with the full route as fallback (`runs/release_run_time.rst`).

## Targets

| target | limit | measured | source in run S |
|---|---|---|---|
| top verdict | SIGNOFF PASS | SIGNOFF OPEN (`ir`, `tool:`) | top sign-off |
| partition verdict | SIGNOFF PASS | SIGNOFF PASS | partition sign-off |
| clocks | `clk` 1.0 GHz at SS; `pclk` 100 MHz; scan shift 100 MHz | timed at 1.000 and 10.000 ns; shift mode at 10 ns | both sign-offs |
| top setup (SS) / hold (FF), both modes | at least 0 | +3.2 ps / +1.9 ps | top sign-off |
| partition setup (SS) / hold (FF) | at least 0 | +45.2 ps / +3.1 ps | partition sign-off |
| flat setup (SS) / hold (FF), both modes | at least 0 | +14.3 ps / +3.1 ps | `make flat` |
| flat insertion / skew of `clk` | 595 ps / 100 ps | SS 527.7 ps / 90.2 ps; FF 355.8 ps / 68.8 ps | `make flat` |
| clock budgets by branch | 360 / 250 / 310 / 200 ps | taps 320.3 to 344.9; root 247.8; tree 218.1 to 270.6; partition tree 133.6 to **205.0** | `make measure` |
| throughput, symbols per 1,000 cycles | at least 4,000 | 4,000 | top sign-off, bench `workload` |
| feedback visit, partition port to port | at most 11 cycles | 10 | partition sign-off |
| lanes per partition | 1 to 2 | 2 | RTL |
| cells per partition / top | about 25,000 / 14,000 (estimate) | 24,653 / 43,673 placed (23,471 / 36,267 synthesized) | both sign-offs |
| block cells and SRAM macros as placed | about 114,000 and 16 | 142,285 cells (1,236 spares among them) and 16 SRAMs (4 x 2 + 8) | `make measure` |
| partition starting utilization | 53% (53.0 +/- 0.5%) | 53.06%; 53.42% with spares | `make measure` |
| SLVT share | at most 32% | partition 0.00%, top 2.46%, block 0.75% | `make measure` |
| static IR drop, partition | 1.0% (its share) | 0.360% (VDD) / 0.430% (VSS) | partition sign-off |
| static IR drop, top | 1.5% (its share) | 2.535% / 3.633% by the command (`tool:`); 1.116% / 1.166% by `scripts/ir_spread.py` | top sign-off; `make measure` |
| static IR drop per rail, block | 2.5% | 2.894% / 4.063% with the command's figure; 1.475% / 1.596% with the spread figure | `make measure` |
| outline, top / partition | about 2:1, locked | 374.544 x 187.380 um (2.0:1) / 52.272 x 180.900 um | both sign-offs |
| channels between partitions | at most 12 um | 10.800 um (three channels) | `make measure` |
| routing layers | partition M1 to M5, top M1 to M7 | partition 0 um on M6 to M9; top 0 um on M8 and M9 | both sign-offs (wire length per layer) |
| padding / trunk wires / trunk vias / reserved M7 shapes | 0 / 0 / 0 / 0 | 0 / 0 / 0 / - at the partition; 0 / 0 / 0 / 0 at the top | `make measure` |
| spare cells, partition | 0.5 to 1% of the standard-cell area; every cell within about 25 um of a cluster | 180 cells in 18 clusters, 23.36 um2, 0.66%; farthest cell 22.41 um | `make handoff` (spare map check) |
| spare cells, top | 0.5 to 1%; top region within about 25 um; channel clusters at most 25 um apart | 516 cells, 59.63 um2, 0.79%: 420 in 42 top-region clusters (farthest cell 22.81 um), 24 in each channel (largest gap 22.68 um) | `make measure`; `make handoff` |
| signal slew at SS / clock slew at TT | 320 ps / 60 ps | worst 282.6 ps (`wire11628/A`) / 55.0 ps | top sign-off |
| coverage, lines and branches | 90% each | 100% / 100% at both levels | both sign-offs |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 100%; top 29 of 30 / 19 of 20 | both sign-offs |
| power (TT, workload) | | partition 36.37 mW; top 224.10 mW | both sign-offs |
| top hold buffers | under about 4,000 | 2,283 (1,919 tree, 364 global route, 0 in the ECO) | stage logs |
| router DRC / sign-off DRC and LVS | 0 / clean | 0 at every routing stage / clean at both levels | stage reports; both sign-offs |
| scan flush / capture | pass | PASS / PASS at both levels (top 26,319 flops on 20 chains, 4 capture patterns; partition 3,781 flops on 4 chains) | `make scan-sim` |
| stages repeat | equal outputs | partition: every stage equal in two runs (synthesis in its results; one log line differs in order); top: all 21 stages, synthesis to final, equal in two runs | `scripts/compare_runs.py` |

## What is closed and what is open

Closed in release 1.1 (run S unless named):

1. Spare cells at both levels and in the channels (specification,
   section 9.7), FIXED before placement, compared with their reference
   after every stage, with a spare map per level whose check passes on
   both final databases; sign-off passes with them at the partition and
   sees them at the top (`equiv`, `gatesim`, `electrical`, `grid`, `lvs`
   pass at both levels).
2. A repeatable flow (specification, section 9.8): `flow/common/mirror.tcl`
   replaces the installed `optimize_mirroring`, which lacks the upstream
   fix. Every partition stage and every top stage from synthesis to the
   final stage gave equal outputs in two runs (21 top stages).
3. The taps' balance stage (DR-29) and the top region's own tap branch;
   the spread fell from 13.0 to 1.3 ps at SS on the trunk's extraction
   (weakness 1: it does not hold after routing).
4. Partition views on the clock and input slews with a 320 ps input
   limit, one corner a session.
5. The top's worst signal slew at SS: 282.6 ps against 320 ps, after the
   repeater stage `5_7_slew_fix` split the one net that the flavor stage
   left over its target (333.4 ps at `wire11504/A` before).
6. Manufacturability 0 / 0 / 0 at both levels and 0 shapes on reserved M7
   tracks.
7. The grid script's M8 and M9 comment names the unit that `set_layer_rc`
   takes; the ECO reports the size of its global route's congestion.

Open in release 1.1 (each a row of `signoff/pending` at 2e96a42; run T
passed all four, and release 1.2's commit c7cbe82 removes the rows):

1. The top's `ir` item (`tool:`): 2.5347% (VDD) and 3.633% (VSS) by the
   command, which ties each partition's current to the centres of its pin
   shapes; 1.116% and 1.166% by `scripts/ir_spread.py`, which stands in.
2. `ir-budget` (`tool:`): 2.894% and 4.063% per rail with the command's
   figure; 1.475% and 1.596% with the spread figure.
3. `clock-budget`: the partition tree in the slow view reaches 205.0 ps
   against its 200 ps branch budget. The tree builder fills every leaf
   with exactly 20 registers; the 3,781 registers leave one over, which
   hangs on a branch net with no leaf buffer (184.5 ps, 18.1 ps before the
   next register at SS), and one leaf spans 67.6 um (late end 252.7 ps).
   A cluster size of 22 gave 151.4 to 190.2 ps in a routed trial of the
   partition; not in this release (`runs/partition_clock_tree.rst`).
4. `port-gap`: the top's own clock pins arrive 10.134 ps before the mean
   of every clock pin at SS, against the SDC's 1.0 ps setup allowance;
   flat timing passes (+14.3 ps).

Weaknesses found and not fixed in release 1.1 (items 1, 3, 5, 7 and 8 are
addressed by the release 1.2 flow files above, not yet by a run of record):

1. The taps' balance does not survive signal routing: the partition taps
   read 320.3 to 344.9 ps at SS on the final database (24.6 ps, part3
   last), against 1.3 ps on the trunk alone; the top region's root reads
   247.8 ps against 250 ps. Signal wires routed beside the trunk later add
   coupling that the balance cannot see; a spacing rule or blockages
   beside the trunk were not built. Flat skew at SS is 90.2 ps (release
   1.0: 72.8 ps in the run of ff1adf2).
2. Timing margins at the top are thin: +3.2 ps setup at SS and +1.9 ps
   hold at FF in its sign-off.
3. The top's margins carry no spares: a margin cell lies up to 77.46 um
   from a cluster (`clkfeed_pclk_0`).
4. With the spares in, timing-driven global placement and `repair_design`
   in one partition session crashed with signal 11; global placement is a
   stage of its own.
5. The top's output ports carry no slew limit: at SS `apb_prdata[8]` reads
   753.8 ps (flow's extraction of the trial of the repeater stage).
6. The partition's setup at SS fell from +78.1 to +45.2 ps with the spares;
   the paths were not traced.
7. The repeater stage's detailed route passes over the whole die (three
   iterations, 25 min in run R) for one net.
8. The partition's tree stage does not check for registers hung on branch
   nets or for leaves wider than its 30 um cluster diameter: run S has one
   such register and six such leaves, up to 67.6 um
   (`scripts/clock_leaf_report.tcl`, `runs/partition_clock_tree.rst`).
9. The top SDC derates only `fakeram_256x64` by 10%; flat timing adds it on
   the partitions' `fakeram_256x128` itself.
10. The top's DRC deck runs on a sample of the die's windows, as sign-off
    samples them.

Mutants that survive, with the reason no port test catches them:

1. Top, `dmap_sched` table write enable inverted: it rewrites the entry of the
   frame the ingress waits for, whose previous frame has always finished by
   then, since the ingress holds at most three rows.
2. Top, one egress entry's clock gate on the inverted clock: the entry then
   captures mid-cycle from registers that hold their value, which shows only
   in timing.
3. Partition, `dmap_llr` label index 7 read as 5 for bit 5: candidates 5 and
   7 always agree in label bit 5 (specification, section 3.3).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3.11. `.ci/run` installs
what is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the own checks' tests on bad inputs (measurements, clock budget, flat timing and port gap, hand-off views and spare map, run comparison, flow settings), the four-state simulation, bench, coverage and mutants of both levels, the partition flow through placement (spare stage included) with its floorplan check, early constraint checks of both levels |
| `make -k signoff` | rebuilds both levels to GDS, runs `signoff --release` once on the partition and then once on the top, then `measure`, `flat` and `scan-sim`; fails at its end on either level's exit code; takes hours |
| `make signoff-record` | a working sign-off of both levels without the release bars, with `--record`, into `build/signoff_working/`; it writes `runs/signoff.csv`, which a release run compares with |
| `make handoff` | the hand-off views in `build/handoff/`, after `make signoff`, with each level's spare map and its check (`spares/`, `checks/spares_*.rpt`); `HANDOFF`, `HANDOFF_TOP_FINAL`, `HANDOFF_PART_FINAL` and `HANDOFF_PART_VIEWS` name other folders |
| `make top-trunk-trace` | the clock path from the clk pin to each tap, with arrivals, routed wire per layer and the wire's capacitance to ground, to other trunk nets and to other nets (`build/sorong_dmap/trunk_trace/`); the top's final database unless `TRACE_DB` and `TRACE_SPEF` name another |
| `make part-place` | partition: synthesis, scan, floorplan, grid, spare cells, global placement, placement, repair |
| `make part-final part-views` | partition: clock tree, trunk, routing, GDS, netlist, SPEF, LEF and Liberty views |
| `make top-place` | top level through spare cells and placement, using the partition's views |
| `make top-final` | top level: trunk and tree, trunk pre-route with blockages on its neighbour tracks, the trunk's extraction and the taps' balance, trunk repasses, a second extraction and balance, routing, extraction and ECO, slew stage by threshold flavor, repeaters on nets still over its slew target, fill, netlist, SPEF, GDS |
| `make measure` | manufacturability, utilization, SLVT share, clock budgets, a V5 via on every partition supply pin piece, the top's IR drop with spread partition current, and the IR budget (`build/measure/`) |
| `make supply-vias-test` | the supply via check on bad copies of the top's final database (one via removed, one partition moved), each of which must fail |
| `make flat` | flat timing and flat clock insertion and skew from both sign-off runs (`build/flat/`) |
| `make scan-sim` | scan flush and capture on both final netlists (`build/scan_sim/`) |
| `python3 scripts/compare_runs.py A B` | compares two build folders stage by stage (netlists, DEF, SPEF, views, reports, with dates and run times left out); exits 1 on any difference |
| `openroad scripts/clock_leaf_report.tcl` | leaf clusters, registers on branch nets and register clock arrivals of one database at one corner, with the flow's stage variables (see its header) |
| `python3 tests/gen_vectors.py` | regenerates the test vectors |

`.ci/run` (which runs `make ci`) passed from a clean clone with an empty HOME
in 1,187 s at 597b850 (2026-12-27, at a lower priority beside run T).
Commits 094fd83 and 74306d3 change top trunk stages after it, which CI
does not run; the other commits after it change documents and records
only. CI runs the partition through placement and none of the
top's stages.

Build results go to `build/`, which you should make a link to a local cache
folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer rules.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: the block for the chip team, with its views.
- `runs/release_1_2_trial.rst`: the first trial of release 1.2's flow files (run T).
- `runs/partition_supply_pins.rst`, `runs/partition_leaf_split.rst`, `runs/trunk_neighbours.rst`, `runs/port_gap_and_spares.rst`, `runs/release_run_time.rst`: the trials of each change of release 1.2.
- `doc/release_1.1.rst`: release 1.1, what changed since 1.0, its verdicts, figures before and after, and open items.
- `doc/release_1.0.rst`: release 1.0, its contents, verdicts and open items.
- `runs/release_1_1.rst`: the run of record of release 1.1 and the repeat run of its top.
- `runs/release_1_1_first_runs.rst` and `runs/respin_trials.rst`: the 1.1 flow's first runs and the trials of each of its changes.
- `runs/partition_clock_tree.rst`: the cause of the partition tree's open clock budget, with trials of the tree stage.
- `runs/`: the table of runs and a record of each run that decided something.
