One sign-off run from an empty build folder: ff1adf2
====================================================

Run
---

1. A fresh clone of the repository at ff1adf2, in the workspace beside the
   locked limits, so that sign-off's ``lock`` check compares them;
   ``build/`` a link to an empty folder; 8 threads a stage.
2. One invocation of ``make -k -j2 signoff``, from 10:12:38 to 13:43:12 UTC
   (3 h 31 min). Nothing was run in that build folder before or during it.
3. make exits 2: ``make measure`` fails on the IR budget by the sign-off
   command's figure, the ``ir-budget`` row of the open items, whose reason
   starts with ``tool:``. Every other target passed.
4. ``make handoff`` then ran on this run's final databases, from the
   working repository at cb8df92 (whose flow files are those of ff1adf2)
   with ``HANDOFF_TOP_FINAL``, ``HANDOFF_PART_FINAL``,
   ``HANDOFF_PART_VIEWS`` and ``PARTITION_VIEWS`` naming the run's
   folders: 13:08:59 to 13:32:11 UTC, exit 0. Its rule reports judge the
   run's databases, but their first line names the working repository's
   own, older sign-off report ("on another database"), since the hand-off
   ran outside the run's clone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of b463ddb (five invocations)
     - this run (one invocation)
   * - partition verdict
     - SIGNOFF PASS (27; ``lock`` N/A)
     - SIGNOFF PASS (28; ``lock`` passes)
   * - partition setup SS / hold FF
     - +78.1 / +2.2 ps
     - +78.1 / +2.2 ps
   * - top verdict
     - SIGNOFF OPEN (27; open: ir, tool)
     - SIGNOFF OPEN (28; open: ir, tool)
   * - top setup SS / hold FF
     - +7.0 / +5.1 ps
     - +8.7 / +6.7 ps
   * - top slew at SS, worst pin (limit 320 ps) / clock slew at TT
     - 0 pins over / 39.1 ps
     - 0 pins over, worst 317.2 ps / 37.6 ps
   * - trunk wires / vias below the trunk layers
     - 0 / 0 at both levels
     - 0 / 0 at both levels
   * - padding / reserved M7 track shapes
     - 0 / 0
     - 0 / 0 at both levels
   * - partition taps / top region root / top region tree (360 / 250 / 310 ps)
     - 327.1 to 354.2 / 242.4 / 230.0 to 276.1 ps
     - 320.5 to 349.6 / 238.8 / 234.8 to 276.3 ps
   * - flat setup SS / hold FF, both modes
     - +21.5 / +2.2 ps
     - +20.8 / +2.2 ps
   * - flat insertion / skew, SS (595 / 100 ps)
     - 522.3 / 78.2 ps
     - 518.1 / 72.8 ps
   * - flat insertion / skew, FF
     - 347.2 / 54.9 ps
     - 342.4 / 54.8 ps
   * - top hold buffers (tree, global route, ECO)
     - 2,484 (2,132, 227, 125)
     - 2,466 (2,132, 231, 103)
   * - top cells, synthesis / final
     - 36,267 / 41,778
     - 36,267 / 41,773
   * - power (TT, workload)
     - 223.27 mW
     - 223.23 mW
   * - top ir drop by the command (tool) / by ``ir_spread.py``
     - 2.5331 / 3.6307% ; 1.116 / 1.170%
     - 2.533 / 3.6304% ; 1.116 / 1.170%
   * - IR budget, command / spread figure
     - 2.927 / 4.144% ; 1.510 / 1.684%
     - 2.927 / 4.144% ; 1.510 / 1.683%
   * - router DRC markers after the ECO
     - 0
     - 0
   * - scan flush / capture (26,205 flops)
     - PASS / PASS
     - PASS / PASS
   * - hand-off checks (pins, arcs, manufacturability)
     - not run on that run's databases
     - 0 misses, PASS, PASS at both levels

