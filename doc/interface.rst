Interface
=========

The slice ``fdeq_slice`` filters a stream of frequency-domain blocks with a 2x2 matrix of complex taps for each of
its 512 bins and adapts the taps from an error spectrum. This document gives what is seen at the ports and in the
registers, fully enough to verify the slice from. The partition ``fdeq_subfilter`` is an internal level and its
ports are given in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0625 GHz (941 ps), or 1.125 GHz (888 ps) or 1.2 GHz (833 ps) in the faster grades. Every port
       except the APB is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.

Each reset passes a two-stage synchronizer in its own clock domain and is then applied synchronously. The resets
are independent and may be asserted and released in any order.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 4 rising edges of ``clk``, and ``presetn`` for at least 4 rising edges of
``pclk``. Two edges are taken by the synchronizer. The synchronous reset then lasts at least two edges, and every
control flip-flop takes its reset value at the first of them, because the clock gates are forced on while their
domain's reset is asserted. Datapath registers have no reset. The APB-to-core handshake needs no longer reset,
because each side recovers from a reset of the other (see `Register access`_).

Core reset alone
~~~~~~~~~~~~~~~~

While the core reset is asserted, and on the first three rising edges of ``clk`` after ``rst_n`` rises,
spectrum and error words are ignored. A block may start on the fourth rising edge after ``rst_n`` rises or later.
``spec_out_valid`` is low while the core is in reset and until the first word accepted after it reaches the output.

A core reset returns every pipeline, counter, bank state and the history ring to their reset state. Afterwards the
core is frozen (``FROZEN`` = 1) with ``LOADED`` = 0, so every block is a HOLD block whatever ``FREEZE`` holds, and
the sticky bit ``CORE_RESET`` is set. In the reset bank state bank 0 of every sub-filter is active and bank 1 is
idle. The tap banks keep their contents, except the words that an UPDATE or COPY block in progress had not yet
written, which are undefined. Software loads the idle bank, writes ``COMMIT`` and then clears ``FREEZE``. ``STEP``
returns to its reset value.

Core register accesses (a write of 1 to ``COMMIT``, ``STATUS``, ``STEP`` and the taps) end with ``apb_pslverr``
exactly when they were not carried out. One that ends with ``apb_pslverr`` changed no register, flag or tap and
returned no data. One that ends without it was carried out once. The core answers every access that reaches it,
also while it is in reset, and the APB side waits for that answer. While the APB domain sees the core reset, from
up to 2 cycles of ``pclk`` and 2 of ``clk`` after ``rst_n`` falls until up to 4 cycles after it rises, the APB side
refuses a new core register access at once, with ``apb_pslverr``, and does not pass it to the core.

While the core is in reset it refuses every access that reaches it, and an access that it had taken but not yet
answered, with ``apb_pslverr``. The one exception is a tap access whose bank access was already made: a tap write
whose word reaches the bank at the edge where the reset takes hold, or any tap access whose bank access had
ended, is answered as carried out (a read with its data). An answer that the core had given before the reset
stands. An access set up shortly before ``rst_n`` falls can therefore be carried out before the reset, and one
set up shortly before it rises can be carried out after it. The reset returns ``STEP``, the status flags and the
bank state to their reset values and sets ``CORE_RESET``, so the effect of an access carried out before the reset
is lost there. A tap write carried out before the reset stays in its bank. Software that gets ``apb_pslverr``
while ``CORE_RESET`` is set repeats the access after the reset.

In edges that the ports show: a tap access served 5 or more edges before the edge at which the reset takes hold,
the third rising edge of ``clk`` after ``rst_n`` falls, and any other access served before that edge, except a
COMMIT that is still pending there, is carried out. A tap access served 1 to 4 edges before that edge ends with
``apb_pslverr``. An access served from that edge to the second rising edge of ``clk`` after ``rst_n`` rises ends
with ``apb_pslverr``, and one served from the third to the seventh edge after the rise may.

