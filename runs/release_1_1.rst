Release 1.1: the run of record
==============================

Question
--------

Does one ``make -k -j2 signoff`` from an empty ``build/`` carry both levels
of the 1.1 flow to sign-off, and do two runs of every stage give equal
outputs? Run R answered both but was resumed twice; run S, one
uninterrupted invocation at the release commit, confirms it.

Runs
----

All at 8 threads a stage, on 2026-12-26 and 2026-12-27 (UTC).

0. Run S (the run of record of the release): ``make -k -j2 signoff`` at
   2e96a42 from an empty ``build/`` in a fresh clone beside the locked
   limits, from 06:28:13 to 12:47:07 on 2026-12-27, one invocation, exit
   2. Its flow files are those of run R after its last resume
   (ff955ea). Beside it, at lower priority: the partition's ``--release``
   sign-off (07:54 to 08:12), trials of the partition's tree stage and one
   routed partition trial (``runs/partition_clock_tree.rst``), and a
   trial of the top's stages with that partition, stopped at 08:29 in
   its placement since it slowed run S (run S's top placement took
   1,591 s against run R's 1,309 s). After run S's top final stage, in
   its clone and beside its top sign-off: ``make handoff`` (11:48:55 to
   12:09:56, exit 0) and the top's ``--release`` sign-off (11:48:55 to 13:20:51, beside the make's own top sign-off).
1. Run R (the run of record): ``make -k -j2 signoff`` at f496b03 (flow
   files of 49131aa) from an empty ``build/`` in a fresh clone beside the
   locked limits, from 22:47:08. It was stopped at 03:17 in the threshold
   flavor stage, after the preview below showed the top's one sign-off
   failure, and resumed in the same clone at 2de0361 (the repeater stage
   ``5_7_slew_fix``) from 03:17:41, then at 90ee838 and ff955ea (the
   pending list, below) from 04:07:18. make redid only the stages whose inputs' content had
   changed: the flavor stage, which the stop had cut short, and every
   stage after it.
2. Run Q (the repeat): ``make -k top-final`` at f496b03 in a second clone,
   at the lowest priority, from 22:48:03 to 01:58:58 (exit 0). Its
   partition folder was copied from the partition run of 49131aa (run P
   of ``runs/release_1_1_first_runs.rst``), whose partition flow files
   equal f496b03's.
3. Preview: ``signoff run signoff/sorong_dmap.toml`` on run Q's top, at
   f496b03, from 02:12:14, while run R was in its ECO.

Repeatability
-------------

Run R against run S (``scripts/compare_runs.py``, same exclusions as
below): all 19 partition stages equal (synthesis, its log included, to the
three timing views) and all 21 top stages equal (``compare_runs: 0 of 21
stages differ``). The layout pictures of both levels are equal byte for
byte. The rest of this section compares run R with run Q.

``scripts/compare_runs.py`` compared the folders stage by stage, with
dates, run times and the clones' paths left out:

1. Partition, run P against run R: 18 of the 19 stages from synthesis to
   the three timing views are equal; synthesis differs only in the order
   of the last line of its log, and its results are equal.
2. Top, run Q against run R: the 19 stages from synthesis to the flavor
   stage are equal (synthesis, scan, floorplan, grid, spares, placement,
   repair, tree, trunk, trunk extraction, balance, both repasses, global
   route, detailed route, extraction, ECO, extraction before the flavor
   stage, flavor stage). Run Q was then resumed at b55757f (``make -k
   top-final``, 05:14:10 to 05:43:18, exit 0), which redid the repeater
   and final stages: with them, all 21 top stages from synthesis to the
   final stage are equal (``compare_runs: 0 of 21 stages differ``).

Preview of the top at f496b03
-----------------------------

The top's sign-off on run Q's layout failed one check::

    FAIL  electrical   7 of 13 items passed, 1504 s
            fail slew/func/SS: 1 pins over; worst wire11504/A 0.3332 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst wire11504/A 0.3334 ns (at most 0.32)

