# Sorong-DMAP

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP. It
demaps set-partitioned PM-16QAM (128 points, 7 bits per 4D symbol) at four
symbols per clock cycle, with one a-priori feedback pass from the LDPC
decoder. The block has two levels: the top level `sorong_dmap` (input scaler,
prior buffer of eight SRAMs, scheduler, egress FIFO, APB registers) and four
instances of the hardened partition `dmap_part`, each with two lanes and two
list SRAMs. It is built on ASAP7 for 1.0 GHz at the slow corner.

![Routed top of release 1.2 (run V): four partitions (west), eight prior-bank SRAMs and the top region (east)](runs/sorong_dmap_layout.png)

## Status

Release 1.2 is commit c7cbe82 (`doc/release_1.2.rst`); the commits after
it add its records and documents, a manifest mode and a folder filter in
`scripts/compare_runs.py` and the report `scripts/port_slew_report.tcl`,
none of them an input of a stage. Releases 1.1 (commit 2e96a42,
`doc/release_1.1.rst`) and 1.0 (commit 4fb0f59, `doc/release_1.0.rst`)
stay as they were. Every figure below comes from run V
(`runs/release_1_2.rst`): one uninterrupted `make -k -j2 signoff` at 8
threads a stage from an empty `build/` in a fresh clone of c7cbe82 beside
the locked limits, from 00:55 to 05:37 UTC on 2026-12-28
(4 h 41 min 54 s), exit 0, with nothing else running beside it. An
earlier start of the same run (run U, from 22:36 UTC on 2026-12-27) was
cut when its machine was shut down, and its build was lost with the
machine; run V started again from an empty build.

1. `dmap_part`: **SIGNOFF PASS** with `--release` (29 checks), setup
   +49.3 ps at SS and hold +2.7 ps at FF.
2. `sorong_dmap`: **SIGNOFF PASS** with `--release` (30 checks), setup
   +14.5 ps at SS and hold +7.2 ps at FF. Its `ir` item passes with the
   four partitions loaded (0.036278 W each in the command's own
   `ir/VDD.tcl` and `ir/VSS.tcl`): 1.1167% (VDD) and 1.1684% (VSS)
   against 1.5%, worst at SRAMs of the top region.
3. `make measure`, `make flat` and `make scan-sim` pass in the same run:
   IR budget per rail with the command's figure (1.501% / 1.596% against
   2.5%); clock budgets; a V5 via on every partition supply pin piece;
   port gap within 13 / 15 ps at SS and FF; flat setup +24.3 ps and hold
   +2.7 ps in both modes; flat insertion / skew of `clk` 496.8 / 64.7 ps
   at SS and 342.4 / 52.6 ps at FF; manufacturability 0 / 0 / 0 at both
   levels; scan flush and capture at both levels.
4. `make handoff` in run V's clone: exit 0, 05:37:32 to 05:54:32 UTC (17 min): abstract pins 0 misses at both levels, 480 model figures within 5.0 ps of flat timing, both spare map checks PASS.

Both levels pass the project's sign-off with the release bars: the block
is **signed off**.

What changed in release 1.2 (`doc/release_1.2.rst` gives the causes and
the trials):

1. The partition's supply pins are written as one M5 piece per crossing
   span of the top's M6 straps, 340 per rail (specification, section 9.5);
   `scripts/check_supply_vias.py` holds every piece of every instance to a
   V5 via.
2. The partition's tree: clusters of 22, wide leaves split by the tree
   stage, which stops on a register on a branch net or a leaf still wide.
3. Routing blockages on the tracks beside every top trunk wire on M6 and
   M7, and a second tap balance after the trunk repasses.
4. Port gap allowances of 13 ps (input setup) and 15 ps (input hold)
   (specification, section 8.5); a 320 ps slew limit on every output
   port of both levels; nine margin spare clusters; the spare map records
   each spare flop's clock; top repair margins of 10 ps (placement) and
   20 ps / 12 ps (ECO setup / hold).
5. `make signoff` runs each level's sign-off once, with `--release`; the
   repeater stage routes only the nets it splits, with the full route as
   fallback; the thread count is held at 8 against make's command line.

## Targets

Every target of the requirements, with run V's figure. The spare cell
figures come from `make handoff` in run V's clone after the run.