A read of ``COMMIT`` or a write of 0 to it is answered at once, with ``apb_pslverr`` while the core is seen in
reset. ``CTRL`` is served normally throughout.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the APB register file to its reset values, so ``FREEZE`` becomes 1 and the core freezes at its
next block start (a COPY block if it is adapting, see `Bank protocol`_). The core itself, its ``STEP``, ``STATUS``
and banks are unchanged. The APB side takes the reset at the third rising edge of ``pclk`` after ``presetn`` falls
and leaves it at the third after ``presetn`` rises. ``apb_pready`` is low at every rising edge of ``pclk`` from the
fourth after the fall to the third after the rise, and no transfer is accepted there. Up to the third edge after
the fall the slave has not yet seen the reset, and a transfer that the master drops when it is reset can still be
answered there with ``apb_pready`` high, ``apb_pslverr`` and the read data; the master ignores that answer. A core
access whose request was raised before the third rising edge of ``pclk`` after ``presetn`` falls is completed in
the core, without an answer. One whose request was not yet raised is dropped. No setup phase may be sampled before
the third rising edge of ``pclk`` after ``presetn`` rises, and a transfer set up earlier is never answered. The
first cycle after the APB reset ends is the one whose setup phase is sampled at that third edge. An access started
in the first cycle after the APB reset ends is held with ``apb_pready`` low until the core has finished any access
from before the reset, and is then served normally.

Spectrum ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``spec_in_valid``
     - in
     - 1
     - Word present on ``spec_in_data``
   * - ``spec_in_first``
     - in
     - 1
     - First word of a block; read only with ``spec_in_valid``
   * - ``spec_in_data``
     - in
     - 80
     - Four complex 10-bit samples
   * - ``spec_out_valid``
     - out
     - 1
     - Word present on ``spec_out_data``
   * - ``spec_out_first``
     - out
     - 1
     - First word of a block
   * - ``spec_out_data``
     - out
     - 80
     - Four complex 10-bit samples

A word holds sample s = 0 to 3 at ``data[20s+19:20s]``, with the real part in ``[20s+9:20s]`` and the imaginary
part in ``[20s+19:20s+10]``, both two's complement. The samples are X bin 2k, X bin 2k+1, Y bin 2k and Y bin 2k+1
for word k. The output word has the same layout, with the X output polarization in samples 0 and 1 and Y in
samples 2 and 3.

Framing
~~~~~~~

A block is 256 words with ``spec_in_valid`` high on consecutive rising edges, the first of them with
``spec_in_first`` high. Word k carries bins 2k and 2k+1. Blocks may be separated by any number of idle cycles,
including none. At each edge with ``spec_in_valid`` high:

* ``spec_in_first`` high starts a new block with word 0. A block that had not reached word 255 is interrupted.
* ``spec_in_first`` low inside a block gives the next word of that block. Word 255 completes the block.
* ``spec_in_first`` low outside a block (after word 255 or after an interruption) is a stray word. It is dropped
  and sets ``SPEC_FRAME``.

``spec_in_valid`` low inside a block interrupts it. An interrupted block sets ``SPEC_FRAME``. Its words are
filtered and sent out as usual, its update writes take place for the words received, but it makes no bank swap,
and the history ring still advances past it.

Each accepted word leaves on ``spec_out_*`` 9 cycles after it was sampled: the word sampled at edge n is driven
from edge n+9, so a receiver samples it at edge n+10. ``spec_out_first`` marks word 0 of each block. While
``spec_out_valid`` is low, ``spec_out_first`` and ``spec_out_data`` are 0. The stream is never stalled, so one
block every 256 cycles is accepted and delivered.

Filter
~~~~~~

For each bin b the outputs are

    out_x[b] = h_xx[b] * x[b] + h_xy[b] * y[b]

    out_y[b] = h_yx[b] * x[b] + h_yy[b] * y[b]

using the taps of the active bank of each sub-filter. Each tap part (16 bits, 1.0 = 2^13) is first rounded by 4
LSBs and saturated to -2047 to +2047 (the filter tap). Each complex product is exact (23-bit parts). The two
products of an output are added, rounded by 9 LSBs and saturated to -512 to +511. Rounding here and at the history
means round half up: add half an LSB of the result, then shift right arithmetically.

From release 1.3, the sticky bit ``OUT_SAT`` records that the output was clamped. It is set at the edge from which
an output word is driven with ``spec_out_valid`` high, when any of its eight parts was clamped, that is, when its
rounded value lay outside -512 to +511. A part that rounds to exactly -512 or +511 is not clamped, and an output
cycle with ``spec_out_valid`` low never sets the bit.

