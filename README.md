# Sorong-DMAP

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP. It
demaps set-partitioned PM-16QAM (128 points, 7 bits per 4D symbol) at four
symbols per clock cycle, with one a-priori feedback pass from the LDPC
decoder. The block has two levels: the top level `sorong_dmap` (input scaler,
prior buffer of eight SRAMs, scheduler, egress FIFO, APB registers) and four
instances of the hardened partition `dmap_part`, each with two lanes and two
list SRAMs. It is built on ASAP7 for 1.0 GHz at the slow corner.

![Routed top of release 1.3 (run W): four partitions (west), eight prior-bank SRAMs and the top region (east)](runs/sorong_dmap_layout.png)

## Status

Release 1.3 is commit 0f073b8 (`doc/release_1.3.rst`); the commits after
it add records and documents. Releases 1.2 (commit c7cbe82,
`doc/release_1.2.rst`), 1.1 (2e96a42) and 1.0 (4fb0f59) stay as they were.
Every figure below comes from run W (`runs/release_1_3.rst`) and its
sign-off again at 0f073b8 (run W2). Run W laid out both levels from an
empty `build/` in a fresh clone at 8 threads a stage, on 2026-12-28 from
18:06:52 to 22:45:55 UTC (4 h 39 min 3 s), in three make commands, each
with exit 0: `make -k part-views` at cfadfb5 (the partition, whose inputs
are the same at 0f073b8), `make top-synth` at 15f9d0e beside it (inputs
the same), and one `make -k -j2 signoff` at 3dc3cdb, which found those
stages up to date and ran the rest with nothing else beside it. Every
stage input of 3dc3cdb is that of 0f073b8. 0f073b8 added a check to the
bench, a sign-off input, and run W2 (`make -k -j2 signoff` on run W's
build at 0f073b8, 2026-12-29 02:54:02 to 03:46:28 UTC, exit 0) redid both
sign-off runs and the own checks; every figure equals run W's.

1. `dmap_part`: **SIGNOFF PASS** with `--release` (29 checks) in run W2,
   setup +49.3 ps at SS and hold +2.7 ps at FF; its layout and every
   sign-off figure equal run V's.
2. `sorong_dmap`: **SIGNOFF PASS** with `--release` (30 checks) in run W2, setup
   +14.1 ps at SS and hold +10.8 ps at FF. Its `ir` item passes with the
   four partitions loaded: 1.1174% (VDD) and 1.1646% (VSS) against 1.5%,
   worst at prior-bank SRAMs.
3. `make measure`, `make flat` and `make scan-sim` pass in runs W and W2:
   IR budget per rail 1.502% / 1.593% against 2.5%; clock budgets; a V5
   via on every partition supply pin piece; port gap -6.859 ps at SS and
   +8.711 ps at FF (allowances 13 / 15 ps); flat setup +21.7 ps and hold
   +2.7 ps in both modes; flat insertion / skew of `clk` 494.5 / 60.8 ps
   at SS and 334.6 / 48.0 ps at FF; manufacturability 0 / 0 / 0 at both
   levels; scan flush and capture at both levels.
4. `make handoff` in run W's clone after run W: exit 0, 22:46:15 to 23:04:31 UTC:
   abstract pins 0 misses at both levels, 480 model figures within 5.0 ps
   of flat timing, both spare map checks PASS.

Both levels pass the project's sign-off with the release bars: the block
is **signed off**.

What changed in release 1.3 (`doc/release_1.3.rst` gives the cause and
the tests):

1. A reset of `clk` alone keeps both clock-crossing handshakes of
   `dmap_apb` in step (specification, sections 7.2, 7.3 and 8.3): the
   settings acknowledge falls in such a reset only with its request, and
   the first status load after it waits 40 `clk` cycles. In release 1.2 a
   framing event after a minimum-length `clk` reset could be lost, and
   APPLIED could rise on the acknowledge of an earlier request.
2. The bench's `framing` and `apb` runs sweep `clk` resets across both
   handshakes; both fail on the RTL of release 1.2. The `framing` sweep
   also checks at the port that STATUS shows no event raised after a `clk`
   reset before the 40-cycle wait allows, which a copy with a 16-cycle
   guard fails. Every run checks that `sym_ready` rises within 10 `pclk`
   cycles of a `clk` reset's release.
