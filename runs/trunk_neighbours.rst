Tap balance after signal routing: the trunk's neighbours
========================================================

Question
--------

In release 1.1 (run S) the balance stage left the four partition taps
within 1.3 ps of each other at SS on the trunk's own extraction, and the
final database read them 24.6 ps apart (part3 last). Flat skew at SS rose
to 90.2 ps against 72.8 ps in release 1.0. What adds the spread after the
balance, and do routing blockages on the trunk's neighbour tracks take it
out?

Runs
----

1. ``flow/sorong_dmap/trunk_trace.tcl`` (``make top-trunk-trace``),
   extended to give each trunk net's wire per layer, its extracted
   capacitance split into ground, coupling to other trunk nets and
   coupling to other nets, its pin load, and the length of other nets'
   wire on the tracks beside it. It ran on copies of run S's databases,
   each with the SPEF of its own extraction, at the slow and fast corners:

   * ``balance``: ``4_4_trunk_balance.odb``, extracted alone in a session
     of its own (only the trunk is routed there);
   * ``repass``: ``4_6_trunk_repass2.odb``, extracted alone, the last
     database before signal routing;
   * ``route``: ``5_2_route.odb`` with ``5_3_extract.spef``;
   * ``final``: ``6_final.odb`` with ``6_final.spef``.

   The make target traces the final database; the others were traced
   through the stage harness (``scripts/run_stage.py``) with
   ``STAGE_INPUT`` and ``TRACE_SPEF`` set. The balance stage's own view
   (``4_4_trunk_balance.odb`` with ``4_3_trunk_extract.spef`` and 0.4 fF
   on each rebuilt chain net) is its report, ``trunk_balance.rpt``.
2. Trial B: the blockages of this record on run S's results (run S's
   ``dmap_part``, ``sorong_dmap`` and synthesis folders copied), ``make
   top-route`` and the route stage's extraction at 8 threads. The copied
   outputs were given new dates, so that make went by their content
   stamps alone, and the stages up to the tree were not redone (their
   stamps were unchanged). The partition views were held with ``make
   -o``, since the change adds
   procedures to the shared trunk script that only run where a level has
   drawn blockages, which the partition never does.
3. Trial C, beside trial B at 2 threads: the balance stage run again on
   trial B's ``4_6_trunk_repass2.odb`` with that database's own
   extraction, then extracted and traced: the balance after the
   repasses instead of before them.
4. Trial D: trial C's database through the global route, detailed route
   and extraction stages at 8 threads by the stage harness, after trial
   B, then traced.

Cause
-----

Late tap arrival at SS, ps, run S (trace of each database):

.. list-table::
   :header-rows: 1

   * - database
     - part0
     - part1
     - part2
     - part3
     - top root
     - partition spread
   * - balance stage's view
     - 305.9
     - 306.4
     - 305.2
     - 305.5
     - 215.2
     - 1.3
   * - balance
     - 307.0
     - 305.8
     - 303.4
     - 303.2
     - 215.0
     - 3.8
   * - repass
     - 309.4
     - 308.3
     - 306.4
     - 314.5
     - 221.8
     - 8.1
   * - route
     - 328.8
     - 328.5
     - 322.2
     - 351.3
     - 252.8
     - 29.1
   * - final
     - 333.0
     - 331.6
     - 320.3
     - 344.9
     - 247.8
     - 24.6

What the trace rules out: the wire of every trunk net is the same on
every layer in the repass, route and final databases (part3's path:
412.7 um of M6 and 5.1 um of M7 in all three); no trunk cell changes after
the balance; the pin load of each tap's path is the same in all five
views (28.66 to 29.20 fF), so the partitions' pin loads play no part.

What changes is the capacitance coupled to other nets. Summed over each
tap's path it is 0 fF in the repass database and 28.0, 28.2, 29.1, 35.0
and 31.2 fF (part0 to part3, top root) after signal routing. Most of it
sits on the shared nets in the margin, whose M6 is lined with signal wire
on the next track::

  net clktrunk_middle_net  4 loads, M3 0.4 M4 0.1 M5 0.1 M6 198.2 M7 0.3;
      repass: wire 31.23 fF (ground 13.92, trunk 17.31, other nets 0.00)
      route:  wire 49.29 fF (ground 9.38, trunk 16.68, other nets 23.23);
              beside: 166.7 um on the next track, 301.1 um on the one after
  net clktrunk_east_net    1 loads, M6 51.2 M7 0.3;
      repass: wire 8.93 fF (other nets 0.00)
      route:  wire 13.74 fF (other nets 6.27); beside: 52.6 um on the next track

Signal routing thus adds 15.8 to 36.8 ps to the taps, part2 least and
part3 most, since the coupled wire is spread unevenly along the shared
nets and their far ends feed the east taps: neighbours' capacitance is the
main cause, 21.0 ps of the 29.1 ps after routing. The ECO moves the
neighbours again (-6.4 to +4.2 ps) but no trunk wire.