Stage times (seconds, ``runtime.txt`` of each stage). Partition: synthesis
162, scan 15, floorplan 19, grid 28, placement 140, repair 28, tree 72,
trunk 341, repasses 198 and 11, global route 120, detailed route 1,370,
final 51. Top: placement 1,379, repair 56, tree 457, trunk 156, repasses
153 and 18, global route 695, detailed route 2,030, extraction 43, ECO
2,406, extraction 42, slew stage 86, final 141.

Repeatability
-------------

1. The partition came out the same as in the clean run of b463ddb: equal
   final netlist, DEF, SPEF and the three timing views (checksums with the
   date lines left out), and the same layout picture byte for byte.
2. The top did not. Its stages are equal up to the tree stage's last
   detailed placement, whose mirroring pass flipped 20,921 cells here and
   20,922 in the b463ddb run, on equal inputs at 8 threads. Every later top
   stage then differs a little: the global route took one fewer extra
   iteration, the router's result differs, the sign-off slacks move by up
   to 1.7 ps and the clock arrivals at the taps by up to 8.2 ps (part0,
   333.1 to 324.9 ps). So a repeated run of the top gives close
   figures, not equal ones. The OpenROAD project's pull request 10573,
   "dpl: make optimize_mirroring deterministic" (merged June 2026), names
   the same pass; whether the installed OpenROAD (26Q2) carries it was not
   checked. The same pass runs in the placement and repair stages of both
   levels, whose results were equal in both runs. Leaving it out of the
   top's tree stage would remove this difference; that was not tried.

Excerpts
--------

``make -k -j2 signoff`` (``make.log``)::

    SIGNOFF PASS dmap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 598 s
            fail drop/VDD: 2.533 % (at most 1.5), 17.7 mV at u_part1 (93.504, 95.346) [open: tool: ...]
            fail drop/VSS: 3.6304 % (at most 1.5), 25.4 mV at u_part1 (93.401, 98.469) [open: tool: ...]
    SIGNOFF OPEN sorong_dmap (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    scan: sorong_dmap PASS: flush pass, capture pass (310 s)
    make: *** [flow/signoff.mk:51: signoff] Error 2

``make measure`` (``build/measure``)::

    clock trunks: 20 nets on M4, M5; 1058 pin stub and via stack shapes within 0.192 um of a pin; off the trunk layers 0 wires and 0 vias
    clock trunks: 32 nets on M6, M7; 508 pin stub and via stack shapes within 0.256 um of a pin; off the trunk layers 0 wires and 0 vias
    tap part3: 349.6 ps, within 360 ps
    top region root: 238.8 ps, limit 250 ps
    PASS: every branch within its clock budget
      FAIL  VDD 0.394% + 2.533% = 2.927%, at most 2.5%
      FAIL  VSS 0.513% + 3.630% = 4.144%, at most 2.5%
      ok    VDD 0.394% + 1.116% = 1.510%, at most 2.5%
      ok    VSS 0.513% + 1.170% = 1.683%, at most 2.5%

``make flat`` (``build/flat/flat_timing.rpt`` and ``clock_tree.rpt``)::

    func_SS      setup  worst                 +20.8  u_egress/g_select[8].ext_ready_copy$_DFF_P_/QN -> ext_data[230]
    func_FF      hold   worst                  +2.2  u_part2/pri_idx_q[3]$_DFF_P_/QN -> u_part2/g_lane[0].u_lane/u_list/u_ram/addr_in[3]
      max insertion 518.1 ps at u_part3/g_lane[1].u_lane/u_list/read_row[125]$_DFF_P_/CLK
      skew 72.8 ps, mean 477.2 ps
      max insertion 342.4 ps at u_part3/g_lane[1].u_lane/u_list/read_row[125]$_DFF_P_/CLK
      skew 54.8 ps, mean 318.8 ps
    verdict: PASS

``make handoff``::

    check_manufacturing: dmap_part: PASS
    check_manufacturing: sorong_dmap: PASS
    verdict: PASS, 0 misses
    verdict: PASS

Layout pictures: ``runs/dmap_part_layout.png`` and
``runs/sorong_dmap_layout.png`` (``scripts/layout_png.py`` on the final
databases of this run).
