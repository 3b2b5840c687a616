Sorong-DMAP release 1.1
=======================

Release 1.1 is commit 2e96a42; the commits after it add this document's
figures and the run records only. Run S (``runs/release_1_1.rst``) gave
every figure below: one uninterrupted ``make -k -j2 signoff`` at 8 threads
a stage, from an empty build folder in a fresh clone of 2e96a42 beside the
locked limits, on 2026-12-27 from 06:28 UTC. Every stage of both levels
gave outputs equal to run R's, the earlier run of the same flow files that
was resumed twice (``scripts/compare_runs.py``: 0 of 19 partition stages
and 0 of 21 top stages differ), so run R's records stand for run S where
this document names them. Release 1.0 stays commit 4fb0f59
(``doc/release_1.0.rst``).

The block is **not signed off**: the top level's sign-off is OPEN on the
static IR drop item, whose pending row has a ``tool:`` reason, and three of
the project's own checks are open (IR budget by the command's figure, one
clock budget, the port reference gap).

The RTL is the frozen RTL of release 1.0 (105df6c, with the egress port
select's register copies of 3e29794). The function does not change, and
both outlines are as locked.

What changed since 1.0
----------------------

1. Spare cells at both levels (specification, section 9.7). The product
   carries 32 copies of the block, so a late fix must be possible in metal
   alone. Clusters of an inverter, a buffer, NAND2, NOR2, AOI22, OAI22,
   XOR2, AO22 (the kit has no 2:1 multiplexer; AO22 with the cluster's
   inverter serves), the design's scan flop SDFHx1 and a TIELO cell sit on
   a regular grid: 18 clusters in the partition master, 42 across the top
   region and 8 small clusters of buffers and inverters along each
   channel. They are placed FIXED before the design's cells, their inputs
   tied through the cluster's tie cell, the flops clocked from an ungated
   net and stitched into the scan chains. Every stage compares the spares
   with the insertion's reference, and ``make handoff`` writes a spare map
   of each level with a check against the final database.
2. A repeatable top (specification, section 9.8). The installed OpenROAD's
   mirroring pass sorts by box size alone, so its result depended on the
   threads (20,921 against 20,922 flipped cells in two runs of 1.0), and
   the installed build lacks the upstream fix. ``flow/common/mirror.tcl``
   replaces it in every stage. ``scripts/compare_runs.py`` compares two
   build folders stage by stage.
3. Balanced clock taps (specification, section 9.5). The top region's tap
   has its own branch from the east buffer, and the stages
   ``4_3_trunk_extract`` and ``4_4_trunk_balance`` size each tap's padding
   to its own deficit on the extracted pre-routed trunk, before signal
   routing, with the repasses after them.
4. Partition views on the clock pin's slew and the inputs' slews, with the
   kit's 320 ps limit on every input pin (integration notes, item 5).
5. The port reference gap is checked against the SDC's allowance by
   ``scripts/check_port_gap.py`` in ``make flat``.
6. A 10% slew margin in the threshold flavor stage and a 30% margin in the
   ECO's slew repair; the ECO's incremental global route reports the size
   of the congestion it ends with; the grid script's M8 and M9 comment
   names the unit that ``set_layer_rc`` takes.
7. Trunk nets inside a router DRC marker are marked in the database and
   routed again by the repasses, where 1.0 stopped the flow.
8. A repeater stage (``5_7_slew_fix``) after the flavor stage splits each
   net that the flavor stage leaves over its slew target. In run R it put
   one repeater on ``net14741``; without it the top's sign-off failed on
   ``wire11504/A`` at 333.2 ps against 320 ps (``runs/release_1_1.rst``).

Verdicts
--------

1. ``signoff run signoff/dmap_part.toml`` (``make signoff`` in run S):
   SIGNOFF PASS, 28 checks. With ``--release`` in run S's clone: SIGNOFF
   PASS, 29 checks.
2. ``signoff run signoff/sorong_dmap.toml`` (``make signoff`` in run S):
   SIGNOFF OPEN, 28 checks pass; open: ``ir`` (2.5347% VDD and 3.633% VSS
   at ``u_part1``, the ``tool:`` row's fault, unchanged with signoff 1.6d).
   With ``--release`` in run S's clone (11:48 to 13:20 UTC): SIGNOFF FAIL, 29 checks pass; failed: ``ir``, since an open item fails a release.
3. The project's own checks in run S: flat timing PASS (setup and hold,
   both modes, SS and FF) and flat clock PASS; port reference gap FAIL;
   manufacturability PASS at both levels (0 / 0 / 0, 0 reserved-track
   shapes); utilization and SLVT share PASS; clock budgets FAIL (one
   branch, ``runs/partition_clock_tree.rst``); IR budget FAIL with the
   command's figure, PASS with the spread figure; scan flush and capture
   PASS at both levels; hand-off checks PASS (abstract pins 0 misses; 480
   model figures within 5.0 ps of flat timing; both spare map checks).

Figures before and after
------------------------

Release 1.0 figures are from the one-invocation run of ff1adf2 (the 1.0
flow); release 1.1 figures are from run S (equal to run R's).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run of ff1adf2)
     - 1.1 (run S)
   * - top sign-off
     - OPEN (``ir``)
     - OPEN (``ir``)
   * - top setup (SS) / hold (FF)
     - +8.7 / +6.7 ps
     - +3.2 / +1.9 ps
   * - partition setup (SS) / hold (FF)
     - +78.1 / +2.2 ps
     - +45.2 / +3.1 ps
   * - flat setup (SS) / hold (FF)
     - +20.8 / +2.2 ps
     - +14.3 / +3.1 ps
   * - flat insertion / skew of ``clk``, SS
     - 518.1 / 72.8 ps
     - 527.7 / 90.2 ps
   * - flat insertion / skew of ``clk``, FF
     - 342.4 / 54.8 ps
     - 355.8 / 68.8 ps
   * - partition taps at SS
     - 320.5 to 349.6 ps
     - 320.3 to 344.9 ps
   * - top region's root at SS (budget 250 ps)
     - 238.8 ps
     - 247.8 ps
   * - partition tree, slow view (budget 200 ps)
     - 152.3 to 190.1 ps
     - 133.6 to 205.0 ps
   * - worst signal slew at SS (limit 320 ps)
     - 317.2 ps
     - 282.6 ps
   * - IR drop at the top, command / spread check
     - 2.533 / 3.630%; 1.116 / 1.170%
     - 2.535 / 3.633%; 1.116 / 1.166%
   * - block cells as placed / spares
     - 139,733 / none
     - 142,285 / 1,236
   * - top cells / power (TT, workload)
     - 41,773 / 223.23 mW
     - 43,673 / 224.10 mW
   * - manufacturability, both levels
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - top stages equal in two runs
     - no (mirroring differed by one cell)
     - yes, all 21 stages from synthesis to the final stage

The top's setup and hold margins are smaller than in 1.0. Partition setup
fell with the spares; the paths were not traced.

Views
-----

``make handoff`` ran in run S's clone on its final databases
(2026-12-27 11:48 to 12:09 UTC, exit 0). It writes the GDS of the block with the partition merged,
the LEF abstract, Liberty models for ``func`` and ``shift`` at SS and FF,
Verilog netlists and SPEF of both levels, the SDC, the partition's own
views, the manufacturability scripts with their reports, and the spare
map of each level with its check (``spares/``, ``checks/spares_*.rpt``).
The partition views are written one corner to a session, on the clock
pin's slew and the inputs' slews (integration notes, item 5).

Open items
----------

1. ``sorong_dmap:ir:drop/*`` (``tool:``): 2.5347% (VDD) and 3.633% (VSS)
   against the top's 1.5% share. The command ties each partition's whole
   current to the centres of its supply pin shapes; in the layout it enters
   at every V5 crossing along the straps. ``scripts/ir_spread.py`` stands
   in: 1.116% and 1.166%.
2. ``ir-budget`` (``tool:``): 2.894% and 4.063% per rail against 2.5% with
   the command's figure; 1.475% and 1.596% with the spread figure.
3. ``clock-budget``: the partition tree in the slow view reaches 205.0 ps
   against its 200 ps branch budget. Cause (``runs/partition_clock_tree.rst``):
   the tree builder fills every leaf with exactly 20 registers, and the
   3,781 registers leave one over (``u_cand/row[85]``), which hangs on a
   branch net without a leaf buffer and arrives 18.1 ps before every other
   register; one leaf (``clknet_leaf_14_clk``) spans 67.6 um and sets the
   late end. A cluster size of 22 gave 151.4 to 190.2 ps in a routed trial
   of the partition; it is not in this release, whose flow files are those
   of the run of record.
4. ``port-gap``: the top's own clock pins arrive 10.134 ps before the mean
   of every clock pin at SS, so its input setup checks at the partition
   views read 10.134 ps optimistic against the SDC's 1.0 ps allowance.
   Flat timing, which has no such gap, passes with +14.3 ps.
5. The taps' balance does not hold after routing: 24.6 ps of spread at SS
   on the final database against 1.3 ps on the trunk alone.
6. The SRAMs have no layout in the kit; the GDS holds them as empty cells.