Every other check passed, ``ir`` among them::

    PASS  ir           2 of 2 items passed, 2788 s
            note: nothing fails under the pending row sorong_dmap:ir:drop/* in signoff 1.6d: remove the row if its fault is mended

Cause of the slew miss: the ECO's slew repair estimates changed nets from
global routing, and the full reroute after it gave ``net14741`` 111 um of
wire from ``wire14747`` (BUFx16f, at x = 303.2 um in the top region) over
part3 to ``wire11504`` in the channel between part2 and part3. The
threshold flavor stage swapped the driver to SLVT (339.6 to 333.4 ps) and
had no faster cell left; its report named the pin as left over the limit,
and the flow went on. The slew is nearly equal at SS, TT and FF, since
wire resistance sets it.

Fix (2de0361): a stage ``5_7_slew_fix`` after the flavor stage puts a
repeater (BUFx12f, LVT) half way along each net whose standard-cell load
is still over the flavor stage's target (288 ps), legalizes it alone,
routes the two halves again and keeps every other wire. In a trial on run
Q's database it placed ``slew_repeater_015408`` at (248.18, 51.44) um,
moved it 1.6 um to legalize, and the router ended with 0 markers after
three iterations (28, 5, 0); on that trial's extraction no standard-cell
pin was over 288 ps (only ports, which have no limit of their own).

IR: the preview's ``ir`` check read 1.12% (VDD) and 1.17% (VSS) and
passed, and 90ee838 took both IR rows off the pending list on that
figure. That was wrong: run Q's clone held no partition sign-off report,
and the command then gives each partition no current (``"u_part0"
"0.0"`` in its ``VDD.tcl``). Run R's own top sign-off at 90ee838, with
the partition's report, read 2.5347% and 3.633% and failed on ``ir``, the
fault of the ``tool:`` row as before. ff955ea put both rows back, and run
R was stopped in that sign-off at 04:07 and resumed at ff955ea from
04:07:18; the changed pending list made it run both sign-offs again.

Results of run S
----------------

Sign-off in ``make signoff`` at 2e96a42::

    SIGNOFF PASS dmap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sorong_dmap (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 2.5347 % (at most 1.5), 17.7 mV at u_part1 (93.504, 95.346)
            fail drop/VSS: 3.633 % (at most 1.5), 25.4 mV at u_part1 (93.401, 98.469)

``--release`` in run S's clone: partition SIGNOFF PASS, 29 checks
(07:54:02 to 08:11:50); top (11:48:55 to 13:20:51)::

    SIGNOFF FAIL sorong_dmap (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``ir`` fails there since an open item fails a release.

The reports of ``make measure`` and ``make flat`` equal run R's line for
line but for the databases' checksums, the clones' paths and one run time
(``ir_spread``: 141 s against 131 s); ``runs/signoff.csv``, written by
``signoff --record``, is unchanged. ``make handoff``: exit 0, abstract
pins 0 misses, 480 model figures with 0 outside 5.0 ps, both spare map
checks PASS. Every figure of run R below therefore stands for run S.

Stage times of run S that exceed run R's by over 10%, s (run R's in
brackets): partition detailed route 2,002 (1,594), top placement 1,591
(1,309), top detailed route 3,281 (2,702), repeater stage 1,790 (about
1,500). The trials and the partition's ``--release`` sign-off ran beside
the first three.

Results of run R
----------------

Sign-off at ff955ea::

    SIGNOFF PASS dmap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sorong_dmap (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 2.5347 % (at most 1.5), 17.7 mV at u_part1 (93.504, 95.346)
            fail drop/VSS: 3.633 % (at most 1.5), 25.4 mV at u_part1 (93.401, 98.469)

The partition's ``--release`` run (at f496b03, same layout) gave SIGNOFF
PASS with 29 checks; the top's: SIGNOFF FAIL, 29 checks pass; failed: ``ir``, since an open item fails a release.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS / hold at FF, sign-off
     - +45.2 / +3.1 ps
     - +3.2 / +1.9 ps
   * - worst signal slew at SS
     - within 320 ps
     - 282.6 ps (``wire11628/A``)
   * - cells placed / cell area
     - 24,653 / 3,537.7 um2
     - 43,673 / 7,570.2 um2
   * - spares
     - 180, 0.66%
     - 516, 0.79%
   * - power (TT, workload)
     - 36.37 mW
     - 224.10 mW
   * - static IR drop by the command
     - 0.360 / 0.430%
     - 2.535 / 3.633% (``tool:``)

Own checks: flat timing +14.3 ps setup at SS and +3.1 ps hold at FF in
both modes; flat ``clk`` insertion and skew 527.7 / 90.2 ps at SS and
355.8 / 68.8 ps at FF; port gap FAIL (10.134 ps against 1.0 ps at SS);
manufacturability 0 / 0 / 0 at both levels and 0 shapes on the 1,464
reserved M7 tracks; clock budgets FAIL on the partition tree (205.0 ps
against 200 ps); IR budget FAIL by the command's figure (2.894 / 4.063%),
PASS by the spread figure (1.475 / 1.596%); scan flush and
capture PASS at both levels (top: 26,319 flops on 20 chains, 4 capture
patterns; partition: 3,781 flops on 4 chains).

Flat timing, worst paths (``build/flat/flat_timing.rpt``)::

    func_SS      setup  worst                 +14.3  u_egress/g_select[11].ext_ready_copy$_DFF_P_/QN -> ext_data[294]
    func_FF      hold   worst                  +3.1  u_part2/g_lane[1].u_lane/u_cand/row[17]$_SDFF_PP1_/QN -> u_part2/g_lane[1].u_lane/u_list/u_ram/wd_in[17]

Flat clock (``build/flat/clock_tree.rpt``, session func_SS)::

    max insertion 527.7 ps at u_part3/g_lane[1].u_lane/u_cand/row[84]$_SDFF_PP1_/CLK
    min insertion 437.5 ps at u_egress/g_entry[4].word[336]$_DFF_P_/CLK
    skew 90.2 ps, mean 477.4 ps

Taps on the final database at SS / FF, ps (``trunk.rpt`` of the final
stage): part0 333.0 / 200.9, part1 331.6 / 198.9, part2 320.3 / 182.5,
part3 344.9 / 206.9, the top region's root 247.8 / 160.1. On the trunk's
extraction the balance had left them at 305.2 to 306.4 ps at SS
(``4_4_trunk_balance``), the same as in the first run of 40b2146.

ECO: before it, setup -16.0 ps at SS (7 endpoints) and hold -2.8 ps at
FF (4 endpoints) on the route stage's extraction; it inserted 332 slew
buffers and resized 16 cells for setup, found 334 endpoints within its hold
margin, inserted no hold buffer and warned RSZ-0064, and routed with 0
markers; its incremental global route ended with 12 tracks of overflow in
9 cells on M6 (2.92 um2, x 212.0 to 262.2 um along the south margin).

Stage times of run R, s: partition synthesis 231, global placement 163,
tree 92, trunk 360, repasses 373 and 16, global route 194, detailed route
1,594; top placement 1,309, tree 669, balance 300, global route 1,338,
detailed route 2,702, ECO 3,585, flavor stage 150, repeater stage about
1,500. The stop at 03:17 cost the flavor stage once (about 2 min); the
stop at 04:07 cost a partial top sign-off (about 17 min).

The top's ``--release`` run (in run R's clone, 03:55 to 05:46, beside
the other runs) passed every check but ``ir``.
