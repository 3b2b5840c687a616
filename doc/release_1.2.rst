Sorong-DMAP release 1.2
=======================

Release 1.2 is commit c7cbe82; the commits after it add this document's
figures, the run records, a manifest mode and a folder filter in
``scripts/compare_runs.py`` and the report ``scripts/port_slew_report.tcl``,
none of them an input of a stage. Run V
(``runs/release_1_2.rst``) gave every figure below: one uninterrupted
``make -k -j2 signoff`` at 8 threads a stage, from an empty build folder in
a fresh clone of c7cbe82 beside the locked limits, on 2026-12-28 from
00:55 UTC to 05:37 UTC (4 h 41 min 54 s), exit 0, with nothing else
running beside it. Release 1.1 stays commit 2e96a42
(``doc/release_1.1.rst``) and release 1.0 commit 4fb0f59
(``doc/release_1.0.rst``).

The block is **signed off**: both levels give SIGNOFF PASS with
``--release`` in the run's own ``make signoff``, and every own check of
``make measure``, ``make flat`` and ``make scan-sim`` passes in the same
run. The open-items file is empty.

The RTL is the frozen RTL of release 1.0 (105df6c, with the egress port
select's register copies of 3e29794). The function does not change, and
both outlines are as locked.

What changed since 1.1
----------------------

1. Partition supply pins where the top's current enters (specification,
   section 9.5). In 1.1 each rail's pins were ten full-height M5 straps, and
   the sign-off command tied each partition's whole current to the centres
   of those shapes, ten points a rail, where in the layout it enters at
   every V5 via under the top's M6 straps. The partition now writes each
   strap as one M5 piece per crossing span of the top's M6 straps, 340
   pieces a rail, in its database, DEF, LEF and GDS alike; the metal does
   not change. The top's M6 pitch and offset over the partitions are fixed
   in the specification so that every piece carries a via stack in every
   instance. The top's grid stage and ``scripts/check_supply_vias.py``
   (``make measure``) hold every piece of every instance to a V5 via; the
   check fails on a copy with one via removed and on one with a partition
   moved (``make supply-vias-test``). Trial: ``runs/partition_supply_pins.rst``.
2. The partition's clock tree (specification, section 9.5; DR-31). The
   tree builder fills a leaf to its cluster size before it looks at the
   diameter, so 1.1 left one register on a branch net and six leaves wider
   than 30 um (up to 67.6 um). The cluster size is 22, and the tree stage
   splits every leaf wider than the 30 um diameter into leaves of their own
   buffer. The stage stops on a register on a branch net and on a leaf
   still wide; each stop was seen to fail once in a trial (cluster size 20;
   the split taken out). Trial: ``runs/partition_leaf_split.rst``. The
   partition's placement repair keeps 20% of slew in hand, since a routed
   load ended 0.13 ps over the 320 ps limit without it
   (``runs/release_1_2_trial.rst``).
3. Tap balance that survives signal routing (specification, section 9.5;
   DR-34). In 1.1 the taps balanced to 1.3 ps on the trunk's extraction
   and spread 24.6 ps on the final database: signal wires routed on the
   tracks beside the trunk later added 28 to 35 fF of coupling to each tap
   path. The trunk stage now draws routing blockages on the tracks beside
   every trunk wire on M6 and M7 before the trunk's extraction; the
   balance and the repasses redraw them, and the root branch has no shield.
   A second extraction and balance follow the first two repasses, and the
   padding buffers keep one site clear of every M5 supply strap. Trial:
   ``runs/trunk_neighbours.rst``.
4. Port reference gap (specification, section 8.5; DR-32). The SDC's
   allowances are the largest gap of each sign measured on any layout of
   the flow plus 2 ps: 13 ps on input setup and 15 ps on input hold, set
   before the run they judge. Trial: ``runs/port_gap_and_spares.rst``.
5. Output slews and margins for metal-only changes (specification,
   sections 9.7 and 9.9; DR-35). Both SDCs put the kit's 320 ps slew limit
   on every output port, and the top's placement puts the output port
   buffers beside their ports. Nine margin spare clusters of combinational
   spares and their tie cell sit in the top's margins; the spare map records
   each spare flop's clock and its check fails a ``clk`` flop in a margin
   cluster. The top repairs setup with 10 ps in hand at placement and the
   ECO with 20 ps of setup and 12 ps of hold margin. Trial:
   ``runs/port_gap_and_spares.rst``.