From release 1.5, the sticky bits ``OUT_SAT_X`` and ``OUT_SAT_Y`` tell which output polarization was clamped. They
are set at the same edge and by the same rule as ``OUT_SAT``, ``OUT_SAT_X`` when one of the four parts of out_x
(samples 0 and 1, real and imaginary) was clamped, and ``OUT_SAT_Y`` when one of the four parts of out_y (samples
2 and 3) was. A word that clamps both outputs sets both bits, and a cycle with ``spec_out_valid`` low sets neither.
After a ``STATUS`` write that clears all three bits together, ``OUT_SAT`` equals ``OUT_SAT_X`` OR ``OUT_SAT_Y`` at
every later edge, also across core resets, until a write clears one or two of the three but not all of them.
Release 1.5 adds no port and changes no cycle at any port and no other register.

The two bits name the outputs, not the inputs. Each output adds both input polarizations through the active taps,
so with crossed taps (h_xy and h_yx large, h_xx and h_yy zero) a hot Y input clamps out_x and sets ``OUT_SAT_X``
alone. Software that sets the gains ahead of the slice maps the bits to the inputs through the taps that it has
committed. Note that a real tap of 8192 (1.0) passes a 10-bit input unchanged, so it never clamps one alone.

Error port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``err_in_valid``
     - in
     - 1
     - Error word present
   * - ``err_in_first``
     - in
     - 1
     - First word of an error block; read only with ``err_in_valid``
   * - ``err_in_data``
     - in
     - 56
     - Four complex 7-bit error samples at ``data[14s+13:14s]``, real part low: e_x bin 2k, e_x bin 2k+1,
       e_y bin 2k, e_y bin 2k+1

Error block j-3 belongs to spectrum block j. Its word k must be on the pins exactly two cycles after word k of
spectrum block j, with ``err_in_first`` on word 0: the error word of spectrum word k is sampled at edge n+2 when
that spectrum word is sampled at edge n. This edge is the word's error slot.

* At the slot of word 0, ``err_in_valid`` and ``err_in_first`` both high align the error block. ``err_in_valid``
  high with ``err_in_first`` low there is a misaligned word: it sets ``ERR_FRAME`` and leaves the block unaligned.
  ``err_in_valid`` low leaves the block unaligned and sets nothing.
* ``err_in_first`` high with ``err_in_valid`` at any other edge sets ``ERR_FRAME``, and that word and the rest of
  the block whose error slots have begun, if any, are unaligned.
* Error words in cycles that are not a slot are otherwise ignored.

Error word k is qualified when ``err_in_valid`` is high at its slot, its block is aligned, and the history bank
that holds spectrum block j-3 is valid (see `History`_). An unqualified word gives a zero delta.

Update
~~~~~~

In an UPDATE block, each sub-filter pq writes every word of its idle bank with

    h_pq[b] <- h_pq[b] + delta,   delta = round(e_p[b] * conj(q_(j-3)[b]) * 2^-step_pq)

where h_pq[b] is the tap that the filter used for the same bin in this block, e_p is the error of output
polarization p (x for ``xx`` and ``xy``, y for ``yx`` and ``yy``), q_(j-3) is the 8-bit history sample of input
polarization q, and the product is exact. The rounding is to the nearest integer at the tap LSB, with ties away
from zero. Step 15 gives a zero delta for that sub-filter (the words are still written). Each new tap part is
saturated to -32768 to +32767. The delta is zero for an unqualified word and in a COPY block. The latency from the
error pins to the tap written is 5 cycles: the error word sampled at edge n is written into the bank at edge n+5.

History
~~~~~~~

Each input sample is rounded by 2 LSBs (round half up) and saturated to 8 bits, -128 to +127, and kept for four
blocks in a ring of four history banks. Block j, counted from 0 at the first block after a core reset and
including interrupted blocks, is written to bank j mod 4, and during block j bank (j+1) mod 4, which holds block
j-3, is read for the error. Each bank has a valid flag:

* cleared by a core reset, by every COMMIT swap, and when a block starts writing the bank,
* set when that block completes (at the edge after the one that samples its word 255), so an interrupted block
  leaves it clear.

