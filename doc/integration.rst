Sorong-DMAP integration notes
=============================

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP, built
on ASAP7 for 1.0 GHz at the slow corner. The chip carries 32 copies of it, one
per parallel slice. This guide tells you how to place, clock, power, route
over, reset, program and test one copy, and which views ``make handoff``
gives you. Function, order and rates are in "Sorong-DMAP specification", and
the ports, registers and transfer rules in "Sorong-DMAP interface".

This guide describes release 1.0 ("Sorong-DMAP release 1.0"). The block is
not signed off: the top's sign-off is open on the static IR drop item, whose
figure the sign-off command's model of a hardened block overstates. The
figures below come from the databases of the release, and each names the run
that gave it. The last section lists what is still open.

Outline and pins
----------------

The block is a hard macro ``sorong_dmap`` of 374.544 x 187.380 um (the die
area of the top's final DEF, written by ``make top-final``). It holds four
instances of the partition ``dmap_part`` (52.272 x 180.900 um each) in a row
from the west edge, and the top region with the eight prior banks at the east
end (Sorong-DMAP specification, section 9). Place it R0 or MX, with its
origin on a multiple of 0.064 um in x, so that its reserved M7 tracks fall on
your M7 track grid. Mirrored about the y axis, they would lie 0.016 um off it.

All signal pins lie on the die's edge, grouped by interface. The table is the
pin map that ``scripts/handoff_pins.py`` writes from the abstract
(``build/handoff/checks/pins.rpt``). Positions are along the edge, from the
south-west corner.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layers
     - position (um)
   * - ``ext_*``
     - 340
     - east
     - M4 and M6, alternating
     - y = 26.844 to 91.920
   * - ``sym_*``
     - 131
     - east
     - M4 and M6, alternating
     - y = 94.956 to 119.916
   * - ``pri_*``
     - 195
     - east
     - M4 and M6, alternating
     - y = 122.896 to 160.144
   * - ``clk``
     - 1
     - south
     - M7
     - x = 1.104
   * - ``pclk``
     - 1
     - south
     - M7
     - x = 1.360
   * - ``rst_n``, ``presetn``
     - 2
     - south
     - M5
     - x = 2.124 and 2.508
   * - ``apb_*``
     - 81
     - south
     - M5
     - x = 2.892 to 33.612
   * - ``scan_*``
     - 41
     - south
     - M5
     - x = 33.996 to 49.356

East-edge pins stand 0.192 um apart, so each layer's pins are 0.384 um apart.
South-edge pins stand 0.384 um apart. Every pin is 0.192 um deep.

Clock
-----

``clk`` enters at the south-west corner on M7. Inside, a trunk on M6 and M7
runs east to five taps: the four partitions' ``clk`` pins and the root of the
top region's tree (Sorong-DMAP specification, section 9.5). Treat the pin as
one sink whose insertion delay you balance against the neighbouring slices.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``pclk``
     - limit
   * - register and SRAM clock pins
     - 26,153
     - 68
     -
   * - largest insertion
     - 508.8 ps
     - 235.8 ps
     - 595 ps
   * - mean insertion
     - 485.4 ps
     - 231.2 ps
     -
   * - smallest insertion
     - 456.9 ps
     - 212.8 ps
     -
   * - skew
     - 51.9 ps
     - 23.0 ps
     - 100 ps

These figures come from ``make flat`` (``build/flat/clock_tree.rpt``, session
``func_SS``): both levels' final netlists and extracted parasitics, timed flat
at SS. The insertion of a clock pin is the mean of its early and late arrival
from the block's pin, with the SDC's ``BUFx4_ASAP7_75t_R`` driving the pin.
At FF the mean over the same pins is 328.2 ps (Sorong-DMAP specification,
section 8.5, from flat timing of the same layouts). Balance your tree so that
the registers that talk to this block are clocked at the block's mean
insertion. The port budgets below count from that mean.

``pclk`` is the APB clock, 100 MHz and asynchronous to ``clk``. It enters on
M7 beside ``clk``.

Port budgets
------------

Each data interface leaves part of the cycle outside the block. An input
delay is the time from the mean clock arrival over every register and SRAM
clock pin of both levels to the input's arrival at the pin (Sorong-DMAP
specification, section 8.5). An output delay is the time that the output must
be at the pin before the next such mean arrival. The budgets are those of
the SDC ``constraints/sorong_dmap.sdc``, with a ``BUFx4_ASAP7_75t_R`` driver
and a 10 fF load on every port. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inputs, func
     - outputs, func
     - inputs, shift
     - outputs, shift
   * - ``sym_*``
     - ``clk``
     - 350 ps
     - 350 ps (``sym_ready``)
     - 350 ps
     - 350 ps
   * - ``pri_*``
     - ``clk``
     - 500 ps
     - 500 ps (``pri_ready``)
     - 500 ps
     - 500 ps
   * - ``ext_*``
     - ``clk``
     - 500 ps (``ext_ready``)
     - 500 ps
     - 500 ps
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 18
     - ``clk``
     - 100 ps, scan idle
     - 100 ps, scan idle
     - 2 ns
     - 2 ns
   * - ``scan_in``, ``scan_out`` bit 19
     - ``pclk``
     - 2 ns
     - 2 ns
     - 2 ns
     - 2 ns

