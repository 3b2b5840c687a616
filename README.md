# Sorong-DMAP

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP. It
demaps set-partitioned PM-16QAM (128 points, 7 bits per 4D symbol) at four
symbols per clock cycle, with one a-priori feedback pass from the LDPC
decoder. The block has two levels: the top level `sorong_dmap` (input scaler,
prior buffer of eight SRAMs, scheduler, egress FIFO, APB registers) and four
instances of the hardened partition `dmap_part`, each with two lanes and two
list SRAMs. It is built on ASAP7 for 1.0 GHz at the slow corner.

![Routed top of release 1.0: four partitions (west), eight prior-bank SRAMs and the top region (east)](runs/sorong_dmap_layout.png)

## Status

Release 1.0 is commit 4fb0f59 (`doc/release_1.0.rst`). The design is
**not signed off**: the top level's sign-off is OPEN on one item, the
static IR drop, whose pending row has a `tool:` reason.

1. `dmap_part`: **SIGNOFF PASS** (27 checks; with `--release`, 28).
2. `sorong_dmap`: **SIGNOFF OPEN**, 27 checks pass; open: `ir`. The sign-off
   command ties each partition's whole current to the centres of its supply
   pin shapes and reads 2.5331% (VDD) and 3.6307% (VSS) against the top's
   1.5% share. `scripts/ir_spread.py` stands in and reads 1.116% and
   1.171%. With `--release` the verdict is SIGNOFF FAIL (28 checks pass; failed: `ir`), since an open item fails a release.
3. The project's own checks: flat timing passes in both modes at SS and FF;
   two own items stay open (`signoff/pending`): clock trunk wires below
   the trunk layers (partition 2 and 2, top 15 and 6) and the top region
   root's clock budget (241.0 ps against 240 ps).

## Clean run of b463ddb (in progress)

The figures below are still those of release 1.0. A run of `make -k -j2
signoff` from an empty `build/` in a clone (first invocation at 8c65527,
resumed after three flow fixes, last at b463ddb) has so far given:
`dmap_part` SIGNOFF PASS (27 checks), setup +78.1 ps (SS), hold +2.2 ps
(FF); manufacturability 0 / 0 / 0 on the partition's final database and on
the top's routed database (`scripts/check_manufacturing.py`). The top's ECO,
sign-off and the own checks were still running at this commit.

## The run behind the figures

`make -k -j2 signoff` at 8 threads a stage, from an empty `build/` in a
clone of 7b9b25a, carried through the commits named in
`runs/rebuild_a8600fa.rst` and `runs/top_signoff_rebuild.rst`. The clone
was moved to each commit before the stage it changes ran; a stage is redone
when the content of its inputs changes, so each stage ran on the inputs a
clean run of the last flow commit (eb02629) gives it; no second clean run
was made to compare. The partition's stages and the top's up to its repair
stage ran once, on 7b9b25a's files; the top was redone from its tree stage
on, ending with eb02629's files. `make handoff` ran in a
second clone of 4fb0f59 on this build's final databases. `make -k signoff`
exits 2: `make measure` fails on the open own items listed below.

| target | limit | measured | run |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 4,000 | 4,000 | top sign-off, bench `workload` |
| feedback visit, partition port to port | at most 11 cycles | 10 | partition sign-off |
| coverage, lines and branches | 90% each | 100% / 100% at both levels | both sign-offs |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 100%; top 29 of 30 / 19 of 20 | both sign-offs |
| top verdict | SIGNOFF PASS | SIGNOFF OPEN, `ir` (tool) | top sign-off |
| partition verdict | SIGNOFF PASS | SIGNOFF PASS | partition sign-off |
| top setup / hold | at least 0 | +8.3 ps (SS) / +7.0 ps (FF) | top sign-off |
| partition setup / hold | at least 0 | +77.9 ps (SS) / +3.6 ps (FF) | partition sign-off |
| flat setup / hold, both modes | at least 0 | +13.2 ps (SS) / +3.6 ps (FF) | `make flat` |
| flat insertion / skew of `clk` | 595 ps / 100 ps | 508.8 ps / 51.9 ps (SS); mean 328.2 ps at FF | `make flat` |
| clock budgets by branch | 360 / 320 / 240 / 200 ps | taps 321.2 to 338.7; tree 243.5 to 293.9; root **241.0**; partition tree 152.8 to 191.4 | `make measure` |
| slew at SS / clock slew at TT | 320 ps / 60 ps | 0 pins over / 43.7 ps | top sign-off |
| static IR drop, partition | at most 1.0% | 0.516% (VSS) | partition sign-off |
| static IR drop, top | share 1.5% | 2.533% / 3.631% by the command (tool); 1.116% / 1.171% by `ir_spread.py` | top sign-off; `make measure` |
| IR budget, block | 2.5% | 1.512% / 1.687% with the spread figure | `make measure` |
| power | | 223.29 mW (TT, workload) | top sign-off |
| cells, top synthesis / final | | 36,267 / 41,764 | top sign-off; `make measure` |
| top hold buffers | under about 4,000 | 2,492 (1,980 tree, 269 global route, 243 ECO) | stage logs |
| trunk wires and vias below the trunk layers | 0 | partition 2 / 2; top 15 / 6 | `make measure` |
| padding / reserved M7 track shapes | 0 / 0 | 0 / 0 at both levels | `make measure` |
| router DRC after the ECO | 0 | 0 | ECO stage |
| hand-off checks: pins / model arcs | pass | PASS, 0 misses / PASS, 480 figures within 5.0 ps of flat timing | `make handoff` |