3. The specification, interface description and integration notes state
   the handshake rules in a reset and the bounds of both crossings.

## Targets

Every target of the requirements, with run W's figure. The spare cell
figures come from `make handoff` in run W's clone after the run.

| target | limit | measured | source in run W |
|---|---|---|---|
| top verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks | top sign-off |
| partition verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 29 checks | partition sign-off |
| clocks | `clk` 1.0 GHz at SS; `pclk` 100 MHz; scan shift 100 MHz | timed at 1.000 and 10.000 ns; shift mode at 10 ns | both sign-offs |
| top setup (SS) / hold (FF), both modes | at least 0 (aims +10 / +5 ps, specification, section 9.9) | +14.1 ps / +10.8 ps | top sign-off |
| partition setup (SS) / hold (FF) | at least 0 | +49.3 ps / +2.7 ps | partition sign-off |
| flat setup (SS) / hold (FF), both modes | at least 0 | +21.7 ps / +2.7 ps | `make flat` |
| flat insertion / skew of `clk` | 595 ps / 100 ps | SS 494.5 ps / 60.8 ps; FF 334.6 ps / 48.0 ps | `make flat` |
| port reference gap | within 13 ps (input setup) / 15 ps (input hold), specification, section 8.5 | SS -6.859 ps, FF +8.711 ps | `make flat` |
| clock budgets by branch | 360 / 250 / 310 / 200 ps | taps 317.5 to 327.3; root 233.8; tree 226.2 to 273.9; partition tree 148.7 to 186.6 | `make measure` |
| throughput, symbols per 1,000 cycles | at least 4,000 | 4,000 | top sign-off, bench `workload` |
| feedback visit, partition port to port | at most 11 cycles | 10 | partition sign-off |
| lanes per partition | 1 to 2 | 2 | RTL |
| cells per partition / top | about 25,000 / 14,000 (estimate) | 24,634 / 43,612 placed (23,471 / 36,284 synthesized) | `make measure`; both sign-offs |
| block cells and SRAM macros as placed | about 114,000 and 16 | 142,148 cells (1,317 spares among them) and 16 SRAMs (4 x 2 + 8) | `make measure` |
| partition starting utilization | 53% (53.0 +/- 0.5%) | 53.06%; 53.42% with spares | `make measure` |
| SLVT share | at most 32% | partition 0.00%, top 2.40%, block 0.74% | `make measure` |
| static IR drop, partition | 1.0% (its share) | 0.384% (VDD) / 0.428% (VSS) over 340 pin pieces a rail | partition sign-off |
| static IR drop, top | 1.5% (its share) | 1.1174% / 1.1646% by the command with the four partitions loaded; 1.117% / 1.165% by `scripts/ir_spread.py` | top sign-off; `make measure` |
| static IR drop per rail, block | 2.5% | 1.502% / 1.593% with the command's figure and with the spread figure | `make measure` |
| partition supply pin pieces on a V5 via | every piece | 2,720 of 2,720 (4 instances x 2 rails x 340) | `make measure` |
| outline, top / partition | about 2:1, locked | 374.544 x 187.380 um (2.0:1) / 52.272 x 180.900 um | both sign-offs |
| channels between partitions | at most 12 um | 10.800 um (three channels) | `make measure` |
| routing layers | partition M1 to M5, top M1 to M7 | partition 0 nets above M5; top 0 nets above M7 | both sign-offs |
| padding / trunk wires / trunk vias / reserved M7 shapes | 0 / 0 / 0 / 0 | 0 / 0 / 0 / - at the partition; 0 / 0 / 0 / 0 at the top | `make measure` |
| spare cells, partition | 0.5 to 1% of the standard-cell area; every cell within about 25 um of a cluster | 180 cells in 18 clusters, 23.36 um2, 0.66%; farthest design cell 22.41 um (`make handoff`) | `make measure`; `make handoff` |
| spare cells, top | 0.5 to 1%; top region and margins within about 25 um; channel clusters at most 25 um apart | 597 cells, 68.03 um2, 0.90%, in 42 top-region, 32 channel and 9 margin clusters; farthest top-region cell 22.84 um, farthest margin cell 16.39 um, largest channel gap 22.68 um (`make handoff`) | `make measure`; `make handoff` |
| signal slew at SS / clock slew at TT | 320 ps / 60 ps | worst 247.1 ps (`u_prior_buf/wire12006/A`) / 41.8 ps; worst output port 93.4 ps (`ext_data[26]`; 395 output ports; partition 99.4 ps at `ext_data[20]`) | top sign-off; `scripts/port_slew_report.tcl` |
| coverage, lines and branches | 90% each | 100% / 100% at both levels | both sign-offs |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 20 of 20; top 29 of 30 / 19 of 20 | both sign-offs |
| power (TT, workload) | | partition 36.28 mW; top 223.77 mW | both sign-offs |
| top hold buffers | under about 4,000 | 2,153 (1,936 tree, 176 global route, 41 ECO) | stage logs |
| router DRC / sign-off DRC and LVS | 0 / clean | 0 at every routing stage / clean at both levels | stage reports; both sign-offs |
| scan flush / capture | pass | PASS / PASS at both levels (top 26,325 flops on 20 chains, 4 capture patterns; partition 3,781 flops on 4 chains) | `make scan-sim` |
| stages repeat | equal outputs | partition: 18 of 19 stage folders equal to run V's digests, the synthesis console log differing; top: see open item 1 | `runs/release_1_3.rst` |
| run time, release run | one `make -k signoff`, nothing beside it | 4 h 39 min 3 s at 8 threads a stage in three make commands (partition, top synthesis beside it, then `make -k -j2 signoff` alone, 3 h 31 min 47 s), exit 0 | run W |

