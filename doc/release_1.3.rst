Sorong-DMAP release 1.3
=======================

Release 1.3 is commit 0f073b8. Its layout is run W's
(``runs/release_1_3.rst``): both levels from an empty build folder at 8
threads a stage, on 2026-12-28 from 18:06:52 UTC to 22:45:55 UTC
(4 h 39 min 3 s), every make command with exit 0, at 3dc3cdb, whose stage
inputs are those of 0f073b8. Run W signed both levels off at 3dc3cdb.
0f073b8 then added a check to the bench (below), a sign-off input, so run
W2 signed run W's layout off again at 0f073b8 with ``make -k -j2 signoff``
on 2026-12-29 from 02:54:02 to 03:46:28 UTC, exit 0. The commits after
0f073b8 add the records and this document. Releases 1.2 (commit c7cbe82,
``doc/release_1.2.rst``), 1.1 (2e96a42) and 1.0 (4fb0f59) stay as they
were.

The block is **signed off**: both levels give SIGNOFF PASS with
``--release`` in run W2's ``make signoff`` at 0f073b8, and every own check
of ``make measure``, ``make flat`` and ``make scan-sim`` passes in the same
run. Every sign-off figure of run W2 equals run W's. The open-items file
is empty.

What changed since 1.2
----------------------

1. The two clock-crossing handshakes of ``dmap_apb`` across a reset of
   ``clk`` alone (specification, sections 7.2, 7.3 and 8.3; DR-36). At its
   minimum length of 8 cycles such a reset is shorter than one ``pclk``
   period, and 1.2 cleared both handshakes' ``clk``-side registers in it:

   a. Status: the request fell while the ``pclk`` synchronizer could still
      show it high. The first load after the reset raised a new request
      that the ``pclk`` side took for the old one: it captured the held
      word while the word changed and acknowledged once for both. A framing
      event taken soon after the release was lost (12 of 200 cases of the
      bench sweep below, on the RTL of 1.2).
   b. Settings: the acknowledge fell while the request was high. The
      ``pclk`` side then ended its transfer early, started the next one,
      and took the acknowledge raised after the reset for the earlier
      request as the answer to it. APPLIED could read 1 at W + 3, before
      any transfer begun after the write could have completed.

   In 1.3 the settings acknowledge, in a ``clk`` reset, falls only with the
   synchronized request and never rises. The first status load after a
   ``clk`` reset waits 40 ``clk`` cycles from the release (the bound and its
   derivation are in the RTL's comment: three ``pclk`` periods of at most
   10.05 ns and two ``clk`` cycles, 32.2 ns, without counting the reset).
   A ``pclk`` reset (at least 4 ``pclk`` cycles) outlasts the ``clk`` side's
   answer to a dropped request, so the ``pclk`` side is unchanged. The
   minimum reset lengths and every other behaviour are as before. The
   crossing reasons of ``u_apb.settings_held`` and ``u_apb.status_held``
   in the top's sign-off configuration state the new rules.
2. Bench (``tb/sorong_dmap_tb.sv``, still 12 runs): the ``framing`` run
   sweeps a minimum-length ``clk`` reset across a status transfer and puts
   a framing event on each of the first 20 edges after it at which a prior
   beat can transfer, with ``pclk`` 0.5% slow and a random start in each of
   200 cases; the ``apb`` run writes FRAME_CFG 40 times before and 40 times
   after storms of ``clk`` resets and reads CFG_STATE in every access; every
   run checks that ``sym_ready`` rises within 10 ``pclk`` cycles of the
   release of a ``clk`` reset. Both new tests fail on the RTL of 1.2
   (``framing`` 12 of 200 events lost; ``apb`` 11 writes read APPLIED = 1
   at W + 3 or W + 4) and pass on 1.3. At 0f073b8 the sweep also checks
   the 40-cycle rule of section 7.3 at the port: the first read that shows
   an event raised after the reset must sample STATUS at least 40 ``clk``
   cycles and two ``pclk`` periods of 9.95 ns after ``rst_n`` rises. A copy
   of the RTL with a 16-cycle guard lost no event and passed the bench of
   3dc3cdb; it fails this check (20 early reads), as do copies with an
   8-cycle guard and without one. The release RTL passes with 13.5 ns to
   spare.