A second cause comes before any signal net. The pre-route leaves
``clktrunk_west_net``, ``clktrunk_east_net`` and ``clktrunk_middle_net``
beyond the pin stub reach, the balance measures their first wires, and
the repass stages after it route them again: ``clktrunk_east_net``'s
coupling to other trunk nets goes from 1.6 to 5.6 fF, and part3 arrives
11.3 ps later against 2.4 to 3.0 ps for the others (spread 3.8 to
8.1 ps).

Change
------

The trunk stage draws a routing blockage on each of the two tracks beside
every trunk wire on M6 and M7, one track wire wide and as long as the
wire (``draw_trunk_neighbour_blockages`` in ``flow/common/trunk_route.tcl``,
called from ``flow/sorong_dmap/clock_trunks.tcl``). A blockage stops a
pitch short of any other trunk shape, supply shape or reserved-track
blockage that is nearer than the next track. Nothing is drawn on the
blocked tracks, so they are not a shield. The balance stage removes them
before it rebuilds and routes the chain nets and draws them again for the
new wires; a repass does the same for the nets it routes again. The root
branch carries the same blockages: they can only take capacitance off it.
The global and detailed routers honour routing obstructions, so every
signal net after the trunk, the ECO's included, keeps one free track on
each side of the trunk. The final stage already removes every routing
obstruction before it writes the DEF. The global route stage now writes
``margin_capacity.rpt``.

Trial B
-------

The trunk, the balance and both repasses gave the same wires and chains as
in run S: the trunk-only extractions of trial B's balance and repass
databases equal run S's line for line but for the date. The blockages
(``trunk_neighbours.rpt`` of each stage)::

  trunk stage:   M6 trunk_wire_um 575.3 blockages 82 blocked_um 770.9
                 M7 trunk_wire_um 15.3 blockages 9 blocked_um 15.6
  repass2:       M6 trunk_wire_um 577.2 blockages 73 blocked_um 673.5
                 M7 trunk_wire_um 15.6 blockages 9 blocked_um 15.6

Where two trunk nets run on neighbouring tracks, or a trunk wire runs next
to the margin's M6 supply straps, one blocked track serves both or none is
needed, so the blocked length is less than twice the wire.

Global route (``5_1_grt``, ``margin_capacity.rpt`` and the router's final
congestion report), against run S's global route database read by the
same procedure::

  trial B: M6 capacity 34720 usage 21700 (62.5%) overflow 0 in 0 gcells;
           cross-section capacity min 80 mean 80.0, usage max 79
           M7 capacity 25884 usage 10277 (39.7%) overflow 0 in 0 gcells
  run S:   M6 capacity 34725 usage 19479 (56.1%) overflow 0 in 0 gcells;
           cross-section capacity min 80 mean 80.0, usage max 78

  trial B: M6   1149015   317469   27.63%   0 / 0 / 0   (run S: 1150187, 27.51%)
           Total 5114687 1045656   20.44%   0 / 0 / 0

The router's M6 resource falls by 1,172 gcell tracks, close to the
673.5 um of blockage over 0.57 um gcells (1,182), so the global router
counts them. The margin's gcells carry 2,221 more units of use than in run S and
none is over its capacity; its busiest column uses 79 of its 80 M6 tracks
(78 in run S). The margin is close to full on M6, and the output-port
repair and the margin spares of this release were not applied in this
trial (below). Global route took 969 s against run S's 1,266 s.

Detailed route: 0 router DRC markers, 2,549 s (run S 3,281 s, with other
runs beside both). Trace of the route stage's extraction:

.. list-table:: Late tap arrival at SS, ps (early at FF in brackets)
   :header-rows: 1

   * - database
     - part0
     - part1
     - part2
     - part3
     - top root
     - partition spread
   * - repass, run S and trial B
     - 309.4 (183.2)
     - 308.3 (181.7)
     - 306.4 (172.5)
     - 314.5 (185.2)
     - 221.8 (140.1)
     - 8.1 (12.7)
   * - route, run S
     - 328.8 (197.7)
     - 328.5 (196.3)
     - 322.2 (183.8)
     - 351.3 (211.3)
     - 252.8 (164.0)
     - 29.1 (27.5)
   * - route, trial B
     - 318.2 (189.6)
     - 318.0 (188.4)
     - 312.6 (176.9)
     - 327.8 (194.9)
     - 233.2 (148.9)
     - 15.2 (18.0)

Signal routing now adds 6.2 to 13.3 ps to the taps at SS against 15.8 to
36.8 ps, and the spread it adds falls from 21.0 to 7.1 ps. Capacitance
coupled to other nets per tap path is 10.7 to 12.9 fF against 28.0 to
35.0 fF. No trunk net has other nets' wire on its next track (0.3 um at
``clktrunk_tap_part2_net``'s pin stub); what is left comes from wire two
tracks away (``clktrunk_middle_net``: 203.3 um there, 9.51 fF to other
nets against 23.23 fF) and from the layers above and below. The root
branch arrives at 233.2 ps against 252.8 ps in run S's route stage, 16.8 ps
inside its 250 ps budget.

