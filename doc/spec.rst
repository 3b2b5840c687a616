Sorong-DMAP specification
=========================

Sorong-DMAP is the iterative 4D list demapper of an 800G coherent DSP. It
demaps set-partitioned PM-16QAM (128 points, 7 bits per 4D symbol) at four
symbols per clock cycle, with one a-priori feedback pass from the LDPC
decoder. The block has two levels: the top level ``sorong_dmap`` and four
instances ``u_part0`` to ``u_part3`` (west to east) of the hardened partition
``dmap_part``. It is built on ASAP7 for 1.0 GHz at the slow corner.

This document is the specification. The ports, registers and transfer rules
that a testbench sees are given in "Sorong-DMAP interface". Section numbers
below are cited by the RTL, the reference model and the testbenches.

1. Overview
-----------

1.1 Data flow
~~~~~~~~~~~~~

Received symbols enter at ``sym_*``, four per beat. The top level scales each
dimension by the programmed noise gain (section 3.1) and distributes the
symbols to eight lanes, two in each partition. On the first pass a lane finds
the two nearest levels in each dimension, keeps the eight valid 4D candidates,
writes their labels and metrics to its list SRAM and emits seven prior-free
LLRs. The decoder returns priors at ``pri_*``. The top level's prior buffer
stores them and reads them back in symbol order. On the feedback pass a lane
rereads its list row, adds the priors and emits seven extrinsic LLRs. The
egress assembles the LLRs of eight symbols into one beat at ``ext_*``.

1.2 Units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``dmap_ingress``
     - top
     - symbol input register and skid, frame beat count, settings capture,
       noise-gain scaler, row assembly and distribution
   * - ``dmap_prior_buf``
     - top
     - prior input register and skid, bank writer, eight prior banks, read
       rotation, prior distribution
   * - ``dmap_sched``
     - top
     - global phase, ring pointers, credits, frame counters, settings table
   * - ``dmap_egress``
     - top
     - beat assembly, skid FIFO, ``ext_*`` interface
   * - ``dmap_apb``
     - top
     - APB registers and the clock-domain crossing
   * - ``dmap_reset``
     - top
     - reset synchronizers and the reset pipeline
   * - ``dmap_part``
     - partition
     - boundary registers and ``LANES`` lanes
   * - ``dmap_lane``
     - partition
     - one ``dmap_cand``, one ``dmap_list`` and one ``dmap_llr``
   * - ``dmap_cand``
     - partition
     - first pass: nearest levels, eight candidates, labels, metrics
   * - ``dmap_list``
     - partition
     - list SRAM wrapper with its write and read slots
   * - ``dmap_llr``
     - partition
     - prior partial sums, overall and complementary minima, LLRs, clip
   * - ``dmap_sync``
     - both
     - two-flop synchronizer
   * - ``dmap_clock_gate``
     - both
     - clock gate wrapper with test enable
   * - ``dmap_prior_bank``
     - top
     - wrapper of one ``fakeram_256x64``

1.3 Lanes and rates
~~~~~~~~~~~~~~~~~~~

``dmap_part`` has the parameter ``LANES`` with range 1 to 2. The product uses
``LANES`` = 2. Each lane takes one symbol and one prior set every two cycles
and emits one LLR set every cycle, so eight lanes give four symbols a cycle
with both passes included. The top level is written for ``LANES`` = 2 only.
A partition with ``LANES`` = 1 elaborates and runs at the same per-lane rate,
so a derivative top level with four such partitions would carry two symbols a
cycle and twelve SRAMs.

2. Constellation and labels
---------------------------

2.1 Levels and Gray bits
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four dimensions XI, XQ, YI and YQ (dimension index d = 0 to 3)
carries a PAM4 level. The level index n = 0 to 3 stands for the levels -3, -1,
+1 and +3. Each level has two Gray bits, the high bit h and the low bit g:

.. list-table::
   :header-rows: 1

   * - n
     - level
     - h
     - g
   * - 0
     - -3
     - 0
     - 0
   * - 1
     - -1
     - 0
     - 1
   * - 2
     - +1
     - 1
     - 1
   * - 3
     - +3
     - 1
     - 0

So h = n[1] and g = n[1] XOR n[0].

2.2 Subset and label
~~~~~~~~~~~~~~~~~~~~

A 4D point has eight Gray bits. The 128 valid points are those whose eight
Gray bits have even parity. The point (+1, +1, +1, +1) is valid, since all its
eight bits are ones.

The 7-bit label of a valid point is, from bit 0 to bit 6: h(XI), g(XI),
h(XQ), g(XQ), h(YI), g(YI), h(YQ). The eighth Gray bit g(YQ) is not sent. It
equals the XOR of label bits 0 to 6. LLR b and prior b refer to label bit b.

Note that adjacent levels differ in exactly one Gray bit. Moving one dimension
to an adjacent level therefore flips the point's parity.

3. First pass
-------------

3.1 Input format and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each received dimension y is an 8-bit two's-complement value, scaled by the
equalizer so that the levels -3, -1, +1 and +3 lie at -48, -16, +16 and +48.
The decision thresholds are therefore at -32, 0 and +32.