3. The specification (sections 7.2, 7.3, 8.1, 8.2 and 8.3), the interface
   description (sections 2.4, 3, 3.1 and 4) and the integration notes
   state the handshake rules in a reset, the bound of the status crossing
   (an event in STATUS within 10 ``pclk`` cycles), the bound of
   ``sym_ready`` after a ``clk`` reset (10 ``pclk`` cycles), the tolerance
   of ``pclk`` (10 ns within 0.5%, any phase and drift) and the edge at
   which the ready outputs rise after a reset.
4. ``scripts/compare_runs.py --under`` also limits a manifest's stages, so
   that one level of a build compares with a whole run's manifest (no
   stage reads it).

The partition's RTL and flow files did not change; its stages repeat run
V's (see below). The top's flow files did not change; its layout is new
because its netlist is.

Verdicts
--------

1. ``signoff run signoff/dmap_part.toml --release`` (``make signoff`` in
   run W2 at 0f073b8, 02:54:02 to 03:03:18 UTC): SIGNOFF PASS, 29 checks,
   every figure equal to run W's (19:14:25 to 19:20:28 UTC at 3dc3cdb) and
   to run V's.
2. ``signoff run signoff/sorong_dmap.toml --release`` (``make signoff`` in
   run W2, 03:03:24 to 03:42:35 UTC): SIGNOFF PASS, 30 checks. Bench 16 of
   16, gate simulation 24 of 24, crossings 7 of 7, ``ir`` 1.1174% (VDD) and
   1.1646% (VSS) against 1.5%. Every figure equals run W's (22:04:09 to
   22:35:06 UTC at 3dc3cdb).
3. The project's own checks in run W2, as in run W: flat timing and flat
   clock PASS; port reference gap PASS; manufacturability PASS at both
   levels; utilization and SLVT share PASS; clock budgets PASS; supply vias
   PASS (2,720 pieces, 0 failures); IR spread and IR budget PASS; scan
   flush and capture PASS at both levels. Their reports equal run W's but
   for the digests of the sign-off reports that they name.
4. Hand-off checks PASS in ``make handoff`` after run W (abstract pins 0
   misses at both levels; 480 model figures within 5.0 ps of flat timing;
   both spare map checks). ``make handoff`` at 0f073b8 after run W2
   (03:55:49 to 03:56:12 UTC, exit 0) found every view up to date and
   redid nothing.
5. ``.ci/run`` in a fresh clone of 0f073b8 with an empty HOME: exit 0,
   ``ci: all checks passed`` (2026-12-29, 03:55:50 to 04:13:53 UTC,
   1,083 s, beside run X and the hand-off). An earlier ``.ci/run`` at
   ffbbb19 passed too (22:46:15 to 23:06:52 UTC on 2026-12-28).

Figures before and after
------------------------