6. Run time (specification, section 9.10; DR-33). ``make signoff`` runs
   each level's sign-off once, with ``--release``; ``make signoff-record``
   writes the check record in a working run. The repeater stage shows the
   detailed router only the wires within 15 um of the nets it splits, with
   the full route as fallback. The Makefile holds the thread count at 8
   against make's command line. Trial: ``runs/release_run_time.rst``.
7. ``scripts/compare_runs.py`` writes the digests of a build's stage
   outputs to a manifest and compares a build with one, so that a run can
   be compared after its machine is gone (``runs/release_1_2_manifest.tsv``
   holds run V's).

Verdicts
--------

1. ``signoff run signoff/dmap_part.toml --release`` (``make signoff`` in
   run V, 01:54:22 to 02:00:36 UTC): SIGNOFF PASS, 29 checks.
2. ``signoff run signoff/sorong_dmap.toml --release`` (``make signoff`` in
   run V, 04:55:22 to 05:27:31 UTC): SIGNOFF PASS, 30 checks. Its ``ir``
   item reads 1.1167% (VDD) and 1.1684% (VSS) against 1.5%, with each of
   the four partitions loaded with 0.036278 W, the partition's sign-off
   power, in the command's own ``ir/VDD.tcl`` and ``ir/VSS.tcl``.
3. The project's own checks in run V: flat timing PASS (setup and hold,
   both modes, SS and FF) and flat clock PASS; port reference gap PASS;
   manufacturability PASS at both levels (0 / 0 / 0, 0 reserved-track
   shapes); utilization and SLVT share PASS; clock budgets PASS; supply
   vias PASS (2,720 pieces, 0 failures); IR spread PASS; IR budget PASS
   with the command's figure and with the spread figure; scan flush and
   capture PASS at both levels; hand-off checks PASS in ``make handoff`` after the run (abstract pins 0 misses at both levels; 480 model figures within 5.0 ps of flat timing; both spare map checks).

Figures before and after
------------------------

Release 1.1 figures are from run S (``runs/release_1_1.rst``); release 1.2
figures are from run V.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run S)
     - 1.2 (run V)
   * - top sign-off with ``--release``
     - FAIL (``ir``, an open item)
     - PASS, 30 checks
   * - partition sign-off with ``--release``
     - PASS, 29 checks
     - PASS, 29 checks
   * - top setup (SS) / hold (FF)
     - +3.2 / +1.9 ps
     - +14.5 / +7.2 ps
   * - partition setup (SS) / hold (FF)
     - +45.2 / +3.1 ps
     - +49.3 / +2.7 ps
   * - flat setup (SS) / hold (FF)
     - +14.3 / +3.1 ps
     - +24.3 / +2.7 ps
   * - flat insertion / skew of ``clk``, SS
     - 527.7 / 90.2 ps
     - 496.8 / 64.7 ps
   * - flat insertion / skew of ``clk``, FF
     - 355.8 / 68.8 ps
     - 342.4 / 52.6 ps
   * - partition taps at SS, final database
     - 320.3 to 344.9 ps (24.6 ps)
     - 321.8 to 329.8 ps (8.0 ps)
   * - top region's root at SS (budget 250 ps)
     - 247.8 ps
     - 237.2 ps
   * - partition tree, slow view (budget 200 ps)
     - 133.6 to 205.0 ps
     - 148.7 to 186.6 ps
   * - partition register clock arrivals at SS, spread
     - 68.2 ps
     - 30.9 ps (registers, 202.1 to 233.0 ps; 31.3 ps with the two SRAM clock pins)
   * - port reference gap, SS / FF (allowance 13 / 15 ps)
     - -10.134 ps / not recorded (allowance 1.0 ps)
     - -8.691 / +7.195 ps
   * - top IR drop by the command, VDD / VSS
     - 2.5347% / 3.633% (partition current at its pin centres)
     - 1.1167% / 1.1684%
   * - top IR drop by ``scripts/ir_spread.py``
     - 1.116% / 1.166%
     - 1.117% / 1.169%
   * - IR budget per rail, command's figure
     - 2.894% / 4.063%
     - 1.501% / 1.596%
   * - partition IR drop
     - 0.360% / 0.430%
     - 0.384% / 0.428%
   * - worst signal slew at SS (limit 320 ps)
     - 282.6 ps
     - 294.2 ps
   * - worst top output port slew at SS (limit 320 ps)
     - 753.8 ps (``apb_prdata[8]``, no limit set)
     - 96.3 ps (``ext_data[141]``; partition 99.4 ps, ``ext_data[20]``)
   * - farthest top margin cell from a spare cluster
     - 77.46 um
     - 17.01 um (``input8``)
   * - block cells as placed / spares
     - 142,285 / 1,236
     - 142,126 / 1,317
   * - top cells / power (TT, workload)
     - 43,673 / 224.10 mW
     - 43,590 / 223.72 mW
   * - top hold buffers (tree, global route, ECO)
     - 2,283 (1,919, 364, 0)
     - 2,083 (1,781, 146, 156)
   * - manufacturability, both levels
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - release run, end to end
     - 6 h 19 min (exit 2), 6 h 53 min with the hand-off and a second top sign-off
     - 4 h 42 min (exit 0)