The noise gain G is an 8-bit unsigned setting (section 7). The ingress scaler
forms, for each dimension, the exact product

    ys = y * G   (16-bit two's complement, range -32640 to +32385)

With the noise variance sigma^2 per dimension in LSB^2, software programs
G = round(512 / sigma^2), limited to 0 to 255. The metric of section 3.3 is
then the max-log LLR in units of one LLR LSB.

3.2 Nearest and second-nearest levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All decisions use ys and the scaled threshold T = 32 * G (13 bits). For each
dimension:

1. The nearest level index n is 0 if ys < -T, 1 if -T <= ys < 0, 2 if
   0 <= ys < T, and 3 if ys >= T.
2. For n = 0 the second level is 1, and the distance D = -T - ys.
3. For n = 3 the second level is 2, and D = ys - T.
4. For n = 1 or 2 the nearest level lies at P = -16 * G or +16 * G. If
   ys >= P, the second level is n + 1 and D = (the threshold above n) - ys.
   Otherwise the second level is n - 1 and D = ys - (the threshold below n).
   The thresholds are -T, 0 and T.

D is at least 0 and at most 96 * G (24,480). The dimension's metric increment is

    delta = floor(D / 16)    (11 bits, at most 1,530)

delta is not saturated. A saturated increment would give equal metrics to
candidates that differ only in two saturated dimensions, and their bits would
get 0 in place of +K or -K.

With G = 0 every ys and T is 0, so every dimension has n = 3, second level 2
and delta = 0.

3.3 Candidates
~~~~~~~~~~~~~~

The all-nearest point has parity p0 (the XOR of its eight Gray bits). The
eight candidates j = 0 to 7 choose, in dimension d, the nearest level if
c_j[d] = 0 and the second level if c_j[d] = 1, with

    c_j[0] = j[0],  c_j[1] = j[1],  c_j[2] = j[2],
    c_j[3] = j[0] XOR j[1] XOR j[2] XOR p0

Every candidate is a valid point, and the eight are the valid points among the
16 combinations of the two nearest levels.

The sum S_j is the sum of delta over the dimensions with c_j[d] = 1 (13 bits,
at most 6,120). With S_min the smallest S_j of the eight, the candidate's
metric is

    m_j = min(511, S_j - S_min)     (9 bits unsigned)

The label l_j is the label (section 2.2) of candidate j's point.

3.4 List row
~~~~~~~~~~~~

One list row holds the eight candidates of one symbol. Entry j lies at row
bits [16j +: 16], with the metric m_j at [16j +: 9] and the label l_j at
[16j + 9 +: 7].

4. LLRs
-------

4.1 Arithmetic
~~~~~~~~~~~~~~

Both passes use one rule. The inputs are the eight entries (m_j, l_j) of a list
row, seven priors lambda_b (6-bit two's complement, -32 to +31; all zero on
the first pass) and the clip magnitude K (5 bits, 0 to 31). Positive LLRs and
priors mean that bit 0 is the likelier.

1. The cost of candidate j is C_j = m_j + (sum of lambda_b over the bits b
   with l_j[b] = 1). C_j lies in -224 to 728 (11 bits signed).
2. For each bit b, A1_b is the smallest C_j over the candidates with
   l_j[b] = 1, and A0_b the smallest over those with l_j[b] = 0.
3. If both sets hold a candidate, E_b = A1_b - A0_b - lambda_b. If no
   candidate has l_j[b] = 1, E_b = +K. If no candidate has l_j[b] = 0,
   E_b = -K.
4. The output LLR is E_b limited to the range -K to +K, as 6-bit two's
   complement.

E_b is the max-log extrinsic LLR: the a-posteriori LLR A1_b - A0_b less the
bit's own prior. On the first pass it is the prior-free LLR.

In every symbol, one of the two Gray bits of each dimension is the same in
all eight candidates (section 2.2). Three or four of the seven label bits
therefore have no complementary candidate and give +K or -K.

4.2 Hardware form
~~~~~~~~~~~~~~~~~

``dmap_llr`` computes section 4.1 in the following form, which gives the same
result. The prior sums are built from partial sums shared by all candidates:
for each pair of label bits (0, 1), (2, 3) and (4, 5) the four sums 0,
lambda_a, lambda_b and lambda_a + lambda_b are formed once, and each candidate
selects one of each by its label bits and adds lambda_6 where l_j[6] = 1. The
overall minimum C* = min C_j and its candidate's label l* are found from the
28 pairwise comparisons of the costs, the lower index winning on equal costs.
The same comparisons give, for each bit b, the complementary minimum Q_b: the
smallest C_j over the candidates with l_j[b] different from l*[b]. The gap
Q_b - C* is kept limited to 63, beyond which every output clips. Then A1_b and A0_b are C* and
Q_b in the order that l*[b] gives. If no candidate has l_j[b] different from
l*[b], the LLR is -K where l*[b] = 1 and +K otherwise (section 4.1, step 3).
The choice of l* among equal minima does not change the result.

4.3 Range check
~~~~~~~~~~~~~~~

A metric that saturated at 511 still gives the right output. The largest
useful spread is K + 6 * 32 = 223 for K = 31: beyond it every output is
clipped whatever the other priors are.

5. Frames, order and rates
--------------------------

5.1 Frames and lanes
~~~~~~~~~~~~~~~~~~~~

A frame is 1,024 symbols: 256 symbol beats, 224 prior beats and 128 extrinsic
beats in each pass. Symbol n of a frame goes to partition p = n mod 4, lane
l = (n div 4) mod 2 and lane row s = n div 8. Symbol beat t holds symbols 4t
to 4t + 3, so symbol beats 2s and 2s + 1 together hold row s of all eight
lanes.

Frames are numbered from 0 after reset. The frame parity f mod 2 is the MSB of
every list and prior-bank address, so each ring holds two frames: lane row s
of frame f is at address {f mod 2, s}.

5.2 Prior order
~~~~~~~~~~~~~~~

Prior beat t = 7g + b (group g = 0 to 31, bit b = 0 to 6) carries bit b of
symbols 32g to 32g + 31, slot k holding symbol 32g + k. This is a 7 x 32
row-column interleaver on each group of 32 symbols. A group covers lane rows
4g to 4g + 3 and is complete after its seventh beat.

5.3 Extrinsic order
~~~~~~~~~~~~~~~~~~~

Each extrinsic beat holds lane row s of one pass: symbols 8s to 8s + 7.
LLR b of symbol 8s + q is at bits [42q + 6b +: 6] of the beat. Within a pass
the beats leave in frame and row order. First-pass and feedback beats are
interleaved, and at full rate they alternate.

5.4 Schedule
~~~~~~~~~~~~

``dmap_sched`` keeps a global phase that toggles every cycle. It may issue
first-pass work for one lane row to all partitions in even-phase cycles, and
feedback work for one lane row in odd-phase cycles. Each issue produces one
extrinsic beat. One ``dmap_llr`` per lane serves both passes on alternate
cycles, and a list SRAM's write slot and read slot never fall in the same
cycle (section 6.3).

A first-pass issue of row s of frame f needs:

1. both symbol beats of the row, scaled, in the ingress;
2. the feedback issue of row s of frame f - 2 done, or f < 2 (ring rule);
3. a credit from the egress (section 5.6).

A feedback issue of row s of frame f needs:

1. the first-pass issue of row s of frame f at least 8 cycles earlier, so that
   the list row is written before it is read;
2. the seven prior rows (b, s) of frame f written into the banks;
3. a credit from the egress.

Rows are issued in order within each pass, and frames in order.

5.5 Ring and round trip
~~~~~~~~~~~~~~~~~~~~~~~

The list SRAMs and the prior buffer are rings of two frames. A first-pass
write of frame f + 2 to row s waits until the feedback pass of frame f has read
row s. Prior rows of frame f + 2 are written only after the feedback pass of
frame f has read them (section 6.2). ``sym_ready`` falls while the ring is
full. Nothing is dropped.

The decoder's round trip R is counted in cycles from the transfer of the
first-pass extrinsic beat of row s to the transfer of the last prior beat of
row s's group. Full rate holds for R up to R_max = 512 - P, where P is the sum
of the block's pipeline depths on that loop: first-pass issue to the ``ext``
port, and ``pri`` port to feedback issue. The value of P and R_max for this
RTL is given in section 10.

5.6 Credits and the egress FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition pipelines have fixed latency and never stall. ``dmap_sched`` issues
work only with a credit. The egress FIFO's depth is the whole credit loop:
issue to FIFO write, the FIFO read to the port, the ``ext_ready`` input
register and the credit return to the scheduler. With less, the rate falls
below one beat a cycle (for example, 16 credits in an 18-cycle loop give
16/18 of full rate, 3,556 symbols per 1,000 cycles). The loop's length and the
FIFO depth for this RTL are given in section 10.

The first two beats of the FIFO are held in two output registers, and the
port selects between them by the registered transfer of the previous edge.
The select is formed for each group of 26 port bits from that group's own
copies of the registered valid and ready, so that no one net drives all 338
selects.
The other beats wait in a ring of entries that are clock-gated by their write
enable and read through a one-hot AND-OR into the output registers. The
one-hot AND-OR thus stays out of the output budget.

5.7 Framing errors
~~~~~~~~~~~~~~~~~~

The block counts beats itself. ``sym_last`` must be high exactly on symbol beat
255 of each frame, and ``pri_last`` exactly on prior beat 223. A mismatch on
any beat sets the sticky bit SYM_FRAMING or PRI_FRAMING (section 7). The beat
count is not changed by ``sym_last`` or ``pri_last``.

5.8 Settings per frame
~~~~~~~~~~~~~~~~~~~~~~

The settings (G and K) belong to a frame. The ingress captures the current
settings when it accepts a frame's first symbol beat, into entry f mod 4 of a
table of four entries. The entry is freed when the frame's last feedback row
has been issued. The ingress does not accept a frame's first beat while its
entry is still in use, so ``sym_ready`` is low then. Every issue to a
partition carries its own frame's settings: G with first-pass work and K with
both. Both passes of a frame thus see one setting.

Four entries are needed. Frame f's last feedback row can wait behind a full
egress while frames f + 1 and f + 2 are in flight and the first beat of frame
f + 3 is accepted.

6. Pipelines
------------

6.1 Partition
~~~~~~~~~~~~~

Cycle 0 is the cycle in which a valid is high at a partition input port.
Every partition data input and output is registered at the boundary, and
``rst_n`` is registered there too. ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` are not registered.

Feedback visit, 10 cycles from ``pri_valid`` to ``ext_valid``:

.. list-table::
   :header-rows: 1

   * - register
     - captured at the end of cycle
     - content
   * - 1
     - 0
     - input register
   * - 2
     - 1
     - SRAM read (address presented in cycle 1)
   * - 3
     - 2
     - SRAM data register
   * - 4, 5
     - 3, 4
     - selection of the partial sums and prior add; the pair sums
       lambda_a + lambda_b are formed a cycle earlier, in a register beside
       the SRAM data register
   * - 6, 7
     - 5, 6
     - overall minimum
   * - 8
     - 7
     - complementary minima
   * - 9
     - 8
     - LLR and clip
   * - 10
     - 9
     - output register; ``ext_valid`` high in cycle 10

First pass, 12 cycles from ``sym_valid`` to ``ext_valid``: the input register
(end of cycle 0), four ``dmap_cand`` stages (ends of cycles 1 to 4), after
which the row is presented to the list SRAM as a write and to ``dmap_llr`` in
cycle 5, the same place in the pipeline as the SRAM data register's output on
the feedback pass (cycle 3).

Port budgets. The partition's data ports take 0.45 ns of the 1.0 ns period
outside it, in both directions (outside delay 0 to 0.45 ns, a ``BUFx4``
driver and a 10 fF load): the top's distribution registers and repeaters have
those 0.45 ns, and the wires to the partition's own port registers the other
0.55 ns. In ``shift`` mode its
scan ports take 4.5 ns of the 10 ns shift period. The top level times the
partitions by their timing views, so only flat timing checks that the two
levels' shares add up.

6.2 Top level
~~~~~~~~~~~~~

A feedback issue reads the prior banks in its issue cycle. Prior bank writes
use the other cycles. A prior row is overwritten only after it has been read.

6.3 Slot rule
~~~~~~~~~~~~~

A partition requires that ``sym_valid`` and ``pri_valid`` are never high in
cycles an even number of cycles apart (the same cycle included). With the
latencies of section 6.1 the list write (cycle 5 of a first-pass issue) and
the list read (cycle 1 of a feedback issue) then never share a cycle, nor do
the two passes' entries into ``dmap_llr``. ``dmap_list`` asserts that no write
and read share a cycle.

7. Registers and clock crossing
-------------------------------

7.1 Register map
~~~~~~~~~~~~~~~~

The registers are in the ``pclk`` domain. The map is given in "Sorong-DMAP
interface". FRAME_CFG holds G in bits [7:0] (reset value 16) and K in bits
[12:8] (reset value 31), so one write changes both atomically.

7.2 Settings transfer
~~~~~~~~~~~~~~~~~~~~~

The settings cross from ``pclk`` to ``clk`` by a four-phase request and
acknowledge handshake with two-flop synchronizers. The ``pclk`` side runs the
handshake continuously: whenever it is idle it loads FRAME_CFG into a held
register, raises the request, waits for the acknowledge, drops the request and
waits for the acknowledge to fall. The ``clk`` side captures the held register
when the synchronized request rises and then raises the acknowledge. The held
register does not change while the request is high. A transfer has completed
when the ``pclk`` side sees the acknowledge that the ``clk`` side raised for its
request. The acknowledge falls only after the request has fallen, in a reset
too: during a ``clk`` reset the ``clk`` side captures nothing, and its
acknowledge follows the synchronized request down but does not rise.

CFG_STATE.APPLIED is 1 when a transfer that began after the last write to
FRAME_CFG has completed. After a ``pclk`` reset, APPLIED reads 0 until a
transfer that began after the reset has completed. A frame whose first beat is accepted after software
has read APPLIED = 1 uses the written settings.

7.3 Status transfer
~~~~~~~~~~~~~~~~~~~

Framing errors cross from ``clk`` to ``pclk`` by the same scheme. The ``clk``
side collects error events in pending bits. When idle and a pending bit is
set, it moves the pending bits into a held register, clears them and raises
the request. The ``pclk`` side ORs the held register into STATUS when the
synchronized request rises. The held register does not change while the
request is high. After a ``clk`` reset the ``clk`` side loads nothing for 40
cycles, so that the ``pclk`` side has seen the request fall and dropped its
acknowledge before the next request. No event is lost. An event is in STATUS
at most 10 ``pclk`` cycles after the beat that raised it.

7.4 Crossings
~~~~~~~~~~~~~

Every crossing between ``clk`` and ``pclk`` goes through ``dmap_apb``. No other
path crosses.

8. Clocks, resets and modes
---------------------------

8.1 Clocks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``pclk``
     - 10 ns within 0.5%, any phase and drift to ``clk``
     - 10 ns

8.2 Resets
~~~~~~~~~~

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are active low and
may be asserted at any time. Each passes a two-flop synchronizer in
``dmap_reset``. Every control register (valid bits, counters, pointers, state)
has a synchronous reset from the synchronized reset, except the settings
acknowledge, which follows section 7.2 in a reset. Data registers have no
reset. The partitions get ``rst_n`` from the top's reset pipeline, one
register after the synchronizer, and register it again at their boundary.

Minimum lengths: ``rst_n`` low for at least 8 ``clk`` cycles, ``presetn`` low
for at least 4 ``pclk`` cycles. These cover the synchronizer, the reset
pipeline and the handshake flops on the reset's side.

No port transfers while the logic behind it is in reset. The resets are
sampled through the synchronizers, with no asynchronous path, so the ports
follow them a few edges late. ``sym_ready``, ``pri_ready`` and ``ext_valid``
are low from the third rising edge of ``clk`` at which ``rst_n`` is low until
the fourth rising edge at which it is high: two synchronizer flops, the reset
pipeline register and the ready register. ``sym_ready`` then stays low until a
settings transfer has arrived (section 8.3). ``apb_pready`` is low from the
second rising edge of ``pclk`` at which ``presetn`` is low until the third
rising edge at which it is high. A signal that changes at an edge takes its
new value just after it, so a transfer at the third edge with ``rst_n`` low,
or at an earlier one, belongs to the traffic that the reset clears.

8.3 One reset alone
~~~~~~~~~~~~~~~~~~~

A reset of ``clk`` alone clears every frame in flight, the ring, the FIFO, the
settings copy in the ``clk`` domain and the pending status. The ``pclk``
registers keep their values. ``sym_ready`` stays low after the reset until the
next settings transfer has arrived, so the first frame after the reset uses the
programmed FRAME_CFG. ``sym_ready`` rises at most 10 ``pclk`` cycles after
``rst_n`` is released while ``presetn`` is high. A transfer interrupted by the
reset completes or restarts by the handshake's own rules.

When both resets are asserted from an unknown state (power-up), ``rst_n`` must
be released only after ``presetn`` has been low for its minimum length. A
stale request on the ``pclk`` side could otherwise deliver an unknown setting.
After both resets, frames accepted before CFG_STATE.APPLIED reads 1 may use
the setting of the transfer that was under way.

A reset of ``pclk`` alone returns the registers to their reset values and
clears STATUS. The continuous handshake then carries the reset values of
FRAME_CFG into the ``clk`` domain, so frames accepted after that use them, and
APB reads agree with the block. Frames already accepted keep their captured
settings. Frames accepted after a ``pclk`` reset and before APPLIED reads 1 can
use the setting of a transfer under way at the reset, including a write that
the reset cleared. An event whose transfer is under way when ``presetn`` falls
can still reach STATUS after the reset. Traffic on ``sym``, ``pri`` and ``ext``
continues.

8.4 Modes
~~~~~~~~~

``func``: ``scan_en`` = 0, ``clk`` at 1.0 ns. ``shift``: ``scan_en`` = 1,
``clk`` at 10 ns. Every register in both levels is a scan flop on one of 20
chains: four per partition (``scan_in[4p +: 4]`` and ``scan_out[4p +: 4]`` for
``u_partp``), three ``clk`` chains in the top (bits 16 to 18) and one ``pclk``
chain (bit 19). No chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable. The RTL has the scan ports, with the outputs
driven low until the flow stitches the chains.

1. Resets. In ``shift`` mode ``rst_n`` and ``presetn`` may be at either level,
   since every register resets through its functional input, which
   ``scan_en`` deselects. A capture test holds both high, so that the capture
   edge loads the functional next state.
2. Inversion. Each scan flop drives the next from its inverted output, so a
   chain's ``scan_out`` is its ``scan_in`` delayed by the chain's length in
   shift cycles, and inverted when that length is odd.
3. Capture. A capture cycle gives one rising edge on ``clk`` and on ``pclk``
   together, with ``scan_en`` low. A flop behind a clock gate captures only
   when the gate's enable is high.

In ``func`` mode scan data is idle; the scan ports are still timed there,
with a nominal 0.1 ns outside delay, so that every port is timed in every
mode. In ``shift`` mode they keep the top level's locked scan budget.

8.5 Port timing reference
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip drives ``sym_*``, ``pri_*``, ``ext_ready`` and ``scan_in`` from its
own registers and captures the outputs in them. Those registers are clocked
from the same clock tree root as ``clk``, and the chip balances its tree to
this block's registers as a whole (section 9.5). Every input and output delay
on ``clk`` therefore counts from the mean clock arrival over every register
and SRAM clock pin of both levels, at the corner being timed. A pin's arrival
is the mean of its early and late arrival. The ``pclk`` ports count from the
mean over the ``pclk`` registers in the same way. The outside delays are the
requirements' budgets, with a minimum of 0.

A session that sees only part of the registers counts from another point.
The top level's own sign-off times the partitions by their timing views, so
its mean covers the top's own ``clk`` pins only (11,067 to 11,135 of the
block's 26,267). The gap is that mean less the block's, read by flat timing
(section 8.6, report section "Port reference"). A negative gap makes the
top's own reading of an input setup check that much too kind, and a
positive one its reading of an input hold check. The gaps measured so far:

.. list-table::
   :header-rows: 1

   * - layout
     - run record
     - gap at SS (ps)
     - gap at FF (ps)
   * - partition 6fe5a42, top 1b5d503
     - "Results of the layouts of 6fe5a42 (partition) and 1b5d503 (top)"
     - -0.555
     - +8.158
   * - eb02629 (run 6)
     - "Top level: ECO by full reroute, three faults found by sign-off, and
       the top's sign-off"
     - -3.5
     - +12.9
   * - ff1adf2
     - "Release 1.1: trials of each change on the run of ff1adf2"
     - -10.763
     - not recorded
   * - 2e96a42 (release 1.1, runs R and S)
     - "Release 1.1: the run of record"
     - -10.134
     - +4.841

The gap swings 8.7 to 16.4 ps between the corners on one layout, because
the two levels' trees scale differently, so no single aim of the top
region's tree closes it at both corners. Wherever the partitions are timing
views, the top level's constraints therefore add an allowance to the
``clk`` inputs' setup budget and take one off their hold budget, each the
largest gap of its sign above plus 2 ps, rounded up to a whole ps: 13 ps on
``-max`` (10.763 ps early) and 15 ps on ``-min`` (12.9 ps late). The
allowances are set from layouts measured before the run that they judge,
never from that run. They tighten the top's input checks by 12 ps (setup)
and 5 ps (hold) over the 1 ps and 10 ps of release 1.1. ``make flat``
holds each layout's gap to them (``scripts/check_port_gap.py``,
``build/flat/port_gap.rpt``, which reads them from the top's SDC): at SS
and FF each input check's overstatement must be within its allowance, and
output setup at SS and output hold at FF within none. A layout whose gap
exceeds an allowance is a miss of that check, and its gap joins the table
above before the next run's allowances are set.

Every output port of both levels carries the kit's slew limit of 320 ps
(``set_max_transition`` in the SDC), since a port has no limit of its own
and the kit's limit binds only the cells' pins. The interface states no
tighter one. The flow's repair holds the ports to it with the cells' pins.

The outputs keep their budgets, because the top's own reading of them is
pessimistic at the corner that decides each check (setup at SS, hold at FF).
Flat timing (section 8.6) counts from the whole block's mean and needs no
allowance.

8.6 Flat timing
~~~~~~~~~~~~~~~

Flat timing (``make flat``) links the final netlists of both levels, reads
the top's extracted parasitics and the partition's once for each instance,
and times the whole block in OpenSTA with the top level's constraints, in
each mode at SS and FF. It fails on a negative slack, on a clock insertion or
skew over its limit (section 9.5), on a register or SRAM clock pin without a
clock arrival in any session, on a port delay that does not count from
the mean of section 8.5, and on a port reference gap beyond the SDC's
allowance (section 8.5).

The sessions read the kit's sequential Liberty through a copy without the
condition ``(ENA) + (!ENA * SE)`` on the clock gates' ``CLK`` to ``GCLK``
arc. With that condition, ``scan_en`` = 1 makes OpenSTA drop the gates'
rising clock arc, and in ``shift`` mode 8,826 of the top's 11,067 ``clk``
pins had no clock arrival in flat timing of the same layouts. The sign-off command reads its own copy of that Liberty
with the same change.

9. Floorplan
------------

9.1 Outline
~~~~~~~~~~~

The block is a rectangle of about 2:1, set from the first synthesis so that
each partition starts at 53% standard-cell utilization: the standard-cell area
of the scan-inserted netlist, taps excluded, over the core area less the SRAM
footprints. The first cut of the plan was 370 x 185 um. West to
east: ``u_part0``, channel, ``u_part1``, channel, ``u_part2``, channel,
``u_part3``, channel, top region. Channels are plain and at most 12 um wide:
repeaters, clock trunk buffers and power, with one exception, the channel
spare cells of section 9.7.

9.2 Partition
~~~~~~~~~~~~~

About 52 x 181 um (die 52.272 x 180.900 um), set from the first synthesis of
23,473 cells. Lane 0 is in the south half and lane 1 in the north half. Each
list SRAM lies against the partition's west edge. Lane 0's SRAM is mirrored
(MY) and lane 1's turned (R180), so both pin edges face east into the lanes'
logic. Data ports and ``rst_n`` are on the east edge (M4), since they come from
the top region at the east end. ``clk`` is mid-width on the south edge (M5),
with ``scan_en``, ``scan_in`` and ``scan_out`` just west of it. Power pins are
on M5. The partition routes M1 to M5.

9.3 Top region
~~~~~~~~~~~~~~

The first synthesis of the top level gives 36,228 cells with 11,163 flops,
against the plan's estimate of 14,000. The egress (12,204 cells, 6,135 flops
for 17 beats of 338 bits), the ingress (12,436 cells, with its 16 multipliers
and three rows of buffering) and the prior buffer (9,707 cells) make up most
of it. The planned size of the top level is revised to 36,000 cells, and the
block's to about 130,000 with four partitions of 23,500.

The eight prior banks stand in two columns of four facing a
central strip with the bank logic. Ingress logic and the egress FIFO with its
read select are east of them beside the east-edge pins, since the FIFO's
output registers drive ``ext_*`` there. Credit and distribution logic are west
of them beside ``u_part3``, sized from the cells that face the partition
pins. The top routes M1 to M7, with one M7 track in four reserved for
chip routing, and M8 and M9 carry power.

9.4 Pins
~~~~~~~~

``clk`` is on the south edge at the southwest corner. ``sym_*``, ``pri_*`` and
``ext_*`` are on the east edge, grouped by interface. ``apb_*``, ``pclk``,
``presetn``, ``scan_*`` and ``rst_n`` are on the south edge near the southwest
corner.

9.5 Clock and power
~~~~~~~~~~~~~~~~~~~

The top trunk runs east from the corner on M6 and M7 to five balanced taps:
the four partitions' ``clk`` pins and the top region's tree root at the middle
of its south edge. The insertion budget is split by branch, so that each
branch takes at most 560 ps from the ``clk`` pin, 35 ps inside the 595 ps
limit:

1. the top region's tree root is reached in at most 250 ps, and its tree
   takes at most 310 ps;
2. each partition's ``clk`` pin is reached in at most 360 ps, and the
   partition's tree takes at most 200 ps.

The top region's split was 240 ps and 320 ps until release 1.0. Its root is
the farthest tap, 322 um of trunk from the ``clk`` pin against 221 um to the
farthest partition's pin, behind the same four trunk stages as every tap and
no padding. Routed, it read 241.0 ps, 32.5 ps over the tree stage's 208.5 ps
on placement parasitics, while the tree below it took 243.5 to 293.9 ps
(release 1.0 layout, trunk reports of the tree and final stages). Meeting
240 ps would take a stage out of that branch alone and unbalance the
trunk's structure, so 10 ps of the tree's share moves to the trunk; the
branch total stays 560 ps.

The partitions' taps are padded to arrive with the top region's registers.
An even split (265 ps to every tap, 270 ps for every tree) does not hold: the
top region's tree over 11,075 sinks behind 36 clock gates took 277 to 350 ps
at SS with LVT clock cells and 231 to 297 ps with SLVT ones, against 151 to
187 ps for a partition's tree (trial on the tree of the layout of commit
1b5d503), so the partitions' taps wait for the top region's tree. The top
level's clock cells (trunk, tree buffers, clock gates) are SLVT for this
reason. Each partition's tree is measured from its ``clk`` pin to every
register and SRAM clock pin, at the slow corner on extracted parasitics, with
the SDC's driving cell on ``clk``. Partition trunks use M4 and M5. At both
levels the trunk (section 9.6 item 2) is routed before the other nets, on
its two layers with a via stack at each pin, and its wires are fixed, so
that the router takes the other nets around them.
At the top level the taps' padding is set by the tree stage against the
placement estimate, then twice against the trunk's own extracted wire
before any other net is routed, each tap by its own measured deficit: once
the trunk is routed, and again after the two repasses, which route trunk
nets left beyond the pin stub reach again and so move their taps. The
rebuilt padding nets are routed as trunk, and two repasses follow each
balance for those of them that the router leaves in a marker. The top
region's tap has a branch buffer and net of its own. No later stage, the
ECO included, changes a trunk cell or wire.

A partition's tree is built by the tree stage to these rules:

1. Clusters. The tree builder groups the register sinks in clusters of 22
   and is given a diameter of 30 um, the half-perimeter of the box of a
   cluster's register locations. Each cluster is a leaf: a leaf buffer and
   its leaf net. The diameter is never widened to meet item 3.
2. Leaf nets only. Every register and SRAM clock pin, spare flops included,
   is on a leaf net, a net whose loads are register or SRAM clock pins
   alone (the tree builder's dummy loads, which drive nothing, aside). The
   tree stage stops on a pin on a branch net. A register left over by the
   clustering hangs on a branch net, one buffer short of the others; with
   clusters of 22 the 3,781 register sinks of release 1.1 leave none
   (3,781 = 171 x 22 + 19).
3. Split of wide leaves. The tree builder fills a cluster to its size
   before it looks at the diameter. After the tree is built, the tree
   stage splits every leaf whose registers span more than the diameter in
   two, by two-means clustering of the registers' locations: a twin of the
   leaf buffer, fed from the leaf buffer's input net, takes the smaller
   group, and each buffer stands at the centre of its group's box. The
   split repeats on each part until no leaf spans more than the diameter.
   Registers do not move. New cells and nets are named
   ``clkbuf_split_<n>_clk`` and ``clknet_split_<n>_clk``. The tree stage
   stops on a leaf still wider than the diameter.

At the top level the tracks on each side of every trunk wire on M6 and M7
are kept free of other nets, so that the routed trunk keeps the
capacitance that its own extraction gave the balance. Each such track gets
a routing blockage one track wire wide and as long as the trunk wire
beside it. Nothing is drawn there, so it is not a shield and adds no
capacitance. A blockage stops one pitch short of any other trunk shape,
supply shape or reserved-track blockage nearer than the next track. The
blockages are drawn once the trunk is routed, before its extraction, and
drawn again for the new wires by every stage that routes a trunk net
again (the balance and the repasses). The root branch to the top region's
tap carries them like every other trunk net, since they can only take
capacitance off it. Every later routing step honours them, and the final
stage removes them with the other routing obstructions before it writes
the DEF. The global route stage reports the south margin's capacity on M6
and M7 with the blockages in place.

A clock pin's insertion delay is the mean of its early and late arrival at
the rising edge, measured from the ``clk`` pin with the SDC's derates (which
cancel in the mean) and driving cell. The 595 ps limit applies to the largest
insertion over all register and SRAM clock pins of both levels, and the
100 ps skew limit to their spread. ``pclk``'s registers are reported apart.
The sign-off figure ``clock_latency_ns`` is the mean of this insertion over a
level's registers, not its largest.

The static IR drop budget of 2.5% per rail is split as 1.0% inside a partition
(fed at its M5 pins) and 1.5% at the top (fed at its M9 pins).

The top reaches each partition's M5 straps through a V5 via at every
crossing of an M6 strap of the same net, and its sign-off ties a hardened
block's current to the centres of the block's supply pin shapes. The
partition therefore writes each strap's pin as one M5 piece per crossing.
A piece reaches half an M6 pitch either side of its crossing and is clipped
to the strap, so the pieces tile the strap and each holds exactly one via
stack. A pin shape that holds no whole crossing, such as the 0.024 um end
stubs at the die's edges, is not written as a pin. The strap metal does not
change. The pieces are written by the partition's power grid stage, so the
partition's database, DEF, abstract and GDS all carry them.

The pieces follow from the numbers below, which both levels use. A change
to any of them, or to the partition's height, is made at both levels
together.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top M6 strap pitch
     - 5.4 um
   * - top M6 strap width and spacing
     - 0.288 um and 0.096 um
   * - top M6 offset: centre of each pair's VSS strap above the top's core
       edge (VDD one width and spacing above it)
     - 1.0 um
   * - top core's south edge
     - y = 0.540 um
   * - origin of every partition instance, all R0
     - y = 4.896 um
   * - VSS crossings, in partition coordinates
     - y = 2.044 + 5.4 k um, k = 0 to 33
   * - VDD crossings, in partition coordinates
     - y = 2.428 + 5.4 k um, k = 0 to 33

Each rail then has 340 pieces (10 straps of 34). Each piece is 5.4 um long
apart from those at the strap ends: 5.128 um and 2.972 um on VDD, 4.744 um
and 3.356 um on VSS, and 4.480 um at the south end of the VSS strap that
starts at y = 0.264 um beside the ``clk`` pin. The instances differ only in
x and the M6 straps cross the whole block, so every piece of every instance
carries a via stack. The top's power grid stage stops if a piece does not
hold exactly one M6 strap of its net. ``scripts/check_supply_vias.py``
(``make measure``) then holds every piece of every instance on the top's
final database to a V5 via of the top's grid whose cut lies inside the
piece, and fails a piece taller than one M6 pitch.

In the ``ir`` check the sign-off command adds the locked bank power of 4.0 mW
to each prior bank's own Liberty power in the workload (2.84 mW), so each
bank carries 6.84 mW where the requirements give 4 mW at full load. This load
is deliberately conservative, and the extra 2.84 mW per bank is not a miss.
Each partition counts with the power of its own sign-off run (36.37 mW in
release 1.1), spread over its 340 pieces per rail. ``scripts/ir_spread.py``
runs the same analysis with the kit's resistances as a cross-check, and
cuts only pin shapes taller than one M6 pitch, of which the pieces have
none. ``scripts/ir_budget.py`` adds the two levels per rail.

Until release 1.1 the partition's pins were its 10 full-height straps and
20 end stubs per rail, so the sign-off ``ir`` check fed each partition at 10
mid-height points and read 2.53% (VDD) and 3.63% (VSS) on the layout of
commit 1b5d503. The run record "Partition supply pins where the top's
current enters" gives the figures with the pieces.

9.6 Manufacturability rules and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Padding. Every standard cell with five or more signal pins (clock and scan
   pins count, scan flops included) has at least one free site on each side
   in its row: no cell with a signal pin stands there. Fill, decap and tap
   cells may.
2. Clock trunks. The clock tree of a level is traced from its ``clk`` pin
   down through buffers and inverters. In a partition, the trunk is the tree
   above the leaf buffers: every tree net whose loads are all buffers or
   inverters (the tree builder's dummy loads are inverters), from the
   ``clk`` pin down to the leaf buffers' inputs. The leaf nets, from the
   leaf buffers to the register and SRAM clock pins, are not trunk. At the
   top level, the trunk runs from the ``clk`` pin to the five taps of
   section 9.5: every net on the path from the pin to a partition's ``clk``
   pin, and every net on the path from the pin to the top region's tree
   root. The root is the first buffer on the branch that serves no
   partition that drives more than one load or a load other than a buffer;
   the buffers ahead of it are the tap's driver and padding. The top
   region's tree below its root is not trunk. Trunk wires and vias lie on
   M6 and M7 at the top level and on M4 and M5 in a partition. The only
   exception is a pin stub or via stack: a shape within four routing
   pitches of a pin of the net (0.192 um in a partition, 0.256 um at the
   top).
3. Reserved tracks. At the top level, every fourth M7 track, counted from the
   platform's first M7 track (x = 0.016 + 0.256 k um from the die's west
   edge), is reserved for chip routing. No wire, via, pin, power or fill shape
   of the block overlaps the 0.032 um footprint centred on it. The block is
   placed R0 or MX, with its origin on a multiple of 0.064 um in x, so that
   its reserved tracks stay on the chip's M7 track grid.
4. Threshold voltages. Cells are LVT and RVT by default, and SLVT only where a
   path needs it, the top level's clock cells among them (section 9.5): at
   most 32% of the standard cells of each level and of the whole block are
   SLVT. Fill, decap and tap cells are not counted.

9.7 Spare cells
~~~~~~~~~~~~~~~

From release 1.1 each level carries spare cells, so that a late fix can be
made in metal alone. The block is made 32 times on the chip; a base-layer
change for each fix would cost a mask set.

1. Mix. A full cluster holds one each of an inverter, a buffer, NAND2,
   NOR2, AOI22, OAI22, XOR2, a 2:1 multiplexer and the design's scan flop
   (SDFHx1), with one TIELO cell. The kit has no 2:1 multiplexer cell that
   synthesis may use; AO22 with the cluster's inverter on the select makes
   one. A channel cluster holds an inverter, a buffer and a TIELO cell.
2. Places. Full clusters stand on a regular grid over the partition's core
   and over the top region, so that every standard-cell site there lies
   within 25 um (Manhattan) of a cluster. The partition master carries its
   clusters, so all four instances have the same. Channel clusters stand
   along each of the four channels over the partitions' height, at most
   25 um apart. These are the only cells in a channel other than
   repeaters, clock trunk buffers and power (section 9.1). The south margin
   holds the clock trunk with its padding, the ``pclk`` feed and port
   buffers; margin clusters stand along it from the core's west edge to the
   top region, at most 32 um apart and three rows above the core's south
   edge, clear of the trunk's spine and tap drivers, so that every
   standard cell of the margins lies within 25 um of a cluster. A margin
   cluster holds combinational spares and a TIELO cell only, or flops on a
   ``pclk`` leaf: a ``clk`` flop there would hang on the trunk (about
   172 ps at SS against the block's latest register at 527.7 ps) or on a
   branch of 157 to 232 um from the top region. Margin spares have M1 and
   M2 pins only and take no M6 track from the trunk. Cover is measured
   from each row site, or each design cell in the margins, to the middle of
   a cluster's cells.
3. Order. The spares go in after the outline and the grid are set and
   before the design's cells are placed, with FIXED placement. The outlines
   do not change. The starting utilization of section 9.1 counts the
   design's cells only; the figure with the spares is reported beside it.
4. Combinational spares. Every input is on the cluster's tie net, driven by
   the cluster's TIELO cell, never by a rail. Outputs drive nothing. The
   cells and their tie nets are do-not-touch; their supplies are connected
   when they are made and again in each level's final stage.
5. Spare flops. D is on the tie net; CLK is on an ungated branch of the
   tree (the net the level's own registers hang on before the tree is
   built); SE, SI and QN are on a scan chain like every other flop. A
   spare flop is not do-not-touch, so hold repair may buffer its chain
   nets; it keeps its cell, SDFHx1, which the stages' comparison holds.
6. Padding. The padding rule of section 9.6 applies to spares as to any
   other cell.
7. Names. A cluster is ``c<column>_<row>`` on a grid (from the south-west),
   ``ch<channel>_<index>`` in a channel (channel 0 east of ``u_part0``,
   index from the south) or ``m<index>`` in the south margin (from the
   west). Its cells are ``spare_<cluster>_<function>``
   (inv, buf, nand2, nor2, aoi22, oai22, xor2, mux2, sdfh, tie) and its tie
   net ``spare_<cluster>_tie_net`` (a netlist may not give a net and an
   instance one name).
8. Map. Each level's hand-off holds a spare map: instance, cell, function,
   location, tie cell, and chain, position and clock for flops. A check holds the
   map to the final database. Every stage after the spares' insertion
   compares its spares with the reference that the insertion wrote.

9.8 Repeatable runs
~~~~~~~~~~~~~~~~~~~

Both levels' flows give equal outputs from equal inputs at the pinned thread
count (8), so that a metal change can be compared layer by layer with its
base. The installed OpenROAD's ``optimize_mirroring`` is not repeatable: the
top's tree stage flipped 20,921 cells in one run and 20,922 in another from
a bit-identical database. Every stage mirrors cells by the flow's own pass
instead, which takes candidates and nets in name order.

9.9 Margins for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix in metal alone moves slack by a few ps, so the top's sign-off
aims at a setup slack of at least +10 ps at SS and a hold slack of at least
+5 ps at FF. These are aims, not limits. The top's flow repairs setup with
10 ps in hand before routing. The ECO after routing repairs with 20 ps of
setup margin and 12 ps of hold margin, because its full reroute took 8.2 ps
off the worst setup path in the layout of 2e96a42 and has moved hold slack
by up to 7 ps.

9.10 Stage order and run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Order. The partition runs synthesis, scan, floorplan, grid, spares,
   global placement, placement, repair, tree, trunk, two trunk repasses,
   global route, detailed route and final stage, and writes its views, one
   session a corner. The top runs synthesis (on a port shell of the
   partition), scan, floorplan, grid, spares, placement, repair, tree,
   trunk, trunk extraction, tap balance, two trunk repasses, trunk
   extraction, tap balance and two trunk repasses again, global route,
   detailed route, extraction, ECO, extraction, threshold flavor stage,
   repeater stage and final stage; every stage from scan on reads the
   partition's views.
2. Routing after the detailed route. The ECO routes every signal net but the
   trunk again on its guides (an incremental route of the changed nets left
   router markers it could not clear and stopped on pins without access).
   The repeater stage routes only the nets it splits: the detailed router
   is shown only the wires that come within 15 um of those nets' guides,
   the split nets must come out routed, with no router marker and within
   10 um of their guides, and otherwise the whole design is routed as
   before.
3. Sign-off. At a release commit ``make signoff`` runs the sign-off command
   once on each level, with the release bars (``--release``). A release run
   compares its figures with the committed record and cannot write it, so
   the record is written beforehand by a working run of the same flow files
   (``make signoff-record``) and committed with them.
4. Threads. Every flow stage runs at the pinned thread count of section 9.8
   (8), and nothing else runs beside the run of record.

10. Figures of this RTL
-----------------------

The figures below follow from the RTL's pipeline and are checked by the
testbenches.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - feedback visit, ``pri_valid`` to ``ext_valid`` in a partition
     - 10 cycles
   * - first pass, ``sym_valid`` to ``ext_valid`` in a partition
     - 12 cycles
   * - credit loop, issue to issue on the same credit
     - 17 cycles
   * - egress FIFO depth
     - 17 beats (2 output registers and 15 ring entries)
   * - first-pass issue to the transfer of its extrinsic beat
     - 15 cycles
   * - P of section 5.5
     - 21 cycles
   * - R_max of section 5.5
     - 491 cycles

The cycle in which ``dmap_sched`` decides an issue is cycle 0. A first-pass
issue loads the distribution registers at its end and reaches the partition
ports in cycle 1. A feedback issue reads the prior banks in cycle 0 (section
6.2), their read data register is loaded at the end of cycle 1, and the
rotation and distribution registers bring it to the partition ports in cycle
3. Both passes leave the partitions in cycle 13. The egress assembles the beat
at the end of cycle 13, queues it at the end of cycle 14, and shows it at
``ext_*`` in cycle 15. A transfer at the end of cycle 15 is seen through the
``ext_ready`` input register in cycle 16, which returns the credit at its end,
so the same credit can issue again in cycle 17. The credit loop is therefore
17 cycles, and the scheduler holds 17 credits and the FIFO 17 beats.

P counts three parts. First, 15 cycles from a first-pass issue to the transfer
of its extrinsic beat. Second, with an odd R, at most 5 cycles from the
transfer of a group's last prior beat to the feedback issue of the group's
first row. Third, 1 cycle, because the first-pass issue of the same row two
frames later must come after that feedback issue. The 5 cycles are reached
when the group's beats 4, 5 and 6 arrive on consecutive cycles. Beat 6 then
enters the prior skid 2 cycles after its transfer and waits for the next write
cycle, and the feedback issue follows in the next feedback cycle. With an even
R, the phase of the feedback cycles can add a sixth cycle, which still meets
the deadline because an even R is then at most 490. The prior skid holds 4
beats and the ingress row buffer 3 rows. With the registered ready outputs of
interface section 1, smaller sizes lose rate.
