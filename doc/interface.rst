Sorong-DMAP interface
=====================

This document gives what is seen at the ports and registers of
``sorong_dmap`` and of its partition ``dmap_part``, fully enough to verify
the block from it. Arithmetic, order and rates are in "Sorong-DMAP
specification", cited here by section.

1. Top level ports
------------------

Every data interface is valid/ready. A transfer takes place in a cycle where
valid and ready are both high at the rising edge of ``clk``. A source holds
its valid and data until the transfer. Every input is registered before use.
``sym_ready`` and ``pri_ready`` come straight from registers. ``ext_valid``,
``ext_data``, ``ext_pass`` and ``ext_last`` come from the egress FIFO's
registers through its read select, with no path from an input port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low (specification, section 8.2)
   * - ``sym_valid``
     - in
     - 1
     - clk
     - symbol beat valid
   * - ``sym_ready``
     - out
     - 1
     - clk
     - symbol beat accepted
   * - ``sym_data``
     - in
     - 128
     - clk
     - four symbols; symbol i at [32i +: 32], dimensions XI, XQ, YI, YQ as
       8-bit two's complement at bits 0, 8, 16 and 24 of the symbol
   * - ``sym_last``
     - in
     - 1
     - clk
     - high on the frame's last beat (beat 255)
   * - ``pri_valid``
     - in
     - 1
     - clk
     - prior beat valid
   * - ``pri_ready``
     - out
     - 1
     - clk
     - prior beat accepted
   * - ``pri_data``
     - in
     - 192
     - clk
     - 32 priors, slot k at [6k +: 6], 6-bit two's complement
   * - ``pri_last``
     - in
     - 1
     - clk
     - high on the frame's last prior beat (beat 223)
   * - ``ext_valid``
     - out
     - 1
     - clk
     - LLR beat valid
   * - ``ext_ready``
     - in
     - 1
     - clk
     - LLR beat accepted
   * - ``ext_data``
     - out
     - 336
     - clk
     - 56 LLRs; LLR b of symbol 8s + q at [42q + 6b +: 6]
   * - ``ext_pass``
     - out
     - 1
     - clk
     - 0 for first-pass LLRs, 1 for feedback-pass extrinsics
   * - ``ext_last``
     - out
     - 1
     - clk
     - high on the last beat (row 127) of each pass of each frame
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - high except in reset; every access takes two cycles
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - high in the access phase of an access to an unmapped address
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - clk, pclk
     - scan chain inputs (specification, section 8.4)
   * - ``scan_out``
     - out
     - 20
     - clk, pclk
     - scan chain outputs

2. Transfers
------------

2.1 Symbols
~~~~~~~~~~~

Frames are 256 beats. The block counts beats from reset. The first beat
accepted after reset is beat 0 of frame 0. ``sym_ready`` is low in reset,
after a ``clk`` reset until the first settings transfer has arrived, while the
ring is full (specification, section 5.5), while the ingress skid is full, and
at a frame's first beat while its settings entry is in use (section 5.8). Because
``sym_ready`` comes from a register, these conditions are judged for the next
beat and, while ``sym_ready`` is high, also for the beat after it, so
``sym_ready`` can fall one beat early.

2.2 Priors
~~~~~~~~~~

Frames are 224 beats, in the order of specification section 5.2. At full
rate the prior port takes 7 beats in every 8 cycles, which is the 224 beats
of a frame in its 256 cycles. Prior frame f
belongs to symbol frame f. Priors may arrive before the symbols of their frame.
``pri_ready`` is low in reset, while the prior skid is full, and while the
rows that the next beat would write still hold priors of frame f - 2 that the
feedback pass has not read. As for ``sym_ready``, the conditions
are judged for the next beat and, while ``pri_ready`` is high, for the beat
after it, so ``pri_ready`` can fall one beat early.

2.3 Extrinsics
~~~~~~~~~~~~~~

One beat leaves for each lane row of each pass. Within a pass, beats leave in
frame and row order. The two passes interleave in an order that depends on
the timing of both inputs, and is free. At full rate the passes alternate.
Nothing is dropped while ``ext_ready`` is low, and ``ext_data``, ``ext_pass``
and ``ext_last`` hold while ``ext_valid`` is high and ``ext_ready`` is low.
While ``ext_valid`` is low, ``ext_data``, ``ext_pass`` and ``ext_last`` are
undefined.

2.4 Throughput
~~~~~~~~~~~~~~

