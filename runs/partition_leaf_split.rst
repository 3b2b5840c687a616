Partition clock tree: wide leaves split
=======================================

Question
--------

Run S's partition tree reads one register on a branch net and six leaves
whose registers span 30.9 to 67.6 um against the 30 um diameter (run
record "Partition clock tree: why the slow view reaches 205 ps"). Does a
cluster size of 22, a stop on a register on a branch net and a split of
wide leaves in the tree stage leave no register on a branch net and no
leaf over the diameter, and what does the split cost?

Change
------

1. The partition's cluster size is 22 (``flow/dmap_part/route_settings.tcl``);
   the diameter stays 30 um.
2. The tree stage (``flow/common/cts.tcl``) splits every leaf whose
   registers span more than the diameter, right after the tree is built
   and before the SRAM clock buffers and the timing repair. The span is
   the half-perimeter of the box of the registers' locations, as
   ``scripts/clock_leaf_report.tcl`` measures it. Two-means clustering of
   the registers' locations, seeded at the two ends of the box's longer
   side, divides the leaf in two. A twin of the leaf buffer, fed from the
   leaf buffer's input net, takes the smaller group on a net of its own
   (``clkbuf_split_<n>_clk``, ``clknet_split_<n>_clk``), and each buffer is
   placed at the centre of its group's box. Each part is split again
   until none spans more than the diameter. Registers, spare flops among
   them, do not move, and no FIXED cell moves. The stage's detailed
   placement legalizes the buffers. Each split leaf, with its span before
   and its parts' spans after, goes to the stage log and to
   ``leaf_split.rpt`` in the stage folder.
3. The stage stops (FLW-0705) on a leaf still wider than the diameter
   after the split.
4. Once the SRAM clock pins are on their buffers, the stage stops
   (FLW-0707) on a register or SRAM clock pin that is on no net, on a net
   without a driving cell, or on a net that also drives a clock buffer of
   the next level (a branch net).
5. ``scripts/clock_leaf_report.tcl`` lists SRAM clock pins on branch nets
   with the registers; its line reads "register and SRAM clock pins on
   branch nets".

The rules are in the Sorong-DMAP specification, section 9.5.

Runs
----

Every trial runs the tree stage alone from run S's repair database
(``build/dmap_part/repair/3_2_repair.odb`` of run S, copied), with the
stage variables of the Makefile's ``openroad_stage`` and 4 threads, then
``scripts/clock_leaf_report.tcl`` on the stage's database at the slow
corner with placement estimates, as the tree stage uses.

1. Stop on a branch net: this change's tree stage with a run-time copy of
   the level's settings whose cluster size is 20.
2. Stop on a wide leaf: this change's tree stage, cluster size 22, with
   the split call taken out of a run-time copy of the stage script.
3. Cluster size 22 without the split: release 1.1's tree stage (commit
   2e96a42, flow files unchanged since) with cluster size 22.
4. This change: cluster size 22 with the split.
5. Run 4 again, to check the repeat.

Run S's own tree stage (cluster size 20, 8 threads,
``build/dmap_part/cts/`` of run S) and the leaf report on its database
stand beside them.

The checks fail once
--------------------

Run 1 (exit 1, 35 s) split six leaves and then stopped on the register
left over by a cluster size of 20 (3,781 = 189 x 20 + 1)::

    cts: 6 leaves split with 6 new leaf buffers, 195 leaf nets
    [WARNING FLW-0706] g_lane[1].u_lane/u_cand/row[85]$_SDFF_PP1_/CLK on branch net clknet_4_12_0_clk
    [ERROR FLW-0707] 1 register or SRAM clock pins not on a leaf net

Run 2 (exit 1, 41 s) stopped on the six leaves that the split would have
taken::

    [WARNING FLW-0704] Leaf clknet_leaf_0_clk spans 45.1 um
    [WARNING FLW-0704] Leaf clknet_leaf_12_clk spans 62.3 um
    [WARNING FLW-0704] Leaf clknet_leaf_32_clk spans 45.9 um
    [WARNING FLW-0704] Leaf clknet_leaf_57_clk spans 44.2 um
    [WARNING FLW-0704] Leaf clknet_leaf_93_clk spans 30.3 um
    [WARNING FLW-0704] Leaf clknet_leaf_171_clk spans 69.0 um
    [ERROR FLW-0705] 6 leaves span more than 30 um after the split

The report script, changed, still finds run S's register on a branch net:
on run S's tree database it reads 189 leaves, 6 over 30 um, 1 pin on a
branch net (``row[85]`` on ``clknet_4_12_0_clk``) and 121.9 to 169.5 ps,
as the table of the record "Partition clock tree: why the slow view
reaches 205 ps" gives for a cluster size of 20.

Leaves split (run 4)
--------------------

From the stage's ``leaf_split.rpt``. Each leaf split once.

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks, span before
     - after: kept on the leaf buffer
     - after: on the twin
   * - ``clknet_leaf_0_clk``
     - 22, 45.1 um
     - 13, 7.8 um
     - ``clknet_split_0_clk``: 9, 6.1 um
   * - ``clknet_leaf_12_clk``
     - 22, 62.3 um
     - 18, 12.9 um
     - ``clknet_split_1_clk``: 4, 3.1 um
   * - ``clknet_leaf_32_clk``
     - 22, 45.9 um
     - 14, 25.7 um
     - ``clknet_split_2_clk``: 8, 5.1 um
   * - ``clknet_leaf_57_clk``
     - 22, 44.2 um
     - 12, 23.3 um
     - ``clknet_split_3_clk``: 10, 24.9 um
   * - ``clknet_leaf_93_clk``
     - 22, 30.3 um
     - 15, 16.7 um
     - ``clknet_split_4_clk``: 7, 11.7 um
   * - ``clknet_leaf_171_clk``
     - 19, 69.0 um
     - 11, 8.0 um
     - ``clknet_split_5_clk``: 8, 9.3 um