A COMMIT swap clears all four flags after any flag that a completing block sets in the same or an earlier cycle,
so the three blocks that start with or after the swap see no qualified error. The flag that qualifies block j's
errors is the one of bank (j+1) mod 4 as it is when block j starts.

Bank protocol
-------------

Each sub-filter has two banks of 512 taps. At any time one bank is active, read by the filter, and the other is
idle, written by the update or by software. Where this section speaks of the banks, the four sub-filters act
together.

The core keeps these flags, readable in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Flag
     - Reset
     - Meaning
   * - ``LOADED``
     - 0
     - The active banks hold taps that software has committed. Set by COMMIT, cleared only by a core reset.
   * - ``FROZEN``
     - 1
     - The idle banks may be read and written by software. Cleared when an UPDATE block starts.
   * - ``CORE_RESET``
     - 1
     - Sticky: a core reset has taken place since software last cleared the bit.
   * - ``OUT_SAT``
     - 0
     - Sticky: an output word has been clamped since software last cleared the bit (from release 1.3, see
       `Filter`_).
   * - ``OUT_SAT_X``
     - 0
     - Sticky: out_x has been clamped since software last cleared the bit (from release 1.5, see `Filter`_).
   * - ``OUT_SAT_Y``
     - 0
     - Sticky: out_y has been clamped since software last cleared the bit (from release 1.5, see `Filter`_).

The bank protocol acts at the edge after the one that samples a word. A block starts at the edge after the one
that samples its word 0 and completes at the edge after the one that samples its word 255. It is in progress from
its start until 8 edges after the edge that samples its last word, one edge after that word's update write. This
holds for every mode and for interrupted blocks.

Block modes
~~~~~~~~~~~

At each block start the core chooses the block's mode from ``FREEZE`` (as synchronized into the core clock at that
edge) and its flags. The first row that applies is taken.

.. list-table::
   :header-rows: 1

   * - Mode
     - When
     - Filter
     - Update
     - When the block completes
   * - UPDATE
     - ``FREEZE`` = 0 and ``LOADED`` = 1
     - active bank
     - writes every word of the idle bank
     - the banks swap
   * - COPY
     - ``FREEZE`` = 1 and ``FROZEN`` = 0
     - active bank
     - writes every word of the idle bank with a zero delta
     - the banks swap and ``FROZEN`` is set
   * - HOLD
     - otherwise
     - active bank
     - none
     - nothing

A block completes at the edge after the one that samples its word 255, and the swap and the setting of ``FROZEN``
in the last column take effect at that edge for the choices that follow; the words already in flight keep their own
bank choice. A COMMIT that is applied at a block start (see `COMMIT`_) is applied first, so that block's mode is
chosen with ``LOADED`` = 1. An UPDATE block clears ``FROZEN`` when it starts, and a COMMIT or tap access that
reaches the core at that edge is refused. ``FROZEN`` is also set at any edge where ``FREEZE`` is 1, no block is in
progress and none starts, so a freeze with the stream idle, or after the stream stops, takes effect at once. In
that case, when the last block was an UPDATE block, the idle banks hold the taps from one update earlier than the
active ones. After a COPY block both banks hold the same taps. A COPY block that is interrupted makes no swap and
leaves ``FROZEN`` clear. If the next block starts while the interrupted one is still in progress, or at the first
edge after it, it is a COPY block again. Otherwise ``FROZEN`` is set when the interrupted block ends, and the idle
banks hold the active taps in the words that the interrupted block wrote and the taps from one update earlier in
the others. With ``FROZEN`` already set, a block is never a COPY block, so taps that software has loaded into the
idle banks are never overwritten before COMMIT.

The mode, bank choice, step and qualification travel with each word through the pipeline, so the last words of a
block and the first words of the next one may be in flight together and each uses its own block's values.

COMMIT
~~~~~~

Writing 1 to ``COMMIT`` is accepted only while ``FROZEN`` is 1; otherwise the write ends at once with
``apb_pslverr`` and has no effect. An accepted COMMIT is pending until the next block start, or until an edge at
which no block is in progress, whichever comes first. At that edge the banks of all four sub-filters swap,
``LOADED`` is set, and the four history valid flags are cleared. A block that starts at that edge already uses the
new active banks. A COMMIT served at the edge where a block starts is applied at the next block start or at the
first edge with no block in progress. The APB write completes only after the swap, so it can last up to a block and
8 cycles. A COMMIT that has reached the core is applied even if an APB reset ends the transfer; a core reset drops
it.