The partition's worst signal slew rose from 282.6 to 294.2 ps at the top
(``u_part2/sym_data[24]``, an input of a partition instance), within the
limit. The partition's hold at FF fell from +3.1 to +2.7 ps; flat hold
is +2.7 ps on the same path.

Views
-----

``make handoff`` ran in run V's clone on its final databases after the
run (05:37:32 to 05:54:32 UTC, exit 0). It writes the GDS of the block
with the partition merged, the LEF abstracts of both levels (the
partition's with its 340 supply pin pieces a rail), Liberty models for
``func`` and ``shift`` at SS and FF with their early forms, Verilog
netlists and SPEF of both levels, the SDCs, the partition's own views,
the manufacturability scripts with their reports, and the spare map of
each level with its check (``spares/``, ``checks/spares_*.rpt``). The
partition views are written one corner to a session.

1. Abstract pins: ``verdict: PASS, 0 misses`` at both levels; the
   partition's VDD and VSS read 340 shapes each on M5.
2. Models against flat timing: 480 figures compared, 0 outside 5.0 ps.
3. Spare maps: the partition's farthest design cell lies 22.41 um from a
   cluster; the top region's 22.76 um; the margin's 17.01 um
   (``input8``; 1.1: 77.46 um at ``clkfeed_pclk_0``); the channels'
   largest gap between clusters is 22.68 um; all within 25 um.

Run time
--------

Run V took 4 h 41 min 54 s at 8 threads a stage, alone on the machine
(``runs/release_1_2.rst``). The partition ran from 00:55 UTC to the end
of its sign-off at 02:00 UTC. The top's stages from scan on read the
partition's views and ran from 02:00 to 04:55 UTC, its sign-off to
05:27 UTC, and ``make measure``, ``make flat`` and ``make scan-sim``
ended at 05:37 UTC. The longest
stages are the top's ECO (2,761 s), its detailed route (2,339 s), its
placement (1,239 s) and global route (1,108 s), and the partition's
detailed route (1,577 s). The ECO routes every signal net again, and the
partition's first trunk repass routes two nets over the whole die
(467 s): these are the stages that spend time on unchanged nets. The
repeater stage took 505 s with the restricted route (run S: 1,790 s).

Run U, the first start of the same run at 22:36 UTC on 2026-12-27, was cut
at about 00:50 UTC by the machine's shutdown, and its build folder went
with the machine. Run V started again from an empty build at the same
commit; no stage was resumed.

Open items
----------

1. The run of record's stages are not compared with a second run of the
   same flow files. Run T's build, the trial of these flow files, and run
   U's were lost with their machine. Nothing may run beside the run of
   record, and a second run after it (4 h 42 min) did not fit the
   session. The 12 groups of figures of run T's record compared in
   ``runs/release_1_2.rst`` (sign-off figures of both levels, taps at each
   balance, slacks and counts of the global route, ECO and repeater
   stages, own checks) are equal in run V. ``runs/release_1_2_manifest.tsv``
   holds the SHA-256 digests of run V's stage outputs, written by
   ``scripts/compare_runs.py --write-manifest``; the next run of c7cbe82
   is compared with it by ``--manifest``.
2. The SRAMs have no layout in the kit; the GDS holds them as empty cells.
3. Weaknesses, not failures: the ECO stage routes every signal net again
   (2,761 s); the repeater stage's full-route fallback has never run; hold
   at FF is +2.7 ps in the partition and flat; the ECO's incremental
   global route ends with 48 tracks of overflow on M6 in the south margin,
   which its detailed route clears (0 markers); the top's DRC deck runs
   on a sample of the die's windows, as sign-off samples them.