## What is closed and what is open

Closed:

1. The top's sign-off: every check but `ir` passes, including `equiv`,
   `gatesim`, `electrical`, `grid`, `drc` and `lvs`.
2. The ECO finishes in one scripted round: it routes every signal net but
   the trunk again on its guides (0 router DRC markers); DRT-1231 no longer
   arises, though its cause in the router was not found.
3. Three faults that only the top's sign-off showed are fixed at their
   cause: the chain restitch moved a functional load (`equiv`); trunk
   padding cells kept supply pins on no net (`grid`); the ECO's resizer
   judged changed nets without wires (`electrical`). A slew stage swaps the
   last over-limit drivers to a faster flavor.
4. Output setup, hold volume (2,492 buffers), clock plan, trunk naming,
   port reference, partition views and the new tests, as in
   `runs/top_tree_hold.rst` and `runs/rebuild_a8600fa.rst`.
5. Flat timing passes in both modes at SS and FF.
6. Hand-off views and their checks; release 1.0 and its notes.

Open:

1. The top's `ir` item (`tool:`), and with it the IR budget by the
   command's figure.
2. Trunk rule: 2 wires and 2 vias on one partition trunk net; 15 wires and
   6 vias on the top's trunk nets between adjacent padding buffers. The
   detailed router moves pre-routed wires marked fixed.
3. The top region root's clock budget: 241.0 ps against 240 ps (208.5 ps at
   the tree stage, on placement parasitics).

Weaknesses found and not fixed:

1. The partition's trunk stage takes one pass; a second pass in a fresh
   process cleared the remaining net in a trial, and the flow does not run
   one.
2. The port reference gap (top's mean against the block's) is reported by
   flat timing but compared with the SDC's allowance by hand.
3. The top SDC derates only `fakeram_256x64` by 10%; flat timing adds it on
   the partitions' `fakeram_256x128` itself.
4. The top's DRC deck runs on a sample of the die's windows, as sign-off
   samples them.
5. The comment on the M8 and M9 resistances in the top's grid script calls
   the values ohms per square; `set_layer_rc` takes them per unit length.
6. The ECO's incremental global route ends with local congestion
   (GRT-0115); the detailed route clears it, and its size is not reported.
7. Flat timing reports the clock insertion's range and skew at SS only; at
   FF it gives the mean.
8. Partition views: output setup stays 15 to 17 ps optimistic at SS.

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
| `make ci` | the test command: model tests, the own checks' tests on bad inputs (measurements, clock budget, flat timing, hand-off views, flow settings), the four-state simulation, bench, coverage and mutants of both levels, the partition flow through placement with its floorplan check, early constraint checks of both levels |
| `make -k signoff` | rebuilds both levels to GDS, runs `signoff` on the partition and then the top, then `measure`, `flat` and `scan-sim`; takes hours |
| `make handoff` | the hand-off views in `build/handoff/`, after `make signoff` |
| `make part-place` | partition: synthesis, scan, floorplan, grid, placement, repair |
| `make part-final part-views` | partition: clock tree, trunk, routing, GDS, netlist, SPEF, LEF and Liberty views |
| `make top-place` | top level through placement, using the partition's views |
| `make top-final` | top level: trunk and tree, trunk pre-route, routing, extraction and ECO, slew stage by threshold flavor, fill, netlist, SPEF, GDS |
| `make measure` | manufacturability, utilization, SLVT share, clock budgets, the top's IR drop with spread partition current, and the IR budget (`build/measure/`) |
| `make flat` | flat timing and flat clock insertion and skew from both sign-off runs (`build/flat/`) |
| `make scan-sim` | scan flush and capture on both final netlists (`build/scan_sim/`) |
| `python3 tests/gen_vectors.py` | regenerates the test vectors |

`.ci/run` (which runs `make ci`) passed from a clean clone with an empty HOME
in 1,166 s at commit e45cda8, at low priority beside the rebuild. Later
commits change the top's slew stage and final stage, the hand-off model
loads, documents and records; CI runs none of the top's stages.

Build results go to `build/`, which you should make a link to a local cache
folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer rules.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: the block for the chip team, with its views.
- `doc/release_1.0.rst`: release 1.0, its contents, verdicts and open items.
- `runs/`: the table of runs and a record of each run that decided something.