``rst_n`` and ``presetn`` are asynchronous. Each feeds only a two-flop
synchronizer and is bounded by one period of its clock with no hold check.
``scan_en`` is a constant in each mode (0 in ``func``, 1 in ``shift``). In
``func`` the clock is 1.0 ns, and in ``shift`` ``clk`` runs at 10 ns.

The timing models carry the same boundary as arcs against the ``clk`` or
``pclk`` pin. Because the registers are clocked about 485 ps after the pin,
the setup values are negative and the hold values large (for example, setup
-275.7 ps and hold +304.9 ps at ``sym_data[0]``, rising, SS, ``func``, in
``checks/arcs.rpt``). They are
consistent with the budgets once your clock reaches the block's pin that much
ahead of your own registers.

Routing over the block
----------------------

The block routes M1 to M7, and M8 and M9 carry its power grid. One M7 track
in four is left to you for routing over the block: the tracks at x = 0.016 +
0.256 k um from the block's west edge (Sorong-DMAP specification, section 9.6,
item 3). No shape of the block, wire, via, pin, power or fill, overlaps the
0.032 um footprint of such a track (``scripts/check_manufacturing.py`` on the
top's final database: 0 of 12,015 M7 shapes, ``make measure``).

The abstract ``sorong_dmap.lef`` shows this to your router. It blocks M1 to
M6 and M8 over the whole block. On M7 it leaves a corridor of 0.096 um around
each reserved track, room for one 0.032 um wire at the layer's 0.032 um
spacing, and blocks everything between. 1,462 of the 1,464 reserved tracks
are open over the full height; the two at the west and east edges are closed
because their corridors cross the block's edge. M9 has no obstruction, only
the supply pins. Route the reserved tracks straight through, north to south.
Vias from them to M6 or M8 are not possible over the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
every 20 um, running north to south over the whole block. Each pin also has
short M6, M7 and M8 shapes at the edge (288 shapes per net in the abstract).
Connect your grid to the M9 straps. The block's supply is 0.63 V at SS.

The static IR drop limit of 2.5% per rail (15.75 mV) is the block's own,
from the M9 pins to every cell. It is shared out as 1.0% inside a partition,
fed at its M5 pins, and 1.5% in the top, fed at the M9 pins. Your grid's drop
to the M9 pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - block
     - limit
   * - ``VDD``
     - 0.396%
     - 1.116%
     - 1.512%
     - 2.5%
   * - ``VSS``
     - 0.516%
     - 1.171%
     - 1.687%
     - 2.5%

The partition's figures come from its sign-off run. The top's come from
``scripts/ir_spread.py`` (``make measure``), which spreads each partition's
current along its supply pins. The sign-off command's own model of a hardened
block gives 2.533% and 3.631% for the top alone, and is listed as open. The
workload simulation of the top's sign-off run gives 223.29 mW at TT for the
whole block.

Resets
------

The block has two resets, both active low and asserted asynchronously. Each
is released through a two-flop synchronizer (Sorong-DMAP specification,
section 8.2).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles

At power-up, assert both and release ``rst_n`` only after ``presetn`` has
been low for its minimum time. ``sym_ready``, ``pri_ready`` and ``ext_valid``
fall at the third rising edge of ``clk`` with ``rst_n`` low and rise no
earlier than just after the fourth with it high. After a ``clk`` reset, ``sym_ready``
stays low until the next settings transfer from the APB side has arrived.
``apb_pready`` is low from the second rising edge of ``pclk`` with
``presetn`` low until the third with it high. Either reset can be asserted
alone; section 8.3 of the specification says what each clears.

APB
---

The registers are on ``pclk`` (Sorong-DMAP interface, section 3). Every
access takes two cycles, setup and access, and ``apb_pready`` is high except
in reset. An access to an unmapped address, or with ``apb_paddr[1:0]`` not
zero, ends with ``apb_pslverr`` high.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset value
   * - 0x000
     - ID
     - RO
     - 0x444D4150
   * - 0x004
     - FRAME_CFG
     - RW
     - 0x00001F10
   * - 0x008
     - STATUS
     - RW1C
     - 0
   * - 0x00C
     - CFG_STATE
     - RO
     - 0

Write FRAME_CFG, then wait for CFG_STATE.APPLIED before the first beat of the
frame that must use the new setting.

Scan
----

The block has 20 scan chains, all shifting on the rising edge with
``scan_en`` high. Each scan flop drives the next from its inverted output, so
a chain of odd length inverts (Sorong-DMAP specification, section 8.4).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - runs through
     - length
     - inverts
   * - 0, 4, 8, 12
     - ``clk``
     - ``u_part0`` to ``u_part3``, chain 0
     - 940
     - no
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk``
     - ``u_part0`` to ``u_part3``, chains 1 to 3
     - 941
     - yes
   * - 16 to 18
     - ``clk``
     - top region
     - 3,695
     - yes
   * - 19
     - ``pclk``
     - APB registers
     - 68
     - no

Chain lengths come from ``make scan-sim`` on the final netlists, which also
flushes every chain (26,205 flops). At the 10 ns shift clock, a
full load of the longest chain takes 3,695 cycles (37.0 us). A capture cycle
gives one rising edge on ``clk`` and ``pclk`` together with ``scan_en`` low.

Views and how make builds them
------------------------------

``make handoff`` writes the views into ``build/handoff``. Every view is made
from the final databases of both levels by make rules, so make first rebuilds
whatever stage is out of date. ``make handoff-test`` runs the two view checks
on the crafted case in ``tests/cases/handoff`` and on bad variants of it.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``gds/sorong_dmap.gds``
     - the block's layout, partitions included
     - the top's final GDS, copied: its stream already merges the partition's
       GDS
   * - ``lef/sorong_dmap.lef``
     - abstract: pins, obstructions, supply pins
     - ``flow/handoff/abstract.tcl`` (``write_abstract_lef``, then the M7
       corridors)
   * - ``liberty/sorong_dmap_MODE_CORNER.lib``
     - timing models for setup, ``func`` and ``shift`` at SS and FF
     - ``scripts/handoff_models.py`` with ``flow/handoff/model.tcl``, one sta
       session each
   * - ``liberty/sorong_dmap_MODE_CORNER_early.lib``
     - the same models with the earliest clock-to-output times, for hold
     - the same sessions
   * - ``netlist/sorong_dmap.v``, ``netlist/dmap_part.v``
     - final netlists of both levels
     - the final stages' netlists, copied
   * - ``spef/LEVEL_SS.spef``, ``spef/LEVEL_FF.spef``
     - parasitics of both levels
     - the final stages' extraction, copied
   * - ``sdc/sorong_dmap.sdc``, ``sdc/dmap_part.sdc``
     - constraints of both modes
     - ``constraints/``, copied
   * - ``dmap_part/``
     - the partition's abstract and Liberty views as the top reads them
     - the partition's views, copied
   * - ``rules/``
     - the manufacturability rule scripts and their reports on both final
       databases
     - ``scripts/check_manufacturing.py``
   * - ``checks/pins.rpt``, ``checks/arcs.rpt``
     - the views held to each other
     - ``scripts/handoff_pins.py``, ``scripts/handoff_arcs.py``
   * - ``MANIFEST``
     - every file with its size
     -

Each mode and corner has two timing models, written in one sta session that
links both levels' final netlists flat and reads each level's final SPEF, so
the partitions enter as laid out. The sessions read the kit's sequential
Liberty through the corrected copy of Sorong-DMAP specification, section 8.6,
so that the registers behind clock gates keep their clock in ``shift`` mode.
``write_timing_model`` gives the input pins, setup and hold. Its
clock-to-output tables are replaced by the arrivals measured in the same
session at each load of the table: the latest in the model for setup, the
earliest in the early model for hold. The stock tables count the output net
inside the block as a lumped load and give the output pin that net's
capacitance, and they carry the latest arrival only. In a trial of
``scripts/handoff_arcs.py`` with the stock tables on the current layout
(``func``, SS), they read up to 32 ps later than flat timing (``sym_ready``).
For example, at ``apb_prdata[0]`` (rising, SS) the earliest arrival comes
372.6 ps before the latest (``checks/arcs.rpt``). Output pins have no
capacitance in these models, so that a table's load is yours alone. Use the
early model in your hold analysis at each corner.

The SDC's port drivers, loads and port delays are left out of the models,
since your own take their place. The models therefore see an ideal edge at the
``clk`` and ``pclk`` pins, and their checks do not follow your clock's slew
there. The insertion figures above count the SDC's ``BUFx4`` driver instead. A
model holds no derates, so apply your own on-chip variation to it. The SPEF is
the final stage's extraction, the same that sign-off reads. The kit has one
set of extraction rules, so one SPEF of a level serves both corners, and the
files of both corners are equal.

The SDC selects its mode from the Tcl variable ``SIGNOFF_MODE`` (or the
environment variable of that name), ``func`` or ``shift``. Its port budgets
use the procedure ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``,
which counts from the registers' mean clock arrival once the tree is built.

The two checks say what was compared. ``checks/pins.rpt`` holds the
abstract's pins to the netlist's ports and to the pins of the DEF that the GDS
is streamed from, by name, direction, layer and shape, and checks the
obstructions and the reserved tracks. ``checks/arcs.rpt`` holds the models to
flat timing of the same layout in OpenSTA (both netlists with their SPEF) for
30 ports of all five interfaces, in both modes at SS and FF. Each model is
timed as you will time it, in a shell that instantiates it, with a 10 fF load
on every output. The check compares each input's setup and hold and each
output's latest clock-to-output time with the model, and the earliest with
the early model, with no derates, and passes within 5 ps.

Open items
----------

1. The block is not signed off. The top's sign-off is open on the static IR
   drop item only (2.533% and 3.631% by the command's model of a hardened
   block; 1.116% and 1.171% with the partitions' current spread along their
   supply pins).
2. The manufacturability check finds clock trunk wires and vias below the
   trunk layers: 2 and 2 in the partition, 15 and 6 in the top (the reports
   in ``rules/``). Padding and the reserved tracks are clean. The later
   one-invocation run of ff1adf2 reads 0 and 0 at both levels, and
   ``make handoff`` on its databases wrote views whose checks pass; those
   views are not release 1.0.
3. The top region's tree root arrives at 241.0 ps against its 240 ps branch
   budget; flat insertion and skew are within their limits. The split is
   now 250 ps and 310 ps (specification, section 9.5); the run of ff1adf2
   reads 238.8 ps.
4. The SRAMs of the kit have no layout, so the GDS holds the cells
   ``fakeram_256x64`` and ``fakeram_256x128`` empty. Place your own
   memories' layout there. Their timing views are typical only, derated by
   10%.
5. The partition's own views (``dmap_part/``) carry each clock-to-output
   table on the slew at their ``clk`` pin and the output load, and each
   input check on the slews at ``clk`` and at the input; each input pin
   carries the kit's 320 ps slew limit (from release 1.1). Release 1.0's
   views were measured with ideal edges: their outputs read 15 to 17 ps
   early at SS (6 to 7 ps at FF) against the partition's own timing, and
   their input setup up to 105 ps optimistic at SS against flat timing.
   Views rebuilt from the final database of the run of ff1adf2 read
   outputs within +0.4 to +2.2 ps of the partition's own timing at SS
   (+0.4 to +1.9 ps at FF). At the top, an output's arrival is -0.5 to
   +2.7 ps from flat timing at SS and -0.1 to +5.6 ps at FF, where positive
   means the view is early; the rest comes from the view's lumped output
   drive on the top's longest nets (``u_part2/ext_data[20]`` and ``[22]``).
   The top's setup slack on paths from the partitions is +212.9 ps at SS
   and +521.6 ps at FF in flat timing of that run. The clock tree path arcs
   are still measured at an ideal edge and read about 1.5 ps short at SS.
   The block's models do not use the partition's views.
