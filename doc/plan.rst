Plan
====

The slice is the per-bin part of a frequency-domain 2x2 MIMO equalizer for a coherent receiver. It owns 512 fixed
frequency bins. For each bin it applies a 2x2 matrix of complex taps to the two input polarizations and adapts the
taps from the error spectrum that a neighbouring transform block returns three blocks later:

    out_x[b] = h_xx[b] * x[b] + h_xy[b] * y[b]

    out_y[b] = h_yx[b] * x[b] + h_yy[b] * y[b]

    h_pq[b] <- h_pq[b] + 2^-step_pq * e_p[b] * conj(q_(j-3)[b])

A block is 512 bins at two bins per cycle, so a block takes 256 cycles. The core clock is the 136 GSa/s converter rate
divided by 128, 1.0625 GHz, and the SDC period is 941 ps. What is seen at the ports and registers is specified in
the interface document; this plan gives the structure, the pipeline, the floorplan and the budgets behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``fdeq_slice``
     - one
   * - partition
     - ``fdeq_subfilter``
     - ``u_sf_xx``, ``u_sf_xy``, ``u_sf_yx``, ``u_sf_yy``

Sub-filter pq takes input polarization q and contributes to output polarization p. The four partitions are one
hardened block; they take their role only from what the top connects to them.

.. list-table::
   :header-rows: 1

   * - Sub-filter
     - Spectrum in
     - History half
     - Error
   * - ``u_sf_xx``
     - X
     - X
     - e_x
   * - ``u_sf_xy``
     - Y
     - Y
     - e_x
   * - ``u_sf_yx``
     - X
     - X
     - e_y
   * - ``u_sf_yy``
     - Y
     - Y
     - e_y

Top units:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``fdeq_ingress``
     - Registers the spectrum at the west edge and again at the hub, sends X and Y to the sub-filters that use them,
       rounds every part to 8 bits for the history.
   * - ``u_history``
     - ``fdeq_history``
     - Four history banks as a ring. Block j is written to bank j mod 4; bank (j+1) mod 4, which holds block j-3, is
       read during block j.
   * - ``u_err_ingress``
     - ``fdeq_err_ingress``
     - Captures the error at the north edge, checks its frame, qualifies each word and sends e_x and e_y with the
       matching history half.
   * - ``u_combiner``
     - ``fdeq_combiner``
     - Adds the two products of each output bin, rounds to 10 bits with saturation, registers at the east edge.
   * - ``u_ctrl``
     - ``fdeq_ctrl``
     - Block-mode sequencer, bank and history flags, core side of the register handshake, tap access router, status.
   * - ``u_apb_regs``
     - ``fdeq_apb_regs``
     - APB3 slave and the APB-clock register file, request side of the handshake.

Only the wrappers ``fdeq_sram_256x64``, ``fdeq_clock_gate``, ``fdeq_sync`` and ``fdeq_reset_sync`` instantiate a
macro, a clock gate or a synchronizer.

The partition contains the filter path (tap select, 12-bit rounding with saturation, 10x12 complex multiply per
lane, registered 23-bit products), the update path (7x8 complex gradient per lane, shift by step, add to the tap
that the filter read, saturate to 16 bits, write to the idle bank), the two tap banks, the head buffer and the tap
access port (read-modify-write of one 32-bit tap, because the macro has no write mask).

Lanes
~~~~~

The sizing parameter ``LANES`` is the number of bins that a sub-filter handles per cycle. The build uses
``LANES = 2``. One lane would carry a word only every second cycle and take 512 cycles a block, which misses the
throughput of one block every 256 cycles that the stream needs, because the stream has no ready signal and no gaps.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - ``clk``
     - 941 ps
     - 10 ns
     - everything except the APB slave and register file
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and register file

The two clocks are asynchronous. The modes are ``func`` and ``shift`` (``scan_en`` = 1). The resets ``rst_n`` and
``presetn`` each pass a two-stage synchronizer in their own domain and are then applied synchronously, because the
kit's scan flip-flops have no asynchronous reset. The partitions take the top's synchronized core reset on their
``rst_n``. Every flip-flop that holds control state is on an ungated clock, and ``fdeq_clock_gate`` forces its
clock on while its domain's reset is asserted, so one edge of synchronized reset reaches every control
flip-flop. The minimum reset lengths follow in the interface document.

Exactly four signals cross between the clocks: ``FREEZE`` (one bit, synchronized into ``clk``), the request level
of the register handshake (synchronized into ``clk``, with address, data and direction held stable while it is
high), the acknowledge level (synchronized into ``pclk``, with read data and error held stable), and the core's
reset state (synchronized into ``pclk``).

Pipeline and latency
--------------------

Edges count from the edge that samples spectrum word k at the pins (edge 0). Error word k is sampled at edge 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Spectrum and filter
     - History
     - Error and update
   * - 0
     - ingress register, west edge
     -
     -
   * - 1
     - hub register and word control
     - write data and addresses registered
     -
   * - 2
     - partition input register
     - history bank samples the addresses
     - error register, north edge
   * - 3
     - tap bank samples read address k
     - history output register at the hub
     - hub register with qualification
   * - 4
     - tap register
     -
     - partition error and history registers
   * - 5
     - multiply, partial products
     -
     - gradient register, tap delayed
   * - 6
     - multiply, product
     -
     - new tap register
   * - 7
     - partition output register
     -
     - idle bank samples the write of word k
   * - 8
     - combiner sum at the hub
     -
     -
   * - 9
     - output register, east edge
     -
     -

The latency from the error pins to the tap written is 5 cycles (edge 2 to edge 7), within the limit of 8. The
spectrum leaves 9 cycles after it enters.