## What is closed and what is open

Closed in release 1.3 (runs W and W2; open in release 1.2):

1. A reset of `clk` alone at its minimum length keeps both clock-crossing
   handshakes in step (DR-36). The bench's `framing` sweep (200 cases,
   `pclk` 0.5% slow, random start) reads every framing event in STATUS
   within 9 `pclk` cycles of its beat; the `apb` run reads APPLIED = 0 in
   every access up to W + 4 after 40 writes before and 40 after storms of
   `clk` resets; no event raised after a `clk` reset shows in STATUS
   before the 40-cycle wait of section 7.3 allows (smallest margin
   13.5 ns). Both fail on the RTL of release 1.2 (12 of 200 events
   lost; 11 writes with APPLIED at W + 3 or W + 4). `sym_ready` rose at
   most 57.0 ns after the release in 423 `clk` resets (limit 10 `pclk`
   cycles). The top's sign-off on the new layout at 0f073b8 (run W2):
   bench 16 of 16, gate simulation 24 of 24, crossings 7 of 7.
2. The partition's stages repeat: run W's 19 partition stage folders,
   built at cfadfb5, against run V's digests
   (`runs/release_1_2_manifest.tsv`): 18 equal, and the synthesis folder
   differs only in its console log (463 lines against 847), which the
   stock flow writes longer under make's job server.

Closed in release 1.2 (run V), and holding in run W:

1. The top's `ir` item with the four partitions loaded: 1.1174% (VDD) and
   1.1646% (VSS) against 1.5% in run W; every partition supply pin piece
   on a V5 via (2,720 pieces, 0 failures).
2. The IR budget per rail: 1.502% (VDD) and 1.593% (VSS) against 2.5%.
3. The partition tree in the slow view: 148.7 to 186.6 ps against 200 ps;
   no leaf over 30 um and no register on a branch net.
4. The port reference gap: -6.859 ps at SS and +8.711 ps at FF, within the
   allowances of 13 ps (input setup) and 15 ps (input hold).
5. Tap balance after signal routing: taps 317.5 to 327.3 ps (9.8 ps apart)
   at SS on the final database; flat skew of `clk` 60.8 ps at SS and
   48.0 ps at FF.
6. Timing margins at the top: setup +14.1 ps at SS and hold +10.8 ps at FF
   in its sign-off, against aims of +10 ps and +5 ps.
7. Margin spares: the farthest margin cell lies 16.39 um from a cluster.
8. Output slews: the top's worst output port reads 93.4 ps at SS
   (`ext_data[26]`), the partition's 99.4 ps (`ext_data[20]`).
9. One `--release` sign-off per level in `make signoff`; the repeater
   stage's restricted route (0 repeaters were needed in run W).

