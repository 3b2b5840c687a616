Partition clock tree: why the slow view reaches 205 ps
======================================================

Question
--------

``make measure`` of run R reads the partition's tree in its slow view at
133.6 to 205.0 ps, against its 200 ps branch budget (specification,
section 9.5); release 1.0 read 152.3 to 190.1 ps. Which registers set the
two ends, and why?

Runs
----

1. ``scripts/clock_leaf_report.tcl`` on run R's partition final database
   (``build/dmap_part/final/6_final.odb``), slow corner, with the final
   stage's SPEF, in run R's clone.
2. The same script on the tree stage's database of five trials of the
   tree stage alone (``flow/common/cts.tcl``), each from run R's repair
   database (``3_2_repair.odb``), 2 threads, with the level's
   ``route_settings.tcl`` changed as the table below says; placement
   estimates, as the tree stage uses.
3. A routed trial: run R's partition folders up to the repair stage
   copied into a clone of 2e96a42 whose ``route_settings.tcl`` sets a
   cluster size of 22; ``make part-final`` and the slow view at 8 threads
   a stage, at the lowest priority beside the run of record.

Figures
-------

Run R, final database, slow corner, extracted (run 1). Arrivals are at the
register clock pins from the ``clk`` port, with the SDC's source latency::

    leaf nets: 189
    leaf sizes (sinks:nets): 20 189
    leaves spanning over 30.0 um (half-perimeter): 6
      clknet_leaf_14_clk        20 sinks  span   67.6 um  box (7.8 91.0) to (20.3 146.1)
      clknet_leaf_0_clk         20 sinks  span   50.8 um  box (8.0 51.0) to (19.7 90.2)
      clknet_leaf_13_clk        20 sinks  span   47.8 um  box (12.1 91.0) to (20.0 130.9)
      clknet_leaf_36_clk        20 sinks  span   47.1 um  box (26.4 90.7) to (32.2 132.0)
      clknet_leaf_63_clk        20 sinks  span   44.0 um  box (38.3 136.1) to (44.5 173.9)
      clknet_leaf_103_clk       20 sinks  span   30.9 um  box (28.8 71.8) to (36.2 95.3)
    registers on branch nets: 1
      g_lane\[1\].u_lane/u_cand/row\[85\]$_SDFF_PP1_ on clknet_4_12_0_clk (with 14 clock buffers)
    register and SRAM clock arrivals: 3783 pins, 184.5 to 252.7 ps (spread 68.2 ps)
    earliest:
         184.5  g_lane[1].u_lane/u_cand/row[85]$_SDFF_PP1_/CLK
         202.6  pri_data_q[40]$_DFF_P_/CLK
    latest:
         252.7  g_lane[1].u_lane/u_cand/row[84]$_SDFF_PP1_/CLK

Cause
-----

1. The early end is one register. The tree builder clusters the 3,781
   register sinks in groups of exactly the cluster size (20): 189 full
   clusters and one sink left over (3,781 = 189 x 20 + 1). The leftover,
   ``u_cand/row[85]``, hangs directly on the level-4 branch net
   ``clknet_4_12_0_clk`` with no leaf buffer, one buffer fewer than every
   other register: 184.5 ps, 18.1 ps before the next register. Release
   1.0 had 3,763 flops (188 x 20 + 3); the 18 spare flops of 1.1 changed
   the remainder.
2. The late end is one leaf. ``clknet_leaf_14_clk`` serves two groups 50 um
   apart: eleven ``u_list/read_row`` registers at y = 138 to 146 um and
   nine ``u_cand/row`` registers at y = 90 to 93 um, with its buffer at
   (19.3, 120.2) um between them. Its far group reads 252.7 ps, 61.6 ps
   after the buffer's input (191.1 ps), where a compact leaf
   (``clknet_leaf_0_clk``) takes 49.8 ps and ``clknet_leaf_125_clk`` 39.3
   ps. Five other leaves span 30.9 to 50.8 um against the 30 um diameter
   that the stage asks for: the clustering fills every cluster to its size and lets the
   diameter go where the registers stand in thin columns.