| target | limit | measured | source in run V |
|---|---|---|---|
| top verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks | top sign-off |
| partition verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 29 checks | partition sign-off |
| clocks | `clk` 1.0 GHz at SS; `pclk` 100 MHz; scan shift 100 MHz | timed at 1.000 and 10.000 ns; shift mode at 10 ns | both sign-offs |
| top setup (SS) / hold (FF), both modes | at least 0 (aims +10 / +5 ps, specification, section 9.9) | +14.5 ps / +7.2 ps | top sign-off |
| partition setup (SS) / hold (FF) | at least 0 | +49.3 ps / +2.7 ps | partition sign-off |
| flat setup (SS) / hold (FF), both modes | at least 0 | +24.3 ps / +2.7 ps | `make flat` |
| flat insertion / skew of `clk` | 595 ps / 100 ps | SS 496.8 ps / 64.7 ps; FF 342.4 ps / 52.6 ps | `make flat` |
| port reference gap | within 13 ps (input setup) / 15 ps (input hold), specification, section 8.5 | SS -8.691 ps, FF +7.195 ps | `make flat` |
| clock budgets by branch | 360 / 250 / 310 / 200 ps | taps 321.8 to 329.8; root 237.2; tree 222.8 to 281.6; partition tree 148.7 to 186.6 | `make measure` |
| throughput, symbols per 1,000 cycles | at least 4,000 | 4,000 | top sign-off, bench `workload` |
| feedback visit, partition port to port | at most 11 cycles | 10 | partition sign-off |
| lanes per partition | 1 to 2 | 2 | RTL |
| cells per partition / top | about 25,000 / 14,000 (estimate) | 24,634 / 43,590 placed (23,471 / 36,267 synthesized) | `make measure`; both sign-offs |
| block cells and SRAM macros as placed | about 114,000 and 16 | 142,126 cells (1,317 spares among them) and 16 SRAMs (4 x 2 + 8) | `make measure` |
| partition starting utilization | 53% (53.0 +/- 0.5%) | 53.06%; 53.42% with spares | `make measure` |
| SLVT share | at most 32% | partition 0.00%, top 2.42%, block 0.74% | `make measure` |
| static IR drop, partition | 1.0% (its share) | 0.384% (VDD) / 0.428% (VSS) over 340 pin pieces a rail | partition sign-off |
| static IR drop, top | 1.5% (its share) | 1.1167% / 1.1684% by the command with the four partitions loaded; 1.117% / 1.169% by `scripts/ir_spread.py` | top sign-off; `make measure` |
| static IR drop per rail, block | 2.5% | 1.501% / 1.596% with the command's figure; 1.501% / 1.597% with the spread figure | `make measure` |
| partition supply pin pieces on a V5 via | every piece | 2,720 of 2,720 (4 instances x 2 rails x 340) | `make measure` |
| outline, top / partition | about 2:1, locked | 374.544 x 187.380 um (2.0:1) / 52.272 x 180.900 um | both sign-offs |
| channels between partitions | at most 12 um | 10.800 um (three channels) | `make measure` |
| routing layers | partition M1 to M5, top M1 to M7 | partition 0 nets above M5; top 0 nets above M7 | both sign-offs |
| padding / trunk wires / trunk vias / reserved M7 shapes | 0 / 0 / 0 / 0 | 0 / 0 / 0 / - at the partition; 0 / 0 / 0 / 0 at the top | `make measure` |
| spare cells, partition | 0.5 to 1% of the standard-cell area; every cell within about 25 um of a cluster | 180 cells in 18 clusters, 23.36 um2, 0.66%; farthest design cell 22.41 um (`make handoff`) | `make measure`; `make handoff` |
| spare cells, top | 0.5 to 1%; top region and margins within about 25 um; channel clusters at most 25 um apart | 597 cells, 68.03 um2, 0.90%, in 42 top-region, 32 channel and 9 margin clusters; farthest top-region cell 22.76 um, farthest margin cell 17.01 um, largest channel gap 22.68 um (`make handoff`) | `make measure`; `make handoff` |
| signal slew at SS / clock slew at TT | 320 ps / 60 ps | worst 294.2 ps (`u_part2/sym_data[24]`) / 57.3 ps; worst output port 96.3 ps (`ext_data[141]`; 395 output ports; partition 99.4 ps at `ext_data[20]`) | top sign-off; `scripts/port_slew_report.tcl` |
| coverage, lines and branches | 90% each | 100% / 100% at both levels | both sign-offs |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 20 of 20; top 29 of 30 / 19 of 20 | both sign-offs |
| power (TT, workload) | | partition 36.28 mW; top 223.72 mW | both sign-offs |
| top hold buffers | under about 4,000 | 2,083 (1,781 tree, 146 global route, 156 ECO) | stage logs |
| router DRC / sign-off DRC and LVS | 0 / clean | 0 at every routing stage / clean at both levels | stage reports; both sign-offs |
| scan flush / capture | pass | PASS / PASS at both levels (top 26,319 flops on 20 chains, 4 capture patterns; partition 3,781 flops on 4 chains) | `make scan-sim` |
| stages repeat | equal outputs | not compared in release 1.2 (open item 1); 12 groups of run T's recorded figures equal in run V | `runs/release_1_2.rst` |
| run time, release run | one `make -k signoff`, nothing beside it | 4 h 41 min 54 s at 8 threads a stage, exit 0 | run V |