The spread of 15.2 ps misses the aim of about 10 ps. 8.1 ps of it is there
before any signal net: the repasses after the balance (Cause, second
cause).

Trial C
-------

The balance stage run on trial B's ``4_6_trunk_repass2.odb`` with that
database's own extraction (``trunk_balance.rpt``)::

  target_level_slow_ps 481.9
  tap part3 before slow  314.5 ... | after slow  313.2 ... | deficit  65.0 added  65.6
  before partition_tap_spread_slow_ps 8.1 level_spread_slow_ps 8.1
  after partition_tap_spread_slow_ps 1.3 level_spread_slow_ps 1.3
  drc_markers 0
  nets_beyond_pin_stub_reach 0

Its database extracted alone and traced reads 312.6, 311.4, 311.3 and
311.4 ps at SS (part0 to part3, spread 1.3 ps) and 221.8 ps at the top
root: the balance holds on the extracted chains when nothing is routed
again after it, against 8.1 ps in the flow's order. The balance takes the
deficits from the wire that the later stages keep, and its chain nets
needed no repass here.

Trial D (trial C's database routed, blockages in place): global route
without overflow (``margin_capacity.rpt``: M6 usage 61.5%, 0 gcells over
capacity, busiest column 77 of 80 tracks), detailed route with 0 router
DRC markers in 2,627 s. Trace of its extraction:

.. list-table:: Late tap arrival at SS, ps (early at FF in brackets)
   :header-rows: 1

   * - database
     - part0
     - part1
     - part2
     - part3
     - top root
     - partition spread
   * - balanced after the repasses
     - 312.6 (184.8)
     - 311.4 (181.6)
     - 311.3 (174.7)
     - 311.4 (185.2)
     - 221.8 (140.1)
     - 1.3 (10.5)
   * - route, trial D
     - 321.7 (191.4)
     - 320.8 (188.2)
     - 317.7 (179.4)
     - 324.7 (194.8)
     - 233.0 (148.8)
     - 7.0 (15.4)

With both changes the taps end 7.0 ps apart at SS after signal routing,
within the aim of about 10 ps, against 29.1 ps in run S's route stage.
The balance aims at SS only, so the spread at FF is wider (15.4 ps).

Not checked
-----------

1. Neither trial went past the route stage's extraction: the ECO, the
   flavor and repeater stages, the final database, flat skew, hold at FF
   and sign-off were not run. The aim on the final database (taps within
   about 10 ps, flat skew at SS at most 72.8 ps) is therefore open. In
   run S the ECO moved the taps by -6.4 to +4.2 ps through their
   neighbours; with the blockages it reroutes beside free tracks too.
2. The blockages alone (trial B) leave 15.2 ps, over the aim. The rest of
   the way needs the balance after the repasses (trials C and D), a
   change of the top's stage order in ``flow/sorong_dmap/rules.mk``,
   which this record does not make: the trunk's extraction and the
   balance would read ``4_6_trunk_repass2.odb``.
3. The output-port repair and the margin spares of this release were not
   in either trial. The margin's busiest column used 79 of its 80 M6
   tracks at global route in trial B (77 in trial D), so its capacity
   must be read again with all three in the run of record.
4. Trial C's balance ran at 2 threads, not at the pinned 8; its chain
   routing may differ at 8 threads.
5. The partition was not rebuilt. ``flow/common/trunk_route.tcl`` gains
   procedures that run only where a level has drawn blockages, and the
   repass calls them only then; the partition draws none, so its stages
   are unchanged by reading, not by a run. The committed
   ``trunk_route.tcl`` differs from trial B's by two comments and one
   unused variable removed.
6. The route stage's trunk-layer report (every clock net that drives
   only buffers, the top region's upper tree included) reads 41 nets over
   the stub allowance in trial B and 36 in trial D, against 43 in run S's
   route stage; the manufacturability check on a final database was not
   run.

Run T: the whole flow
---------------------

Run T (``runs/release_1_2_trial.rst``, runs 5 and 6, flow files of
74306d3) ran the blockages, the second balance after the repasses, the
output-port repair and the margin spares together, from the tree stage to
sign-off at 8 threads. It answers items 1 and 3 above:

1. Global route: no overflow; the south margin's busiest column used 78 of
   its 80 M6 tracks. The ECO's incremental global route left 48 tracks of
   overflow on M6 in that margin (x 144.78 to 262.77 um), which its
   detailed route cleared (0 markers).
2. Taps at SS: 1.5 ps apart after the second balance (trunk extraction),
   7.4 ps after detailed routing (320.5 to 327.9 ps), 8.0 ps on the final
   database (321.8 to 329.8 ps, ``make measure``), against 24.6 ps in run
   S. Signal nets couple at most 6.19 fF to a trunk net after routing
   (``clktrunk_middle_net``, 198.2 um of M6).
3. Flat skew of ``clk``: 64.7 ps at SS and 52.6 ps at FF, against 90.2 ps
   and 68.8 ps in run S and the aim of 72.8 ps at SS; flat hold at FF
   +2.7 ps; top hold at FF +7.2 ps in its sign-off.