With ``sym_valid`` and ``ext_ready`` held high and priors returned within the
round trip R_max of specification section 5.5, the block accepts one symbol
beat and emits one extrinsic beat every cycle. It then completes four symbols
a cycle in both passes: 4,000 symbols per 1,000 cycles. After ``ext_ready`` has
been low, the stream can leave one empty cycle before it runs at one beat a
cycle again.

3. Registers
------------

Addresses are byte addresses. An access to any other address, or with
``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr`` high, reads 0 and
writes nothing. Writes to read-only registers are ignored without an error.
Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444D4150
     - identification ("DMAP")
   * - 0x004
     - FRAME_CFG
     - RW
     - 0x00001F10
     - [7:0] NOISE_GAIN (G), [12:8] CLIP (K)
   * - 0x008
     - STATUS
     - RW1C
     - 0
     - [0] SYM_FRAMING, [1] PRI_FRAMING; sticky, cleared by writing 1
   * - 0x00C
     - CFG_STATE
     - RO
     - 0
     - [0] APPLIED (specification, section 7.2)

3.1 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~

1. A write to FRAME_CFG while a settings transfer is under way changes only
   the register. The held register keeps the older value, and the next
   transfer carries the new one. APPLIED is 0 from the write until that
   transfer completes (specification, section 7.2).
2. A write of 1 to a STATUS bit in the same cycle as the status transfer sets
   it leaves the bit set. No event is lost.
3. A frame's first symbol beat accepted in the same cycle as a settings
   transfer arrives in the ``clk`` domain uses the older settings.

4. Partition ports
------------------

``dmap_part`` has the parameter ``LANES`` (1 or 2, default 2). Lane l's fields
lie at the offsets given. Every data input and output is registered at the
boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``sym_valid``
     - in
     - 1
     - first-pass work for one lane row
   * - ``sym_idx``
     - in
     - 8
     - list address {frame parity, s}
   * - ``sym_data``
     - in
     - 64 x LANES
     - lane l at [64l +: 64]; dimension d as 16-bit scaled value ys at
       [16d +: 16]; ys is y * G for an 8-bit y and the issue's ``sym_gain``,
       and other values are outside the contract
   * - ``sym_gain``
     - in
     - 8
     - the frame's noise gain G
   * - ``sym_clip``
     - in
     - 5
     - the frame's clip magnitude K
   * - ``pri_valid``
     - in
     - 1
     - feedback work for one lane row
   * - ``pri_idx``
     - in
     - 8
     - list address {frame parity, s}
   * - ``pri_data``
     - in
     - 42 x LANES
     - lane l at [42l +: 42]; prior b at [6b +: 6]
   * - ``pri_clip``
     - in
     - 5
     - the frame's clip magnitude K
   * - ``ext_valid``
     - out
     - 1
     - one LLR set per lane
   * - ``ext_pass``
     - out
     - 1
     - 0 first pass, 1 feedback
   * - ``ext_data``
     - out
     - 42 x LANES
     - lane l at [42l +: 42]; LLR b at [6b +: 6]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, not registered
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Timing: ``ext_valid`` follows ``pri_valid`` by 10 cycles and ``sym_valid`` by
12 cycles (specification, section 6.1). ``sym_valid`` and ``pri_valid`` must
never be high in cycles an even number of cycles apart (section 6.3). The
partition has no backpressure.

1. ``pri_valid`` for list address a comes at least 8 cycles after the
   ``sym_valid`` that wrote a, and the next ``sym_valid`` to a comes after that
   ``pri_valid``. A row may be written again before it is read, and read more
   than once. A read returns the last write issued at least 8 cycles before
   it.
2. ``dmap_part`` ignores ``sym_valid`` and ``pri_valid`` up to and including
   the first cycle in which ``rst_n`` is high at its port.
3. While ``ext_valid`` is low, ``ext_pass`` is 0 and ``ext_data`` is
   undefined.
4. One cycle of ``rst_n`` low resets the partition. At the rising edge of
   ``clk`` after the first one at which ``rst_n`` is low, all work in flight is
   dropped, including work whose valid was sampled at that first edge.
   ``ext_valid`` is low from that edge until work issued after the reset comes
   out; an output shown before that edge is valid. After a reset, the slot
   rule applies only to valids sampled after it.

In the top level, partition p gets symbols 8s + 4l + p of row s, lane l, and
its ``ext_data`` lane l fills ``ext_data`` symbol q = 4l + p of the beat.