Tap access
~~~~~~~~~~

The taps are read and written one at a time through the APB window (see `Registers`_). An access always takes the
idle bank of its sub-filter. The core accepts it only while ``FROZEN`` is 1 and no UPDATE or COPY block is in
progress; the access then completes, with ``apb_pready`` low until it is done. Otherwise, and while the core is in
reset, it ends with ``apb_pslverr``, a write has no effect and a read returns 0. A read returns the tap; a write
replaces one tap and leaves the other tap of the same bank word unchanged.

HOLD blocks may run during an access, since they read only the active banks. If ``FREEZE`` has been cleared while
``FROZEN`` is still 1 (after COMMIT, with the stream idle), an access is still accepted, and the first UPDATE block
then overwrites the idle banks, the accessed tap included. An access accepted at the edge before that block starts
completes before the block's first write.

Resources where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Block completion and block start at the same edge
     - Cannot happen: word 255 and word 0 of the next block are sampled at different edges.
   * - COMMIT pending and a block start
     - The swap is made at that edge and the starting block uses the new active banks and sees cleared history flags.
   * - COMMIT swap and a history flag set by a completing block
     - The clear wins.
   * - ``FREEZE`` changing near a block start
     - The block takes the value that the synchronizer gives at its start edge; either value is a valid outcome. A
       ``CTRL`` write sets ``FREEZE`` at the ``pclk`` edge that samples its setup phase, and a block that starts at
       the third ``clk`` edge after that edge, or later, takes the new value. In the layout that edge can be the
       fourth.
   * - ``STEP`` written during a block
     - The block keeps the steps taken at its start; the new value applies from the next block start. A write
       served at the edge where a block starts applies from the next block start.
   * - Write-one-to-clear of a sticky bit and a new event at the same edge
     - The bit stays set.
   * - Tap access and the filter
     - Never on one bank: the filter reads the active bank, the access the idle one.
   * - Tap access and update writes
     - Never together: the access is refused while an UPDATE or COPY block is in progress.
   * - The update's last writes of a block and the filter's first reads of the next block
     - On one bank after a swap. The write takes the bank, and the filter takes words 0 to 3 from the head buffer
       (see the plan). Seen from the ports, the filter always uses the tap that the previous block wrote.

Registers
---------

APB3, 32-bit data, byte addresses on ``apb_paddr[15:0]``; ``apb_paddr[1:0]`` are ignored. Accesses to ``CTRL`` and
reads of ``COMMIT`` are served in the APB clock domain without wait states. All other registers are in the core
clock domain, reached through a request and acknowledge handshake, and the access holds ``apb_pready`` low until
the core answers (a few cycles of ``pclk``; COMMIT can take longer). ``apb_pslverr`` is valid with ``apb_pready``.
``apb_prdata`` is 0 except in the cycle that completes a read. An address not listed ends without wait states, with
``apb_pslverr``, reads 0 and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - 0 ``FREEZE``
     - RW
     - 1
     - Freeze adaptation at the next block start. Reset by the APB reset only.
   * - 0x0004
     - ``COMMIT``
     - 0 ``COMMIT``
     - W
     - 0
     - Write 1 to swap the banks (see `COMMIT`_). Writing 0 has no effect. Reads 0.
   * - 0x0008
     - ``STATUS``
     - 0 ``FROZEN``, 1 ``LOADED``
     - R
     - 1, 0
     - Live flags of the core.
   * -
     -
     - 8 ``CORE_RESET``, 9 ``SPEC_FRAME``, 10 ``ERR_FRAME``
     - R, W1C
     - 1, 0, 0
     - Sticky: a core reset; an interrupted spectrum block or a stray word; a misaligned error word.
       ``SPEC_FRAME`` and ``ERR_FRAME`` are set at the edge after the one that samples the word that causes it;
       for an interruption by ``spec_in_valid`` low, after the first edge with it low.
   * -
     -
     - 11 ``OUT_SAT``
     - R, W1C
     - 0
     - Sticky: a clamped output word (from release 1.3).
   * -
     -
     - 12 ``OUT_SAT_X``, 13 ``OUT_SAT_Y``
     - R, W1C
     - 0, 0
     - Sticky: a clamped part of out_x; a clamped part of out_y (from release 1.5). Reset by the core reset only.
   * - 0x000C
     - ``STEP``
     - 3:0 ``STEP_XX``, 7:4 ``STEP_XY``, 11:8 ``STEP_YX``, 15:12 ``STEP_YY``
     - RW
     - 0xFFFF
     - Step of each sub-filter, 0 to 15. Reset by the core reset only.
   * - 0x8000 to 0x9FFC
     - ``TAP``
     - 15:0 real, 31:16 imaginary
     - RW
     - undefined
     - Tap of sub-filter ``apb_paddr[12:11]`` (0 xx, 1 xy, 2 yx, 3 yy), bin ``apb_paddr[10:2]``, in its idle bank.