3. The same register ends the block's flat tree: flat timing of run R
   reads its maximum insertion at SS, 527.7 ps, at
   ``u_part3/g_lane[1].u_lane/u_cand/row[84]$_SDFF_PP1_/CLK``
   (``build/flat/clock_tree.rpt``), against a mean of 477.4 ps.
4. The scan chain joins the two ends: ``row[85]/QN`` drives
   ``row[84]/SI``, a 68.2 ps clock skew against a hold check. The tree
   stage's hold repair (911 buffers, worst +10.0 ps at its end) named
   ``row[84]/SI`` at -21.8 ps as its worst endpoint from its 10th to its
   180th iteration; four BUFx2 hold buffers stand between the two
   registers in the final database.

Trials of the tree stage (runs 2 and 3)
---------------------------------------

Tree stage alone, placement estimates, slow corner (run 2). Arrivals are
at the register and SRAM clock pins; the latest pins in the first two rows
are the SRAMs' clock pins, which hang on buffers of their own.

.. list-table::
   :header-rows: 1

   * - cluster size / diameter
     - leaf nets (sinks each)
     - leaves over the diameter
     - registers on branch nets
     - arrivals, ps
   * - 20 / 30 um (run R's setting)
     - 189 (20)
     - 6
     - 1
     - 121.9 to 169.5 (47.6)
   * - 22 / 30 um
     - 172 (171 of 22, 1 of 19)
     - 6
     - 0
     - 153.5 to 167.0 (13.5)
   * - 24 / 30 um
     - 158 (157 of 24, 1 of 13)
     - 5
     - 0
     - 152.7 to 165.5 (12.8)
   * - 20 / 20 um
     - 190 (187 of 20; 17, 13, 11)
     - 23
     - 0
     - 153.5 to 168.8 (15.3)
   * - 22 / 20 um
     - 173 (170 of 22; 17, 15, 9)
     - 26
     - 0
     - 154.4 to 167.4 (13.0)

Routed trial with a cluster size of 22 and a diameter of 30 um (run 3),
against run R:

.. list-table::
   :header-rows: 1

   * - figure
     - run R (20 / 30 um)
     - trial (22 / 30 um)
   * - slow view clock tree paths (budget 200 ps)
     - 133.6 to 205.0 ps
     - 151.4 to 190.2 ps
   * - register and SRAM clock arrivals at SS, extracted
     - 184.5 to 252.7 ps (68.2)
     - 204.8 to 237.1 ps (32.3)
   * - registers on branch nets
     - 1
     - 0
   * - leaves over 30 um
     - 6 (largest 67.6 um)
     - 6 (largest 69.0 um)
   * - flow's final report: setup SS / hold FF
     - +45.2 / +3.1 ps
     - +40.8 / +4.2 ps
   * - router DRC markers
     - 0
     - 0

What it means
-------------

1. The leftover register on a branch net sets the early end and most of
   the spread. With a cluster size of 22 the remainder is a cluster of 19
   (3,781 = 171 x 22 + 19), which gets a leaf buffer like the others: in
   the routed trial the slow view reads 151.4 to 190.2 ps, inside the
   200 ps budget and close to release 1.0's 152.3 to 190.1 ps. The
   remainder follows the register count, so a later change of the spares
   or the RTL can leave a single register over again; the tree stage
   should count registers on branch nets and stop on one. That check is
   not built.
2. Wide leaves remain at every setting tried: the clustering fills every
   cluster to its size first. A split of wide leaves after the tree, or
   a diameter that the builder holds, is not built.
3. Release 1.1 keeps a cluster size of 20, since its flow files are those
   of the run of record; ``clock-budget`` stays open with the cause above.
   The change goes into the next release with a full run, since the
   partition's views, and so every top stage, change with it.
