Sorong-DMAP release 1.0
=======================

Release 1.0 is commit 4fb0f59. Its files built both levels from RTL
to GDS in the run of record (``runs/top_signoff_rebuild.rst``): ``make -k
signoff`` at 8 threads a stage, from an empty build folder, carried in one
clone through the commits named there, each stage redone when the content
of its inputs changed. Commits after it change documents, records and the
pending list only.

The block is **not signed off**: the top level's sign-off is OPEN on the static IR drop
item, whose pending row has a ``tool:`` reason, and two of the project's own
checks are open.

What the release contains
-------------------------

1. RTL: ``rtl/`` (SystemVerilog), frozen at 105df6c except the egress port
   select's 13 register copies (3e29794).
2. The bit-exact model and its tests (``model/``, ``tests/``), the benches
   of both levels (``tb/``) and the four-state reset simulation.
3. Constraints of both levels and both modes (``constraints/``).
4. The flow of both levels, synthesis to GDS (``flow/``), the sign-off
   configurations and limits (``signoff/``), the project's own checks
   (``scripts/``).
5. The hand-off views, built by ``make handoff`` from the final databases
   (listed in "Sorong-DMAP integration notes", section "Views and how make
   builds them"): GDS of the block with the partition merged, LEF abstract,
   Liberty models for ``func`` and ``shift`` at SS and FF with early models
   for hold, Verilog netlists and SPEF of both levels, SDC, the partition's
   own views, and the manufacturability scripts with their reports.

Verdicts
--------

1. ``signoff run signoff/dmap_part.toml`` (``make signoff``): SIGNOFF PASS,
   27 checks. With ``--release``: SIGNOFF PASS, 28 checks.
2. ``signoff run signoff/sorong_dmap.toml`` (``make signoff``): SIGNOFF
   OPEN, 27 checks pass; open: ``ir``. With ``--release``:
   SIGNOFF FAIL, 28 checks pass; failed: ``ir``, since
   an open item fails a release.
3. The project's own checks (``make measure``, ``make flat``, ``make
   scan-sim``, ``make handoff``): flat timing PASS; scan flush and capture
   PASS (26,205 flops flushed on 20 chains; 11,153 of 11,153 top flops and every partition flop capture over 4 patterns); hand-off checks PASS (the abstract's pins against the netlist and the DEF: 0 misses; 480
   model figures within 5.0 ps of flat timing); manufacturability FAIL at both
   levels (trunk rule); clock budgets FAIL (one branch); IR budget PASS with
   the spread figure, FAIL with the command's figure.

Figures of the release
----------------------

Each figure is from the run of record.

1. Top: setup +8.3 ps (SS), hold +7.0 ps (FF), 0 slew pins over 320 ps,
   223.29 mW at TT (workload), 41,764 cells, DRC and LVS clean.
2. Partition: setup +77.9 ps, hold +3.6 ps, static IR drop 0.516%, 36.34 mW.
3. Flat timing of both levels: setup +13.2 ps (SS), hold +3.6 ps (FF), both
   modes; ``clk`` insertion 456.9 to 508.8 ps, skew 51.9 ps (SS).
4. Throughput 4,000 symbols per 1,000 cycles; feedback visit 10 cycles.

Open items
----------

1. ``sorong_dmap:ir:drop/*`` (``tool:``): 2.5331% (VDD) and 3.6307% (VSS)
   against the top's 1.5% share. The command ties each partition's whole
   current to the centres of its supply pin shapes; in the layout it enters
   at every V5 crossing along the straps. ``scripts/ir_spread.py`` reads
   1.116% and 1.171%.
2. ``ir-budget`` (``tool:``): 2.930% and 4.146% against 2.5% with the
   command's figure; 1.512% and 1.687% with the spread figure.
3. ``manufacturing-dmap_part``: 2 trunk wires and 2 vias below M4 on
   ``clknet_1_1_0_clk``, routed through a neighbouring pin window by the
   trunk stage.
4. ``manufacturing-sorong_dmap``: 15 trunk wires and 6 vias below M6 on the
   trunk nets between adjacent padding buffers and at a tap; the detailed
   router moves pre-routed wires marked fixed.
5. ``clock-budget``: the top region's tree root at 241.0 ps against its
   240 ps branch budget (208.5 ps at the tree stage on placement
   parasitics).
6. The SRAMs have no layout in the kit; the GDS holds them as empty cells.