Unused bits read 0 and ignore writes.

Register access
~~~~~~~~~~~~~~~

A core access is passed to the core by a four-phase handshake: the APB side raises a request with the address and
data held stable, the core acts and raises an acknowledge with the read data and error, and both return low before
the next access. The core answers a request at once while it is in reset (see `Core reset alone`_). After its reset
it acts on a request only after it has seen the request low once, so a request that was high when the reset ended
is answered with an error and not carried out. The APB side waits for the acknowledge to return low before it
raises a new request, also after an APB reset.

A core access is served at one rising edge of ``clk``. The APB side raises the request at the ``pclk`` edge that
samples the setup phase (``apb_psel`` high, ``apb_penable`` low), or, when it still sees the acknowledge of the
previous core access there, at the first later ``pclk`` edge that sees it low. After an APB reset the APB side
sees the acknowledge high until the fifth rising edge of ``pclk`` after ``presetn`` rises, and raises no request
before that edge. The synchronizer takes the request
at the first ``clk`` edge after it arrives, the core copies it at the second edge after that and serves it at the
third. In the RTL the access is therefore served at the fourth ``clk`` edge after the ``pclk`` edge that raised the
request. A ``STATUS`` read returns the flags as they stood before the edge that serves it, and a ``STATUS`` write
clears its bits at that edge.

Reads and writes of every core register pass the same request flip-flop, synchronizer and copy. Two accesses whose
requests rise in the same phase of ``pclk`` against ``clk``, such as a ``STATUS`` read and a ``STATUS`` write, are
therefore served at the same edge counted from the edge that raised each request. In the layout, the delay from
the request flip-flop to the synchronizer and the insertion delays of both clocks move the phase at which that
count steps by one edge, by the same amount for every access. A request that reaches the synchronizer within the
setup and hold window of its first stage is taken at either of two adjacent edges, each access on its own, and two
accesses set up in that phase can be served one edge apart in either order. In RTL simulation the window is the
instant of a ``clk`` edge, and a ``pclk`` edge at that instant is ordered by the simulator.

The table gives a sticky bit of ``STATUS`` that is 0 before an event, for a read served at edge n, or for a write
of 1 to the bit served at edge n.

.. list-table::
   :header-rows: 1

   * - Event
     - The read returns
     - The bit after the write
   * - at edge n-1 or earlier
     - 1
     - 0, until the next event
   * - at edge n
     - 0
     - 1
   * - at edge n+1 or later
     - 0
     - 1 from the event on

Where a clear meets an event at its edge, a read served at that edge does not yet show the event, and the bit,
which stays set, is read as 1 from edge n+1 on.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; held low in functional operation
   * - ``scan_in``
     - in
     - 10
     - Chains 0 to 9
   * - ``scan_out``
     - out
     - 10
     - Chains 0 to 9

Chains 0 to 7 run through the four sub-filters (two each: xx 0 and 1, xy 2 and 3, yx 4 and 5, yy 6 and 7), chain 8
holds the top's core-clock flip-flops and chain 9 its APB-clock flip-flops. The flip-flops are mux-D with an
inverting output, so each chain inverts. In shift mode both clocks run at 10 ns. The chains are inserted after
placement; in the RTL the scan outputs are 0. Outside shift mode each ``scan_out`` bit shows the last flip-flop of
its chain, which holds datapath state without a reset, so it has no defined value after reset and is read only in
shift mode.