Release 1.2 figures are from run V (``runs/release_1_2.rst``); release 1.3
figures are from run W.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run V)
     - 1.3 (run W)
   * - top / partition sign-off with ``--release``
     - PASS, 30 / 29 checks
     - PASS, 30 / 29 checks
   * - top setup (SS) / hold (FF)
     - +14.5 / +7.2 ps
     - +14.1 / +10.8 ps
   * - partition setup (SS) / hold (FF)
     - +49.3 / +2.7 ps
     - +49.3 / +2.7 ps (same layout)
   * - flat setup (SS) / hold (FF)
     - +24.3 / +2.7 ps
     - +21.7 / +2.7 ps
   * - flat insertion / skew of ``clk``, SS
     - 496.8 / 64.7 ps
     - 494.5 / 60.8 ps
   * - flat insertion / skew of ``clk``, FF
     - 342.4 / 52.6 ps
     - 334.6 / 48.0 ps
   * - partition taps at SS, final database
     - 321.8 to 329.8 ps
     - 317.5 to 327.3 ps
   * - top region's root / tree at SS
     - 237.2 / 222.8 to 281.6 ps
     - 233.8 / 226.2 to 273.9 ps
   * - port reference gap, SS / FF (allowance 13 / 15 ps)
     - -8.691 / +7.195 ps
     - -6.859 / +8.711 ps
   * - top IR drop by the command, VDD / VSS
     - 1.1167% / 1.1684%
     - 1.1174% / 1.1646%
   * - IR budget per rail, command's figure
     - 1.501% / 1.596%
     - 1.502% / 1.593%
   * - worst signal slew at SS / clock slew at TT (top)
     - 294.2 / 57.3 ps
     - 247.1 / 41.8 ps
   * - worst top output port slew at SS
     - 96.3 ps (``ext_data[141]``)
     - 93.4 ps (``ext_data[26]``)
   * - top cells (placed) / flops / power (TT, workload)
     - 43,590 / 11,195 / 223.72 mW
     - 43,612 / 11,201 / 223.77 mW
   * - top cell area
     - 7,566.3 um2
     - 7,568.3 um2
   * - top hold buffers (tree, global route, ECO)
     - 2,083 (1,781, 146, 156)
     - 2,153 (1,936, 176, 41)
   * - ECO: nets rerouted / overflow of its incremental global route
     - 42,578 / 48 tracks on M6
     - 42,869 / 84 tracks on M6
   * - top margin: farthest design cell from a spare cluster
     - 17.01 um
     - 16.39 um
   * - mutants caught, top: all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - run, end to end
     - 4 h 42 min (one make command)
     - 4 h 39 min (three make commands, see below)

The worst signal slew at the top moved from a partition input
(``u_part2/sym_data[24]``, 294.2 ps) to ``u_prior_buf/wire12006/A``
(247.1 ps). Top hold at FF rose from +7.2 to +10.8 ps; the partition's
hold, and flat hold on the same partition path, stay at +2.7 ps.

Run
---

The change was laid out by a new run of both levels, not by an ECO of
release 1.2's layout; no ECO script or patch was written for it.

Run W built the partition under ``make -k part-views`` at cfadfb5 (18:06:52
to 19:14:02 UTC), the top's synthesis under ``make top-synth`` at 15f9d0e
beside it, and everything after under one ``make -k -j2 signoff`` at
3dc3cdb (19:14:08 to 22:45:55 UTC), with nothing else running. The
partition's and the top's synthesis inputs are the same at those commits
and at 3dc3cdb; the last command found every earlier stage up to date by
the content of its inputs. The partition's 19 stage folders were compared
with run V's manifest (``runs/release_1_2_manifest.tsv``): 18 are equal,
and the synthesis folder differs only in its console log (463 lines
against 847), which the stock flow writes longer under make's job server.

The longest stages are the top's ECO (2,841 s), its detailed route
(2,530 s), its placement (1,502 s) and global route (802 s), and the
partition's detailed route (1,719 s).

Run W2 ran ``make -k -j2 signoff`` in run W's clone, checked out at
0f073b8, on run W's build. A first start redid the top's scan and
floorplan stages: the folder of links to the shared scripts
(``build/sorong_dmap/common/links.stamp``) is made by the scripts' dates,
and the clone was new, so make took every top stage as out of date. Their
outputs came out byte for byte equal to run W's (``2_1_scan.odb`` and
``2_2_floorplan.odb`` match the digests in the next stages' input
stamps), and the start was stopped in the grid stage, which had written
only an empty log. The dates of the clone's files were then set back to
before run W (``touch``) and ``links.stamp`` to its date in run W, and the
second start redid only the two sign-off runs and the own checks. The
partition's sign-off folder of run W, which the first start had begun to
overwrite, had been copied aside before; the figures of run W above come
from that copy. Run W's grid stage log was lost to the first start; the
manifest holds its digest.

Open items
----------

1. The top's stages of run W are compared with a second run of 3dc3cdb
   only as ``runs/release_1_3.rst`` says; ``runs/release_1_3_manifest.tsv``
   holds run W's stage digests.
2. The SRAMs have no layout in the kit; the GDS holds them as empty cells.