Closed in release 1.1 (run S), and holding in run W: spare cells at both
levels and in the channels with a spare map per level; a repeatable
mirroring pass (`flow/common/mirror.tcl`); partition views on the clock
and input slews, one corner a session, from an SDC without port drivers;
manufacturability 0 / 0 / 0 at both levels and 0 shapes on reserved M7
tracks.

Open:

1. The top's stages of run W are not yet compared with a second run:
   the top's RTL changed, so run V's digests do not apply.
   `runs/release_1_3_manifest.tsv` holds run W's stage digests of both
   levels (`scripts/compare_runs.py --write-manifest`), against which the
   next run of 3dc3cdb is compared with `--manifest`.
2. Run W was three make commands, and the top's synthesis (88 s) ran
   beside the partition's placement, where section 9.10 of the
   specification asks for nothing beside the run of record. The run time
   is therefore not that of one `make -k signoff` alone.
3. The SRAMs have no layout in the kit; the GDS holds them as empty cells.

Weaknesses found and not fixed:

1. The ECO stage strips and routes again every signal net but the trunk
   (42,869 nets, 2,841 s of run W's 4 h 39 min), since an incremental
   route left markers it could not clear; it is the stage that spends the
   most time on unchanged nets. Its incremental global route ends with 84
   tracks of overflow on M6 in the south margin (run V: 48), which its
   detailed route clears.
2. The partition's first trunk repass routes again two nets over the whole
   die (467 s in run W).
3. The repeater stage's full-route fallback has not run in any run of
   this flow; it is not exercised.
4. Hold at FF is thin in the partition and in flat timing: +2.7 ps in the
   partition's sign-off and +2.7 ps flat, on the same partition path.
5. With the spares in, timing-driven global placement and `repair_design`
   in one partition session crashed with signal 11; global placement is a
   stage of its own.
6. The top SDC derates only `fakeram_256x64` by 10%; flat timing adds it on
   the partitions' `fakeram_256x128` itself.
7. The top's DRC deck runs on a sample of the die's windows, as sign-off
   samples them (145 of 722 in run W).
8. A build folder does not outlive its machine; a run cut by a machine's
   shutdown starts again from an empty build.
9. `scripts/compare_runs.py` compares console logs line for line and does
   not leave out Yosys's time and memory lines (`Time spent`, `Elapsed
   time`, `Logfile hash ... time`), so a synthesis log differs between
   runs even where the netlists are equal.
10. The status guard's 40 cycles rest on the bound in the RTL's comment
    (three `pclk` periods and two `clk` cycles, 32.2 ns, not counting the
    reset). A copy with a 16-cycle guard loses no event in the bench or in
    an own probe of `dmap_apb` alone (Icarus, 60,000 cases, not kept in the
    tree); the bench catches it only by the 40-cycle rule of section 7.3,
    checked at the port since 0f073b8. No mutant of the sign-off run's 50
    lies in the new logic; the hand-made copies of `runs/release_1_3.rst`
    stand in.
11. The top's folder of links to the shared scripts
    (`build/sorong_dmap/common/links.stamp`) is made by the scripts' dates,
    not their content, and every top stage depends on it. In a new clone of
    the same commit make therefore redoes every top stage. Run W2 met this
    in a new clone of run W's working tree: the top's scan and floorplan
    stages ran again (outputs byte for byte equal to run W's) before the
    start was stopped; the files' dates were set back to before run W
    (`runs/release_1_3.rst`, "Runs").

Mutants that survive, with the reason no port test catches them (the same
two in run W's top sign-off, and one in the partition's):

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

`.ci/run` (which runs `make ci`) passed from a fresh clone of 0f073b8 with
an empty HOME in 1,083 s (2026-12-29, 03:55:50 to 04:13:53 UTC, beside the
repeat run X and the hand-off). The commits after it add records and
documents. CI runs the partition through placement and none of the top's
stages.

Build results go to `build/`, which you should make a link to a local cache
folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer rules.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: the block for the chip team, with its views.
- `doc/release_1.3.rst`: release 1.3, what changed since 1.2 and why, its verdicts, figures before and after, and open items.
- `runs/release_1_3.rst`: the run of record of release 1.3 (run W), with the bench's tests of the change, and `runs/release_1_3_manifest.tsv`, its stage digests (generated by `scripts/compare_runs.py --write-manifest`).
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
