Flat skew at SS: why tap part3 arrives last
==========================================

Question
--------

Flat skew of ``clk`` at SS rose from 51.9 ps (release 1.0) to 78.2 ps in
the clean run of b463ddb, within the 100 ps limit. Tap part3 arrived at
354.2 ps against 327.1 to 334.2 ps for the other three taps, 5.8 ps inside
its 360 ps budget (specification, section 9.5).

Run
---

1. ``flow/sorong_dmap/trunk_trace.tcl`` (``make top-trunk-trace``) on the
   top's final database of the clean run of b463ddb, with the final
   stage's SPEF, slow and fast corners loaded.
2. The same script on the tree stage's database (``4_1_cts.odb``) of the
   same run, with the placement estimate that the later stages use
   (``route_settings.tcl``: clock nets estimated as M6).
3. The same script on the top's final database of the one-invocation run
   of ff1adf2 (``runs/single_run_signoff.rst``).

Figures
-------

Late arrival at SS, ps, at each point of the path, final database:

.. list-table::
   :header-rows: 1

   * - point
     - part0
     - part1
     - part2
     - part3
   * - branch buffer input (``clktrunk_west``, ``_centre``, ``_east``)
     - 165.1
     - 165.1
     - 145.6
     - 172.4
   * - first padding buffer input
     - 206.7
     - 203.9
     - 175.8
     - 221.3
   * - tap driver input (``clktrunk_tap_partN/A``)
     - 312.3
     - 313.4
     - 305.7
     - 332.9
   * - partition clock pin
     - 333.1
     - 334.2
     - 327.1
     - 354.2
   * - padding chain
     - 4 x BUFx2, BUFx3
     - 4 x BUFx2, BUFx3
     - 5 x BUFx2, BUFx4
     - 4 x BUFx2, BUFx3

Excerpt of ``trunk_trace.rpt`` (final database), part3's path:

::

  clktrunk_middle/A            BUFx24_ASAP7_75t_SL    ( 157.46    2.16)   97.7 /   61.5  from clktrunk_root_net, 1 loads, M5 0.1 M4 0.0 M3 0.1 M6 154.7
  clktrunk_east/A              BUFx24_ASAP7_75t_SL    ( 262.76    2.43)  172.4 /  113.0  from clktrunk_middle_net, 3 loads, M5 0.2 M4 0.1 M3 0.3 M2 1.1 M7 0.1 M6 197.2
  clkpad_part3_153/A           BUFx2_ASAP7_75t_L      ( 208.60    2.43)  221.3 /  143.7  from clktrunk_east_net, 2 loads, M3 0.1 M4 0.6 M5 0.1 M6 114.6 M7 1.7
  clktrunk_tap_part3/A         BUFx12_ASAP7_75t_SL    ( 220.91    2.43)  332.9 /  198.3  from clkpad_part3_149_net, 1 loads, M5 0.0 M4 0.1 M3 0.0 M6 3.0
  u_part3/clk                  dmap_part              ( 195.26    4.90)  354.2 /  210.5  from clktrunk_tap_part3_net, 1 loads, M6 0.1 M5 0.0 M4 0.0 M3 0.0 M7 2.2


In the run of ff1adf2 every trunk net has the same wire on each layer as
in the run of b463ddb, and the taps read 324.9, 328.3, 320.5 and 349.6 ps:
part3 arrives 24.7 ps after part0 (21.1 ps in the run of b463ddb), with
the same three steps (branch input 165.9 against 160.2 ps, first padding
input 214.5 against 199.3 ps, chain 113.7 against 104.8 ps).

Cause
-----

Part3's 21.1 ps over part0 builds up in three places, each from routed
wire that the padding was not balanced against:

1. ``clktrunk_middle_net`` (197.2 um of M6, three loads) reaches the east
   branch buffer 105 um from its driver and the west one 95 um from it:
   east arrives 7.3 ps after west (172.4 against 165.1 ps).
2. ``clktrunk_east_net`` (114.6 um of M6) carries two loads at opposite
   ends, part3's first padding buffer 54 um west of its driver and the top
   region's tap 61 um east of it. From branch input to first padding input
   it takes 48.9 ps, against 41.6 ps on the west branch, whose net is
   63.0 um long: 7.3 ps more.
3. The padding chains are the same (4 x BUFx2 and a BUFx3) on part0 and
   part3, and part3's chain takes 6.0 ps longer (111.6 against 105.6 ps
   from first padding input to tap driver input), since its input edge is
   slower.

The tree stage balanced the padding against its own estimate, which read
the taps at 300.8 to 309.8 ps (``cts/trunk.rpt``): part3 was already the
latest there, by 9.0 ps, because the padding is chosen from a list of
configurations measured once at the earliest tap, so each tap gets the
nearest step, not its deficit. Routing then added 12.1 ps more to part3
than to part0 (final less tree-stage figure: part3 +44.4 ps, part0
+32.3 ps, part2 +20.1 ps). The later stages' placement estimate does not
show the trunk's wire at all: on the tree stage's database it reads part0
213.1 ps and part2 238.9 ps, the reverse of the routed order.

Fix, not built
--------------

1. Balance the padding once the trunk is routed: in the ECO stage, which
   works on the routed database with extracted parasitics, resize or remove
   padding buffers to bring the four taps together before hold repair.
2. Give the top region's tap a net of its own from ``clktrunk_east``, so
   that part3's padding does not share a 115 um net with it.
3. Choose each tap's padding by its own measured deficit, not the nearest
   step measured at the earliest tap.

None of these was tried; the flow of the run stands as it is.