## What is closed and what is open

Closed in release 1.2 (run V unless named; each was open in release 1.1):

1. The top's `ir` item with the four partitions loaded (0.036278 W each
   in the command's own `ir/VDD.tcl`): 1.1167% (VDD) and 1.1684% (VSS) against 1.5%; the
   cross-check `scripts/ir_spread.py` reads 1.117% and 1.169%. The partition
   feeds each rail over 340 pin pieces, every one on a V5 via of the top's
   grid (`scripts/check_supply_vias.py`: 2,720 pieces, 0 failures).
2. The IR budget per rail with the command's figure: 1.501% (VDD) and 1.596% (VSS) against
   2.5%.
3. The partition tree in the slow view: 148.7 to 186.6 ps against 200 ps;
   register clock arrivals at SS spread 30.9 ps (registers, 202.1 to 233.0 ps; 31.3 ps with the two SRAM clock pins) (release 1.0: 28.8 ps;
   1.1: 68.2 ps); no leaf over 30 um and no register on a branch net.
4. The port reference gap: -8.691 ps at SS and +7.195 ps at FF, within the allowances of 13 ps
   (input setup) and 15 ps (input hold) at SS and FF.
5. Tap balance after signal routing: taps 321.8 to 329.8 ps (8.0 ps apart) at SS on the final
   database (1.1: 24.6 ps); flat skew of `clk` 64.7 ps at SS and 52.6 ps at FF (1.0: 72.8 ps
   at SS).
6. Timing margins at the top: setup +14.5 ps at SS and hold
   +7.2 ps at FF in its sign-off, against aims of +10 ps and +5 ps.
7. Margin spares: nine margin clusters of combinational spares; the
   farthest margin cell lies 17.01 um (`input8`) from a cluster (1.1: 77.46 um).
8. Output slews: every output port of both levels carries the 320 ps
   limit; the top's worst output port reads 96.3 ps (`ext_data[141]`; 395 output ports; partition 99.4 ps at `ext_data[20]`) at SS (1.1:
   `apb_prdata[8]` 753.8 ps).
9. One `--release` sign-off per level in `make signoff`; the repeater stage
   routed only the nets it splits (2 nets in a window of 163.95 x 69.33 um, 505 s; the full-route fallback did not run).
10. The partition's setup fall from +78.1 to +45.2 ps traced to its paths
    (`runs/release_run_time.rst`).

Closed in release 1.1 (run S), and still holding in run V:

1. Spare cells at both levels and in the channels (specification,
   section 9.7), FIXED before placement, compared with their reference
   after every stage, with a spare map per level whose check passes on
   both final databases.
2. A repeatable flow (specification, section 9.8): `flow/common/mirror.tcl`
   replaces the installed `optimize_mirroring`, which lacks the upstream
   fix.
3. Partition views on the clock and input slews with a 320 ps input
   limit, one corner a session.
4. Manufacturability 0 / 0 / 0 at both levels and 0 shapes on reserved M7
   tracks.

Open:

1. The run of record's stages are not compared with a second run's. Run
   T, the trial of the same flow files, was resumed across flow-file
   changes and its build was lost with its machine, as was run U's.
   Nothing may run beside the run of record, and a second run after it
   (4 h 42 min) did not fit the session. The 12 groups of figures of run
   T's record compared in `runs/release_1_2.rst` (sign-off figures of
   both levels, taps at each balance, slacks and counts of the global
   route, ECO and repeater stages, own checks) are equal in run V, and
   `runs/release_1_2_manifest.tsv` holds the digests of every stage
   output of run V (`scripts/compare_runs.py --write-manifest`), against
   which the next run of c7cbe82 is compared with `--manifest`.
2. The SRAMs have no layout in the kit; the GDS holds them as empty cells.

Weaknesses found and not fixed:

1. The ECO stage strips and routes again every signal net but the trunk
   (42,578 nets, 2,761 s of run V's 4 h 42 min), since an
   incremental route left markers it could not clear; it is the stage
   that spends the most time on unchanged nets. Its incremental global
   route ends with 48 tracks of overflow on M6 in the south margin, which
   its detailed route clears.
2. The partition's first trunk repass routes again two nets over the whole
   die (467 s in run V).
3. The repeater stage's full-route fallback has not run in any run of
   this flow; it is not exercised.
4. Hold at FF is thin in the partition and in flat timing: +2.7 ps
   in the partition's sign-off and +2.7 ps flat.
5. With the spares in, timing-driven global placement and `repair_design`
   in one partition session crashed with signal 11; global placement is a
   stage of its own.
6. The top SDC derates only `fakeram_256x64` by 10%; flat timing adds it on
   the partitions' `fakeram_256x128` itself.
7. The top's DRC deck runs on a sample of the die's windows, as sign-off
   samples them.
8. A build folder does not outlive its machine; a run cut by a machine's
   shutdown starts again from an empty build (run U).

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
| `python3 scripts/compare_runs.py --write-manifest FILE B` / `--manifest FILE B` | writes the digests of a build's stage outputs to a manifest, or compares a build with one (`--own` names the working tree's and build's paths, in order) |
| `openroad scripts/port_slew_report.tcl` | slews of every output port of one database at one corner, with the flow's stage variables and `PORT_SPEF` (see its header) |
| `openroad scripts/clock_leaf_report.tcl` | leaf clusters, registers on branch nets and register clock arrivals of one database at one corner, with the flow's stage variables (see its header) |
| `python3 tests/gen_vectors.py` | regenerates the test vectors |

`.ci/run` (which runs `make ci`) passed from a clean clone of 216db74 with
an empty HOME in 1,211 s (2026-12-28, after run V, beside its hand-off).
The commits after it add `--under` to `scripts/compare_runs.py` with its
test case (`tests/test_compare_runs.py` passed at that commit, run alone),
the report `scripts/port_slew_report.tcl`, which CI does not run, and
documents. CI runs the partition through placement and none of the top's
stages.

Build results go to `build/`, which you should make a link to a local cache
folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer rules.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: the block for the chip team, with its views.
- `doc/release_1.2.rst`: release 1.2, what changed since 1.1 and why, its verdicts, figures before and after, and open items.
- `runs/release_1_2.rst`: the run of record of release 1.2 (run V), and `runs/release_1_2_manifest.tsv`, its stage digests (generated by `scripts/compare_runs.py --write-manifest`).
- `runs/release_1_2_trial.rst`: the first trial of release 1.2's flow files (run T).
- `runs/partition_supply_pins.rst`, `runs/partition_leaf_split.rst`, `runs/trunk_neighbours.rst`, `runs/port_gap_and_spares.rst`, `runs/release_run_time.rst`: the trials of each change of release 1.2.
- `doc/release_1.1.rst`: release 1.1, what changed since 1.0, its verdicts, figures before and after, and open items.
- `doc/release_1.0.rst`: release 1.0, its contents, verdicts and open items.
- `runs/release_1_1.rst`: the run of record of release 1.1 and the repeat run of its top.
- `runs/release_1_1_first_runs.rst` and `runs/respin_trials.rst`: the 1.1 flow's first runs and the trials of each of its changes.
- `runs/partition_clock_tree.rst`: the cause of the partition tree's open clock budget, with trials of the tree stage.
- `runs/`: the table of runs and a record of each run that decided something.