The stage's detailed placement after the split moved cells at most
2.1 um, and its final placement check found no fault.

Figures
-------

Leaf report at the slow corner, placement estimates. Arrivals are at the
register and SRAM clock pins from the ``clk`` port; the latest two pins of
runs 3 and 4 and of run S are the SRAMs' clock pins, so the registers'
range stands in its own row. Hold repair figures are from each stage's
log, slacks from its ``slack.rpt`` after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run S (20, no split, 8 threads)
     - run 3 (22, no split)
     - run 4 (22, split)
   * - leaf nets (sinks each)
     - 189 (20)
     - 172 (171 of 22, 1 of 19)
     - 178 (166 of 22; 12 of 4 to 18)
   * - leaves over 30 um
     - 6 (largest 67.6 um)
     - 6 (largest 69.0 um)
     - 0
   * - register and SRAM clock pins on branch nets
     - 1
     - 0
     - 0
   * - register and SRAM clock arrivals
     - 121.9 to 169.5 ps (47.6)
     - 153.5 to 167.0 ps (13.5)
     - 150.1 to 168.4 ps (18.3)
   * - register clock arrivals
     - 121.9 to 158.1 ps
     - 153.5 to 156.7 ps
     - 150.1 to 157.4 ps
   * - hold endpoints before repair
     - 1,612
     - 1,564
     - 1,595
   * - hold buffers inserted
     - 911
     - 888
     - 944
   * - worst hold slack at the repair's end (with the 10 ps margin)
     - +10.003 ps
     - +10.004 ps
     - +10.004 ps
   * - worst setup slack, slow
     - +77.7 ps
     - +62.7 ps
     - +62.7 ps
   * - worst hold slack, fast
     - +9.3 ps
     - +7.9 ps
     - +7.9 ps
   * - stage time
     - 102 s
     - 93 s
     - 98 s

Run 3 repeats the row "22 / 30 um" of the record "Partition clock tree:
why the slow view reaches 205 ps" figure for figure, at 4 threads where
that trial ran at 2. Run 5 wrote a database identical to run 4's (same
MD5) and the same reports; a third run, with the stage script as it
stands here (comments changed since run 4), wrote the same database
again.

What it means
-------------

1. The cluster size of 22 leaves no register on a branch net, and the
   split leaves no leaf over 30 um, where every setting tried in release
   1.1 left 5 to 26.
2. Before routing the split does not show its gain. Placement estimates
   give every register of a leaf one arrival (earliest equal to latest on
   each of the 178 leaves and both SRAM nets of run 4, read from the
   database by a query outside the repository), so the wire of a wide leaf, which set run R's
   routed late end (252.7 ps on ``clknet_leaf_14_clk``), is not seen. What
   is seen is the cost: the split leaves, with 4 to 18 registers on the
   same buffer type, arrive 150.1 to 155.6 ps against up to 157.4 ps for
   the full leaves, so the registers' range widens from 3.2 ps (run 3) to
   7.3 ps, and hold repair inserts 56 buffers more (944 against 888).
   The setup slack does not change with the split; its fall from +77.7 to
   +62.7 ps comes with the cluster size of 22 (run 3 reads the same).
3. The split leaves are fast because they are light. A twin sized to its
   load (BUFx4 for the small groups) would bring them closer to the
   others; it is not built.
4. The partition tree budget (200 ps in the slow view, Sorong-DMAP
   specification, section 9.5) is judged on extracted parasitics after
   routing, which the routed trial below gives.

Routed trial
------------

The routed trial is the partition of run T (``runs/release_1_2_trial.rst``,
run 2: every stage from scan on redone with release 1.2's partition files,
to the final database and both views). Arrivals and leaf figures are from
``scripts/clock_leaf_report.tcl`` on its final database with its SPEF at
the slow corner; the slow view's tree paths from ``make measure`` in run T
(run 6); the final report from the partition's final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run R (20 / 30 um; run S's stages equal)
     - routed trial of release 1.1's record (22 / 30 um, no split)
     - routed trial (22 / 30 um, split)
   * - slow view clock tree paths (budget 200 ps)
     - 133.6 to 205.0 ps
     - 151.4 to 190.2 ps
     - 148.7 to 186.6 ps
   * - register and SRAM clock arrivals at SS, extracted
     - 184.5 to 252.7 ps (68.2)
     - 204.8 to 237.1 ps (32.3)
     - 202.1 to 233.3 ps (31.3; latest an SRAM clock pin)
   * - register clock arrival spread at SS, extracted
     - 68.2 ps (both ends are registers)
     - not recorded
     - 30.9 ps (202.1 to 233.0 ps; release 1.0: 28.8 ps)
   * - registers on branch nets
     - 1
     - 0
     - 0
   * - leaves over 30 um
     - 6 (largest 67.6 um)
     - 6 (largest 69.0 um)
     - 0 (6 split; 178 leaf nets)
   * - tree stage hold buffers
     - 911
     - not recorded
     - 944
   * - flow's final report: setup SS / hold FF
     - +45.2 / +3.1 ps
     - +40.8 / +4.2 ps
     - +49.3 / +2.7 ps
   * - router DRC markers
     - 0
     - 0
     - 0