Each word carries its block's mode, bank choice, step and qualification through both pipelines, so a block
boundary is not one event: the read side uses the new bank from the edge where word 0 reaches the tap read, and the
write side from the edge where word 0 reaches the tap write.

Head buffer
~~~~~~~~~~~

The filter reads word k at edge 3 and the update writes it at edge 7, so with blocks back to back after a swap the
first reads of block j+1 fall on the bank that is still taking the last writes of block j, and the macro has one
port. The head buffer is a register copy of words 0 to ``HEAD_DEPTH`` - 1, written by every update write of those
words, and

    ``HEAD_DEPTH`` = write edge - read edge = 7 - 3 = 4.

``HEAD_DEPTH`` is derived from the partition's pipeline parameters and fixed before hardening. A stage added on the
update side deepens it by one word.

In each cycle a bank serves one access, and an update write has priority. When the filter's read of word k targets
a bank that the update writes in the same cycle, the read is not issued and the filter takes word k from the head
buffer. This can only happen for k < ``HEAD_DEPTH``. Let block j start at edge s. Its write of word 255 is at
edge s+262, and the next block starts at s+256 or later, so that block's read of word k at edge s+259+k or later
meets a write of block j only if k <= 3.

The head entry then holds block j's word, because every update write of word k < ``HEAD_DEPTH`` also writes the
entry, whichever bank it takes. A later block can overwrite entry k only if it started at edge s+256 or later,
and it does so at its own edge 7+k. A block that still meets block j's writes starts by edge s+259, so it starts
less than 4 edges after any such block, and reads entry k before that block writes it. An interrupted block makes
no swap, so its bank writes go to the bank that the next block does not read. Tap accesses never take a bank with
pending update writes. The partition asserts that no bank sees two accesses in one cycle and that a head-served
read finds a written entry.

This rule replaces a head-valid flag that a block-level swap would set and COMMIT would clear: such a flag changes
state at the wrong edges with blocks back to back (the first reads of a block come before the last write of the
previous one), and the port rule needs no state beyond the pipeline's own tags.

History
~~~~~~~

The history ring has no such clash, because its read and write both lag their word by two edges and always take
different banks. Any realignment of the history is made by registers after the bank output.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample
     - 10-bit signed real and imaginary parts
   * - history sample
     - 8 bits, the input rounded by 2 LSBs (half up) and saturated
   * - error sample
     - 7 bits
   * - tap
     - 16 bits each part, 1.0 = 2^13
   * - filter tap
     - 12 bits, the tap rounded by 4 LSBs (half up) and saturated to +-2047
   * - product
     - 23 bits each part (exact)
   * - output
     - 10 bits, the sum of two products rounded by 9 LSBs (half up) and saturated
   * - gradient
     - e * conj(q), 7x8 complex, exact
   * - delta
     - round(gradient * 2^-step) at the tap LSB, ties away from zero, step 0 to 14; step 15 gives 0
   * - step
     - 4 bits for each sub-filter

The filter tap is saturated symmetrically, because a tap of 32760 to 32767 would otherwise round to 2048 and wrap
to -2048.

Partition interface
-------------------

The partition's ports are all registered on its side: every input goes straight into the partition input register
(edge 2) or the partition error and history registers (edge 4), and every output comes straight from the partition
output register (edge 7) or the tap-access registers. On the top's side each one is driven by or feeds a hub
register. The budgets in the timing section follow from that.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan shift enable and the two chains
   * - ``word_valid``
     - in
     - 1
     - spectrum word present
   * - ``word_addr``
     - in
     - 8
     - word index k (bins 2k and 2k+1)
   * - ``word_mode``
     - in
     - 2
     - block mode: 0 HOLD, 1 UPDATE, 2 COPY
   * - ``word_bank``
     - in
     - 1
     - bank that the filter reads; the update writes the other
   * - ``word_step``
     - in
     - 4
     - this sub-filter's step for the word's block
   * - ``word_data``
     - in
     - 40
     - two complex 10-bit samples, lane l at ``[20l+19:20l]``
   * - ``grad_qual``
     - in
     - 1
     - error word qualified
   * - ``grad_err``
     - in
     - 28
     - two complex 7-bit errors, lane l at ``[14l+13:14l]``
   * - ``grad_hist``
     - in
     - 32
     - two complex 8-bit history samples, lane l at ``[16l+15:16l]``
   * - ``prod_data``
     - out
     - 92
     - two complex 23-bit products, lane l at ``[46l+45:46l]``
   * - ``tap_req``, ``tap_write``, ``tap_bank``
     - in
     - 1 each
     - one-cycle access request, direction, bank
   * - ``tap_bin``
     - in
     - 9
     - bin; word ``tap_bin[8:1]``, lane ``tap_bin[0]``
   * - ``tap_wdata``
     - in
     - 32
     - tap to write, real ``[15:0]``, imaginary ``[31:16]``
   * - ``tap_done``, ``tap_rdata``
     - out
     - 1, 32
     - end of the access and the tap read

A bank word k holds bin 2k at ``[31:0]`` and bin 2k+1 at ``[63:32]``, each with the real part in the low half.

Memories
--------

All 12 memories are ``fakeram_256x64`` (16.72 x 42 um, one port, pins on one long edge on M4, a typical timing
view only): eight tap banks, two in each partition, and four history banks at the top. The kit's simulation model
of this macro ORs a write into the old word, so the project uses its own model, in which a write replaces the word
and a read returns the old word. Timing that rests on the macro's typical-only view is an estimate, and sign-off
derates the macro by 10%.
