Plan
====

The slice is the per-bin part of a frequency-domain 2x2 MIMO equalizer for a coherent receiver. It owns 512 fixed
frequency bins. For each bin it applies a 2x2 matrix of complex taps to the two input polarizations and adapts the
taps from the error spectrum that a neighbouring transform block returns three blocks later:

    out_x[b] = h_xx[b] * x[b] + h_xy[b] * y[b]

    out_y[b] = h_yx[b] * x[b] + h_yy[b] * y[b]

    h_pq[b] <- h_pq[b] + 2^-step_pq * e_p[b] * conj(q_(j-3)[b])

A block is 512 bins at two bins per cycle, so a block takes 256 cycles. The core clock is the 136 GSa/s converter rate
divided by 128, 1.0625 GHz, and the SDC period is 941 ps. A second speed grade of 1.125 GHz (888 ps) serves 72 GBd
systems from the same layouts (see Speed grade 1.125 GHz). What is seen at the ports and registers is specified in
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
     - 941 ps (888 ps in the 1.125 GHz grade, 833 ps in the 1.2 GHz grade)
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

From release 1.1, a core register access ends with ``apb_pslverr`` exactly when it was not carried out. The core
decides this, and the APB side only relays the core's answer. The request synchronizer and the handshake state
(``hub_state_q``, ``hub_ack_q``) have no core reset, so the core keeps answering while it is reset. In reset it
refuses every request that it has not answered yet, except a tap access whose bank access is made. The hub knows
that from a copy of the sub-filter's tap sequence (request, bank read, capture, write back), which has the
sub-filter's reset, since the write back reaches the bank even at an edge where the reset takes hold. The APB
side refuses a new access at once while it sees the core reset, which raises no request.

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

Sizes
-----

The first synthesis of each level (slow corner, RVT first, registers kept as written) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at first synthesis
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - Macro area (um2)
   * - ``fdeq_subfilter``
     - 22,000
     - 7,430
     - 1,255
     - 9
     - 1,041
     - 1,376
   * - ``fdeq_slice``, own logic
     - 9,000
     - 3,105
     - 889
     - 4
     - 454
     - 2,752

``LANES`` is 2, the largest value that the specification allows and the one nearest the planned sizes. One lane
would halve the filter and update datapaths, moving the partition further from 22,000 cells, and would miss the
throughput. The planned sizes were estimates. The design holds no logic beyond its function, so the slice is smaller
than planned: with scan, clock tree and repair buffers, 4 x 9,030 + 7,238 = 43,358 placed cells (runs r07 and r08),
against about 97,000 in the requirements. The floorplans are sized from the synthesized area, not from the estimate.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``c0addba``. A later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, named in its commit. At the freeze the die outlines are 100.44 x 51.30 um (5,152.6 um2) for the
partition, from its first synthesis at 52% starting utilization, and 212.76 x 152.82 um (32,514 um2) for the top.
Both configurations hold the die area to these outlines as goals.

Partition floorplan
-------------------

The partition is a landscape rectangle of about 2:1. Its core is sized from the synthesized cell area, the scan
swap and the two tap banks at 52% starting utilization: 1,041 um2 of cells, about 92 um2 more for the scan flops and
1,404 um2 of banks give a core of 98.28 x 49.14 um and a die of 100.44 x 51.30 um (52.5%). The tap banks sit flush
against the outer edge (the top of the R0 master), 28 um apart either side of the middle, MY on the left and R0 on
the right, so their pins face each other. The filter and update datapath lies between and below them, and the
boundary registers are fenced in a strip of 16 rows along the pin edge. Every pin lies on the spine-facing edge
(the bottom of the R0 master) in the half nearer the hub (the right half), with ``clk`` at the inner corner. The
power grid has M1 rails and M5 and M6 straps, with the supply pins on M6, each in pieces, one for each M5 strap of its net.


Top floorplan
-------------

The top is a rectangle of four partitions in a 2x2 array, a horizontal spine between the two rows and a channel
between the two columns. The partitions stand flush with the outer edges of the die. The core stops one row short
of the die at the top and bottom, so that the supply rails of its edge rows stay inside the die. Every size below
is computed by the flow from the partition's abstract, so a new partition outline moves the whole floorplan with
it.

Outline
~~~~~~~

With the partition of 100.44 x 51.30 um the die is 212.76 x 152.82 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
     - Pin edge
   * - ``u_sf_xx``
     - R0
     - 0, 101.52
     - south, east half
   * - ``u_sf_xy``
     - MY
     - 112.32, 101.52
     - south, west half
   * - ``u_sf_yx``
     - MX
     - 0, 0
     - north, east half
   * - ``u_sf_yy``
     - R180
     - 112.32, 0
     - north, west half

The die width is twice the partition width plus the channel. It must be a whole number of sites (0.054 um), so
that the rows fill the die, and 0.024 um more than a whole number of M5 pitches (0.048 um), so that the pins of the
mirrored partitions fall on the top's M5 tracks as those of the others do. Both hold at 0.216 um plus a multiple
of 0.432 um, and the channel is the widest such value within the limit of 12 um, which gives 11.88 um. The die
height is twice the partition height plus the spine, a whole number of rows (0.27 um).

Spine
~~~~~

The spine carries the signals between the edge registers, the history banks and the hub. Its height is set by the
nets that pass the inner history bank on each side, because over a bank only M6 runs horizontally (the bank blocks
M1 to M4) and beside it M2 and M4 have only the space left between the bank and the partitions.

The inner banks end where the span of the partition pins begins (50.2 um from the outer edge). Only the outer bank's
nets and the spectrum then pass them, not the partitions' buses. From the first synthesis of the top:

.. list-table::
   :header-rows: 1

   * - Nets past the inner bank
     - West
     - East
   * - Outer bank: read data, write data, address, enables, clock
     - 139
     - 139
   * - Spectrum between the edge registers and the hub
     - 82
     - 82
   * - Total from the netlist
     - 221
     - 221
   * - Counted across the bank on the placed top, with reset, scan and buffers
     - 226
     - 224

Were the inner banks under the pin span, most of the 586 pins of the two partitions on that side would be reached
past them, which is where the first estimate of about 700 nets came from.

.. list-table::
   :header-rows: 1

   * - Layer
     - Height (um)
     - Pitch (um)
     - Tracks
   * - M6, over the bank
     - 50.22
     - 0.064
     - 670 (784 less the M6 supply straps)
   * - M4, beside the bank
     - 8.22
     - 0.048
     - 171
   * - M2, beside the bank
     - 8.22
     - six signal tracks a row
     - 182
   * - Total
     -
     -
     - 1,023

The nets take 22% of the tracks, so routing does not bind. The bank does: 42 um of bank and 2 um of row keep-out on
each side need 46 um, and the spine is held to its least height of 50 um. The spine is 50.22 um, the first
whole number of rows (186) above it, which leaves 4.1 um between each bank and the partition edges. A trial global
route of the placed top used 21% of M6 and left no overflow past the banks.

Channels
~~~~~~~~

The south channel takes 110 pins (``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB and scan ports), the north
one the 58 ``err_in`` pins. On M5 and M7 at two tracks apart (0.096 and 0.128 um) a channel holds 18 pins per um,
so the south pins need 6.0 um, and 8 um with 1 um kept clear of each partition corner. The channels are 11.88 um
(see the outline), which also holds the error registers at the north end and the clock entry at the south end.

History banks
~~~~~~~~~~~~~

The four history banks stand upright in the spine, centred in its height on the M4 tracks, and two on each side of
the hub. The west ones are mirrored (MY) and the east ones are not (R0), so every bank has its pins toward the hub.
The outer bank sits 6 um from the inner one, which leaves 2 um of rows between their keep-outs for the outer bank's
hold buffers and the vias that lift its pins to M6.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Lower left corner (um)
   * - ``u_history.u_hist0``
     - MY
     - 10.368, 55.392
   * - ``u_history.u_hist1``
     - MY
     - 33.264, 55.392
   * - ``u_history.u_hist2``
     - R0
     - 162.864, 55.392
   * - ``u_history.u_hist3``
     - R0
     - 185.760, 55.392

Pins and edge registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layers
   * - west
     - ``spec_in_*``
     - the spine, 1 um from the partition corners
     - M4, M6
   * - east
     - ``spec_out_*``
     - the spine
     - M4, M6
   * - north
     - ``err_in_*``
     - the north channel, 1 um from the partition corners
     - M5, M7
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - the south channel
     - M5, M7

``clk`` is placed on M7 in the middle of the south channel, straight below the hub. The registers that take the
spectrum and error inputs and the registers that drive the spectrum output are found from the ports by timing
query and fenced at their edges:

.. list-table::
   :header-rows: 1

   * - Fence
     - Registers
     - Area
   * - west end of the spine
     - 82 spectrum input registers
     - 6 um deep, 277 um2
   * - east end of the spine
     - 82 spectrum output registers
     - 6 um deep, 277 um2
   * - north end of the north channel
     - 58 error input registers
     - 6 um deep, 47 um2

The hub registers, which drive the partition inputs and take their outputs, are left to timing-driven placement,
which pulls them to the partition pins beside the hub.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch in um)
     - Where
   * - M1, M2
     - rails on the rows
     - spine and channels
   * - M5
     - 0.12, 5.4
     - spine and channels
   * - M6
     - 0.288, 5.4
     - spine and channels
   * - M7
     - 0.544, 2.808 (a 40th of the distance between the partition columns), with an added pair beside each
       partition's centre line
     - the whole die, joined to the partitions' M6 supply pins
   * - M8
     - 2.0, 6.0
     - the whole die
   * - M9
     - 2.0, 6.0
     - the whole die, supply pins

Each pitch holds one VDD and one VSS strap. The vias from M6 to M7 use a cut pitch of 0.078 x 0.077 um (four rows of
cuts under each M7 strap) and those
from M8 to M9 one of 0.114 um, because the default via arrays break the rule deck's cut spacing there. The history
banks' M4 rails join the M5 straps that cross them. The M7 straps take about half of M7's tracks, which is the only
signal layer over the partitions but carries little signal wire (0.8% of its capacity after routing).

The grid is fed from bumps of 16 um on a 40 um pitch, centred on the die, VDD and VSS in a checkerboard. Each bump
feeds the M9 straps of its net under it, 104 points for VDD and 112 for VSS, which the flow writes for the static IR
analysis as ``power_sources.toml`` beside the floorplan database and sign-off takes as its feed points.

The top's share of the drop limit is 1.0%. Sign-off puts each partition's whole current (from its own workload
run at the same grade, its two tap banks included) at the middle of each of its M6 supply pins, so the current
leaves the top's grid through the M6-to-M7 vias nearest those points. Release 1.0 halved the M7 pitch so that a
strap of each net lay within 0.81 um of every pin middle, with the dense M6-to-M7 via array and the widest and
closest M8 and M9 straps that the rule deck allows. On the stream of the 1.125 GHz grade that grid read 1.28% at SS,
because all the pin middles lie on each partition's vertical centre line and the current reached M7 sideways
through the 0.288 um pins. Release 1.2 therefore puts a VDD and VSS pair of M7 straps astride each centre line with a
second pair beside it, four rows of M6-to-M7 cuts, and cuts each of the partition's M6 supply pins into one piece
for each M5 strap of its net, so that the partition's current enters the top's grid where the partition's straps
take it. The top's drop at 1.125 GHz is then 0.71% at SS and 0.64% at TT, and the partition's 0.55%, against the
1.0% share of each and the 2% of both added (run r17).

Top scan chains
~~~~~~~~~~~~~~~

After the floorplan every top flop becomes the SDFH flop of the same drive and Vt, in the same fence. After a
first placement without the pins, chain 8 takes the flops on ``clk`` and chain 9 those on ``pclk``, each found by
following its clock net through the clock gates. A chain runs from the south channel to the nearest flop
not yet taken, and never ends on the first stage of a synchronizer.

Power and clock
---------------

The supplies are VDD and VSS. The static IR-drop limit of 2% per rail is shared out as 1.0% in each partition and
1.0% at the top, because the drops of the two levels add. Both analyses count 2.5 mW for every SRAM, and at the top
each partition instance draws its own workload power, its two tap banks included, which sign-off takes from the
partition's own run.

``clk`` enters at the south channel and rises to the hub. The top's tree serves the four partition clock pins, which
sit at the partitions' inner corners on the spine's edges, about 26 um from the hub since half of the 50.22 um spine
is 25.1 um, the four history banks and the top's flip-flops, and is balanced to the partitions' insertion delay as their timing
views give it (since release 1.6, to the mean arrival of their registers). Clock nets carry only the kit's ICG cells
and BUF and INV cells of x4 and up. Clock gates sit on the update path (closed in HOLD), the tap access datapath, the
head buffer, the APB request copy, the core's copies of the request and response, the history write data and, since
release 1.6, in front of every memory's clock pin. RVT gives the flip-flops and clock buffers; LVT and SLVT
serve the paths, with SLVT at most 35% of the cells at each level.

Scan
----

Scan uses SDFH mux-D flip-flops, which have only QN, so each chain inverts. A partition has two chains
(``scan_in[1:0]``, ``scan_out[1:0]``) on ``clk``. At the top, chains 0 to 7 are the partitions' chains (``u_sf_xx``
0 and 1, ``u_sf_xy`` 2 and 3, ``u_sf_yx`` 4 and 5, ``u_sf_yy`` 6 and 7), chain 8 holds the top's ``clk``
flip-flops and chain 9 its ``pclk`` flip-flops. No chain mixes clocks, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer. ``scan_en`` drives the clock gates' test enable. The flip-flops are
swapped after the floorplan and the chains stitched by location after global placement.


Partition port budgets
----------------------

Every partition input is captured by the partition input register (or the error and history registers) and every
output leaves the partition output register (or the tap-access registers). On the top's side each port is driven by
or feeds a hub register. A path across the boundary is therefore one register-to-register path of the core clock,
split at the partition pin, and its budget is a share of the period. The constraints give the top's side 65% of the
period on both inputs and outputs:

.. list-table::
   :header-rows: 1

   * - Quantity
     - func, 1.0625 GHz
     - func, 1.125 GHz
     - shift
   * - Period ``T``
     - 941 ps
     - 888 ps
     - 10000 ps
   * - Setup uncertainty ``U``
     - 28 ps
     - 28 ps
     - 28 ps
   * - Input and output delay at the partition (0.65 ``T``)
     - 612 ps
     - 577 ps
     - 6500 ps
   * - Left to the partition (0.35 ``T`` - ``U``)
     - 301 ps
     - 283 ps
     - 3472 ps
   * - Minimum input and output delay
     - 0 ps
     - 0 ps
     - 0 ps

The partition's side of a path is one register at the pin edge: a port buffer, at most a few microns of wire to the
strip of boundary registers, and the setup time of an SDFH flop (about 50 ps at SS), or the flop's clock-to-output
(about 75 ps) and an inverter and buffer on the way out. That is 100 to 180 ps, well inside 301 ps.

The top's side is longer. An input starts at a hub register (about 75 ps to its output at SS) and crosses half the
spine, the channel and up to 50 um along the partition edge, about 90 um of M5 and M6 with repeaters, which costs
about 100 ps with the layer values of the RC section. An output ends at the combiner at the hub, where the two 23-bit
products of a polarization are added before the hub sum register (edge 8), so the top's side also holds a 24-bit
adder (about 200 ps) and the flop's setup. The output side therefore sets the share: about 400 ps are needed of the
612 ps, and the rest covers the skew between the top's tree and the partition's insertion delay, which the top
balances only to the partition's timing views.

The same share holds for ``rst_n`` and ``scan_en``. Both fan out inside the partition without a register of their
own, so their 301 ps pay for a buffer tree (the synchronized reset reaches every control flop, and ``scan_en`` every
scan flop and clock gate). In shift mode the share leaves 5000 ps for the top's own scan input delay and 1500 ps for
the wire to the partition.

Port delays count from the mean clock arrival at the partition's registers, so the clock tree's insertion delay does
not eat into either side. At placement the worst partition-side paths had 72 ps of slack (``scan_en`` to the scan
enables) and 118 ps (``prod_data`` out), with ideal clocks.

Speed grade 1.125 GHz
---------------------

The 1.125 GHz grade serves 72 GBd systems, whose converters run at 144 GSa/s, so the core clock is held at 888 ps.
It is the same block: the same RTL, cycle timing at every port, outlines, pins and macros, so a chip can place
either grade in the same spot. Each level is laid out once, at 888 ps, and signed off under both grades'
configurations on the same files (``fdeq_subfilter`` and ``fdeq_subfilter_1125``, ``fdeq_slice`` and
``fdeq_slice_1125``), as a speed bin. Both have the clocks, modes, ports and instance names of this plan.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz
     - 1.125 GHz
   * - ``clk`` period in ``func``
     - 941 ps
     - 888 ps
   * - Spectrum in and out, error in, APB and scan budgets
     - 425 ps, 425 ps, 612 ps, 5 ns
     - the same, because they are the neighbours' clock-to-output and wire delays
   * - Left to the error input after the 28 ps uncertainty
     - 301 ps
     - 248 ps
   * - Partition port budgets
     - 65% of the period
     - 65% of the period
   * - ``pclk`` and scan shift
     - 100 MHz
     - 100 MHz
   * - Latency from the error pins to the tap written
     - 5 cycles (4.71 ns)
     - 5 cycles (4.44 ns)
   * - Block
     - 256 cycles
     - 256 cycles

The error input's path used 235 ps of its 248 ps at 1.0625 GHz with the error registers fenced at the die's north
edge, so they stay there, and the path gets no hold padding. The uncertainties, the SLVT cap, the cell ceilings,
the latency bound and the outlines do not change.

Setup at 888 ps is closed by the layout alone: synthesis and every repair at 888 ps with a 25 ps setup margin, and
SLVT clock gates in the partition, whose shorter setup at ``SE`` serves the reset paths into the gates (see the flow
document, Partition floorplan). A register stage on the update side remains the fallback. It would keep the port
timing, make the latency 6 cycles and the head buffer 5 words deep, and it was not needed (run r16).

Each grade's power comes from the workload run at its own period, because the bench runs at the period of its
design file, and the faster top counts the faster partition's power.

ECO of release 1.2: output saturation flag
-------------------------------------------

Release 1.3 adds ``STATUS`` bit 11 ``OUT_SAT`` (R, W1C, reset 0 with the core reset), set at the edge where the
combiner's east register takes a valid group of output words of which any was clamped. Release 1.2 is the frozen
design, so the change is an ECO of its routed top, and the partitions are not touched.

The combiner's east register takes the saturated words, so a clamp can only be seen in the hub's sum registers,
before saturation. Word p clamps when bits 13 to 9 of ``hub_sum_q[p]`` differ from its sign bit 14. The eight
terms are ORed with the group's valid, and the sticky bit sits in ``fdeq_ctrl`` beside ``ERR_FRAME``, with its
clear from the core's copy of the W1C write. The new cells stand beside the sum registers and the ``STATUS`` read
path, near their fan-in, so no new net crosses the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Changed endpoints (of 3,806 register and output bits compared)
     - ``hub_response_rdata_q[11]`` and the new ``hub_out_sat_q``
   * - Mapped cone cells
     - 75: eight 5-bit compares against the sign, their OR with the valid, the sticky bit's next state and the
       read-data bit's 4:1 choice of the partitions' tap words beside the ``STATUS`` bit
   * - Added register
     - 1 SDFH flop, on chain 8, which grows from 805 to 806 flops
   * - Removed by the sweep
     - the old cone of read-data bit 11: 2 gates in the synthesized netlist and their repair buffers in the layout
   * - Repair
     - a few buffers on the new nets, if any
   * - Bound
     - cells added and removed at most 136, which is 2% of the top's 6,837 placed cells

The new flop takes the clock leaf of a register on the ungated ``clk`` tree in ``fdeq_ctrl``, not a gated clock,
so that a clamp is seen while the register bus is idle. Chain 8 gains one flop and, since every SDFH stage
inverts, no longer inverts as a whole. The functional ports keep every cycle.

Since release 1.4 the change is part of ``rtl/``, ``tb/`` and ``model/``, and both levels are laid out anew from
that RTL (Spare cells and release 1.4). The ECO's scripts stay for a later change.

Spare cells and release 1.4
---------------------------

Release 1.4 adds spare cells to both levels, so that a fix found late can be made in the metal and via masks alone,
and lays both levels out anew. Its function is release 1.3's, with the output saturation flag in the RTL. The levels,
clocks, modes, port budgets, outlines, macros and their places and the grid design are release 1.3's.

Spare groups
~~~~~~~~~~~~

Spares stand in groups of 13 RVT cells, about 1.8 um2 each. NAND2 with INV alone can map any logic, and the other
kinds make a fix smaller.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - spare register, a sink of the clock tree
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any logic
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - smaller muxes, compares and parity
   * - ``BUFx2``
     - 1
     - a repeater or a delay on a hold path
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

Every spare input is tied low through its group's tie cell and every output is left open, so a spare never switches.
The spare flops' clock pins are sinks of the clock of the logic around them: ``clk``, except in the group by the APB
registers, whose flops are on ``pclk``. The trees balance them with the other sinks, and their ``D``, ``SI`` and
``SE`` are tied low, so a fix that uses one changes no clock net. Spares are named ``spare_gNN_KIND_N`` (for example
``spare_g03_nand2_1``), so that a later frozen table can except ``spare*``.

The flow adds the groups after synthesis, in the floorplan, so the RTL and the bench never see them. They are
placed as fixed cells and marked don't-touch, so repair, resizing, buffering, the clock tree, detailed placement
and fill neither use, size, move nor remove them. They are on no scan chain: both stitch scripts and the scan check
leave out ``spare_*``, and the check holds every other flop to a chain.

Every logic cell of a level lies within 25 um, Manhattan, of a whole group. The partition has 12 groups on a grid of
three columns and four rows over its logic area, clear of the tap banks and their halos: the middle column on the
core's centre line, the outer two against the banks' halos, and the lowest row in the strip below the banks. The
top's logic lies in separate places, each with its own groups, 25 in all:

.. list-table::
   :header-rows: 1

   * - Place
     - Groups
   * - hub region: four on the spine's centre line and three along each of its edges
     - 10
   * - the control side, by ``u_ctrl``: the middle of the hub and either side of the south channel's mouth
     - 3
   * - each gap between the banks of a pair, where the outer bank's hold buffers stand, a quarter of the rows
       from either end
     - 2 each
   * - each end of the spine, by the edge registers
     - 2 each
   * - the north channel: under the error registers and halfway down
     - 2
   * - the south channel: near its pins, and by the APB registers with its flops on ``pclk``
     - 2

A single group in the middle of a bank gap leaves the gap's hold buffers up to 24 um away, and 36 um with that
group gone, so each gap has two. The fixes that this top has needed were at the hub and the control side (75 cells
for ``OUT_SAT``, 280 for release 1.1's register-access change), so 11 groups lie within 25 um of ``u_ctrl`` and the
combiner's hub registers. The top's spares take about 44 um2, 5% of its 857 um2 of standard cells, and the
partition's about 21 um2 (1.7%). A change too large for the spares within reach goes back to the placement ECO of
release 1.3. The spares cost the clock-pin power of their flops (50 at the top, 24 in each partition), which the
power figures count, and the size figures count them apart from the function's cells.

Pins
~~~~

A chip that took release 1.3 takes 1.4 in the same place, so each level keeps 1.3's pins exactly. The pin placer
alone would not: it orders and places the pins within their spans after a first placement, which the spares change.
The floorplan therefore places every signal pin at the layer, position and size that it has in 1.3's abstract, and
the pin placer moves none of them. Both abstracts are committed as the levels' interface views, and sign-off
compares each level's new abstract with its view.

Scan chains are stitched again by placement, so a tester's patterns of 1.3 must be made again. The chains, their
ports and their clocks stay as the Scan section gives them.

Findings taken with the re-layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing ends with no overflow at either level. The per-layer R and C are fitted again at 0.001 fF/um and
judged on the rebuilt, signed-off partition, where no layer may use more than half of the 10% allowed, and M7 is
correlated on the routed top (see the layer RC document). The stage margins are measured again on the new layouts.
The hand-off manifest's own checksum stands in a file beside it, which the hand-off check reads, and the check holds
each level to its full set of views.

Release 1.5 makes a functional change as a metal-only ECO of release 1.4 (next section).

Metal-only ECO of release 1.4: polarization saturation flags
------------------------------------------------------------

``OUT_SAT`` tells software that an output word was clamped, but not which output polarization. Release 1.5 adds two
sticky bits to ``STATUS``, one for each output of the combiner:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Set at the edge where
   * - 12
     - ``OUT_SAT_X``
     - R, W1C
     - 0, with the core reset
     - ``OUT_SAT`` would be set by a clamp of one of the four parts of out_x (two bins, real and imaginary)
   * - 13
     - ``OUT_SAT_Y``
     - R, W1C
     - 0, with the core reset
     - ``OUT_SAT`` would be set by a clamp of one of the four parts of out_y

Only words driven with ``spec_out_valid`` high count. Writing 1 clears a bit, and a clamp at the same edge keeps it
set, as for the other sticky bits. ``OUT_SAT`` keeps its meaning, so once the three bits have been cleared together,
``OUT_SAT`` equals ``OUT_SAT_X | OUT_SAT_Y`` at every later edge, across a core reset too. The bits name the outputs
and not the inputs. With crossed taps a hot Y input clamps out_x and sets ``OUT_SAT_X`` alone, so software finds
the input gain to lower through the taps that it has committed. The interface document states this under Filter.
No port, no cycle at any port in functional mode and no other register changes, and the partitions are not
touched.

Method
~~~~~~

The change is made on release 1.4's routed top in metal and vias alone. The RTL, bench, model and interface
document of release 1.4 stay as released, and the change is the patch ``eco/polsat.patch``, which make applies to
a copy. ``make signoff`` rebuilds release 1.4's layouts from the unchanged files and scripts, stitch scripts
included, to the DEFs of run r20, and the ECO then works on the top's routed database. Every mapped gate and both
new flip-flops are spares that release 1.4 placed. A used spare keeps its instance name, master and place, and no
fill, placement or repair step runs, so the base layers and the clock tree do not change.

The change's description, ``eco/polsat.json``, gives each signal that the new logic reads as a function of release
1.4's registers, the new logic itself in three modules, the two new registers, the two read-data flops whose input
moves, and the order in which the modules are placed. The ECO checks that description against the two RTL versions
before it connects anything. The registers that it adds and rewires must be exactly those at which the two RTL
versions differ, and must include every point at which the equivalence checker finds the two synthesized tops
different.

Clamp conditions in the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design intent was to tap each part's clamp condition, which the netlist computes for the east register's
saturation. Release 1.4's netlist has no single net for it. Synthesis split each part's compare into a term for
bits 9 to 12 and a term for bit 13, and mixed parts of both outputs in the OR tree that feeds ``OUT_SAT``. The ECO
therefore looks for each output's condition "all four parts in range" as an AND of existing nets, each taken true
or inverted. It evaluates every net whose cone reads only the 24 register bits of that output (bits 9 to 14 of
four parts of ``u_combiner.hub_sum_q``) over all 2^24 values, and builds the AND step by step, each time taking
the net that rules out the most values still wrong, until it equals the condition exactly. This gives 4 nets for
out_x and 7 for out_y, and each result is proved by that exhaustive evaluation. The clamp of an output is the
inverse of its AND.

The signals on the control side are the core reset, the east register's valid, the ``STATUS`` write and read
decodes and write-data bits 12 and 13. Each equals some single existing net, and of all nets that equal it the one
whose driver lies nearest ``u_ctrl.hub_out_sat_q`` is taken, so that the new flops sit where the ``OUT_SAT`` logic
already is.

New logic
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Mapped gates
   * - ``hub_x``
     - clamp of out_x, the inverse of the AND of its 4 nets
     - 2 NAND2, 1 NOR2
   * - ``hub_y``
     - clamp of out_y, the inverse of the AND of its 7 nets
     - 3 NAND2, 3 NOR2, 2 INV
   * - ``ctrl``
     - each flop's next state, ``rst & (valid & clamp | q & ~(write & wdata))``, and ``STATUS`` read-data bits 12
       and 13 ORed into the existing inputs of ``hub_response_rdata_q[12]`` and ``[13]``
     - 2 NAND2, 6 NOR2, 5 INV, 2 AOI22

Synthesis maps each module with every library cell barred except the seven spare gate kinds (NAND2x1, NOR2x1,
INVx2, AOI22x1, OAI22x1, XOR2x1 and BUFx2), and the mapping gives the 26 gates of the table. ``make
eco-fdeq_slice`` prints them by spare in its assignment list, with the legs' buffers, the two ``SDFHx1`` flops and
the pool left. The SDFH has no reset pin, so the core reset is part of each flop's D logic, and the next state keeps
a set against a clear at the same edge. The new flops are ``u_ctrl.hub_out_sat_x_q`` and
``u_ctrl.hub_out_sat_y_q`` of the patched RTL.

Placement on the spares
~~~~~~~~~~~~~~~~~~~~~~~

The modules are placed in the order ``hub_x``, ``hub_y``, the two flops, ``ctrl``. Each cell starts at the mean
place of the existing drivers and loads and of the new cells that it connects to, and takes the nearest free spare
of its kind. The flops take spare flops on ``clk``, which are already leaves of its tree. The clamp gates therefore
stand near the drivers of the tapped nets as far as the free spares allow, and the flops and the control gates
near ``u_ctrl``.

An x1 spare into 100 um of wire costs about 140 ps at SS and gives a 230 ps slew, against about 98 ps and 113 ps
for a spare BUFx2. Where a new load lies more than 30 um, Manhattan, from the driver of its net, the far loads are
therefore driven by the free spare BUFx2 nearest that driver. This holds for new nets and for tapped nets alike.

A tapped net gains its stub's load on a driver that a metal-only change cannot size. A tap that slows the paths
into ``east_data_q`` or ``hub_out_sat_q`` would best be taken through a spare buffer beside its driver, but the
groups near those drivers hold one BUFx2 each and the legs already take them, so no tap is isolated. The cost
shows in the before-and-after slack table below, and sign-off's timing judges it.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

``make eco-timing-fdeq_slice`` finds every endpoint fed through a tapped net or a used spare, by walking the loads
through combinational cells, and times it on release 1.4's database and on the connected database before routing,
both with placement parasitics and at the faster grade's period of 888 ps: setup at SS in ``func``, and hold at FF
in ``func`` and in ``shift``. It prints each endpoint's slack before and after and fails when one is negative after
the change. The read-data OR is estimated to add about 50 to 70 ps to the paths into
``hub_response_rdata_q[12]`` and ``[13]``. The routed top is then timed at SS and FF as every stage is.

Scan
~~~~

Each new flop takes ``SE`` from the ``scan_en`` net of its chain neighbour, and both are stitched in metal into
chain 8, ahead of the chain flop nearest them. That neighbour is found by walking chain 8 from ``scan_in[8]``
through buffers and inverters, flop to flop by ``SI``, never through a spare. Chain 8 grows by two flops, and since
every SDFH stage inverts, its polarity does not change. The ECO adds no hold buffer on the scan path into the new
flops, and the ``shift`` column of the slack table shows that path's hold. The released stitch scripts do not
change. The scan check and the spare check tell a free spare from a used one in the netlist itself, so one script
serves both tops.

Don't-touch marks
~~~~~~~~~~~~~~~~~

OpenROAD refuses to connect or disconnect a pin of a don't-touch instance or net. The ECO clears the mark only on
the spares that it uses and on the tie nets that they leave, and sets it again once they are connected. It stops on
any pin that would leave a don't-touch net, and on any cell added, removed, resized, moved or turned. The spare
check holds the mark on every free spare afterwards.

Spare pool
~~~~~~~~~~

Release 1.4's top has 11 whole groups within 25 um of ``u_ctrl`` and the combiner's hub registers, but one of them
is g25, whose flops are on ``pclk``. For this change the pool within reach is therefore 10 groups, with 100 gates and
20 ``clk`` flops, which holds the change with room left. After the ECO the spare check reports the pool left by kind,
and the whole groups within 25 um of the hub and of the east end.

Sign-off
~~~~~~~~

The ECO'd top is signed off at both grades by ``fdeq_slice_eco_polsat`` (941 ps) and ``fdeq_slice_eco_polsat_1125``
(888 ps), each with the top's limits of its grade. Each has a frozen table against the rebuilt release 1.4 top that
keeps the base layers, placement, ports, pins, pin order, outline and clock tree, with no exception, and its own
goals of no cell added, removed, resized or moved. The nets routed again are reported. The mask check compares the
two GDS files layer by layer, and only metal and via layers may differ. The partition's levels and the base top's
levels are rebuilt to release 1.4's DEFs and signed off again, so release 1.5 is signed off at six levels.

Power recovery: release 1.6
---------------------------

The slice is placed 128 times, so its power sets a large share of the DSP's. The memory's view charges 1.345 pJ on
each edge of its clock pin, 2.69 pJ a cycle, whether or not the memory is enabled: 2.86 mW for each of the 12
memories at 1.0625 GHz and 3.03 mW at 1.125 GHz, beside the 2.5 mW that the limits add to each memory. Up to
release 1.5 every memory's clock pin was on the ungated core clock. In the stream each partition reads one tap bank
and writes the other in every cycle, but the history writes one bank and reads one, so two of its four banks were
clocked for nothing in every cycle. With the update frozen (HOLD) each partition's idle bank was clocked for nothing
as well, and with no stream all 12 were.

Breakdown
~~~~~~~~~

Sign-off's power of the stream window at TT, split by class from its list of instances
(``make power-breakdown``), on release 1.5's layouts (run r21):

.. list-table:: Power at TT in mW, release 1.5's layouts (run r21)
   :header-rows: 1

   * - Class
     - Partition, 941 ps
     - Partition, 888 ps
     - Slice, 941 ps
     - Slice, 888 ps
   * - Memory clock pins
     - 5.718
     - 6.059
     - 34.307
     - 36.356
   * - Memory access and leakage
     - 0.293
     - 0.295
     - 1.722
     - 1.735
   * - Allowance of the limits, 2.5 mW a memory
     - 5.000
     - 5.000
     - 30.000
     - 30.000
   * - Clock tree (buffers, inverters and clock gates)
     - 0.684
     - 0.725
     - 3.491
     - 3.699
   * - Flip-flops
     - 2.088
     - 2.217
     - 9.838
     - 10.442
   * - Hold buffers
     - 0.263
     - 0.281
     - 1.448
     - 1.542
   * - Other combinational cells
     - 3.047
     - 3.234
     - 15.045
     - 15.955
   * - Leakage of the cells
     - 0.023
     - 0.023
     - 0.099
     - 0.099
   * - Sign-off's power_mw
     - 17.116
     - 17.835
     - 95.949
     - 99.829

The slice's columns count its four partitions, each with its own run's classes. The memory's clock power is the
toggle rate of its clock pin in the window times 1.345 pJ an edge, and the rest of its power is access. The
history's two idle banks take 5.72 mW of the 11.44 mW that the top's four memory clock pins draw at 941 ps. The
hold buffers (1,208 in the partition and 823 at the top) and the clock tree are the next classes that gating can
touch, and the memories' 30 mW allowance is the limits' and does not change.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Release 1.6 gates each memory's clock by its own access. The memory wrapper ``fdeq_sram_256x64`` puts one of the
kit's clock gates in front of the memory's clock pin, enabled by the memory's chip enable, which comes from
registers in every case. The gate must drive the memory's 25 fF clock pin and its wire with an edge that
sign-off's clock and electrical checks accept, which ICGx1 cannot (about 250 to 360 ps at SS into the bare pin).
The wrapper therefore names ICGx8DC, which gives about 46 ps at SS and 29 ps at TT into 23 fF (RVT) and drives the
pin with no buffer, and the floorplan swaps it to SLVT with the other clock gates. Its test enable is ``scan_en``
alone, so scan shift sees a running clock. It takes no reset force-on. A memory holds nothing that a reset must
reach, a write at the edge where reset takes hold reaches the bank through its own enable, and ``rst_n`` reaches
the partition with 65% of the period spent outside, so a reset input on gates at the tap banks' far edge would sit
on the partition's worst path at 888 ps. No cycle at any port, no register and no read value changes, because a
memory that is not accessed keeps its output and the history's read multiplexer selects by the registered read
select. No other RTL change is made for power.

A gate held open changes no output value, only power, so the wrapper asserts that the memory sees a clock edge in
exactly the cycles in which it is accessed, in functional mode (``memory_clock_by_access``), and the bench's runs
fail on a gate held open through that assertion (see the test plan).

Memory clock step
~~~~~~~~~~~~~~~~~

The tree builder skips a net with one sink, so nothing balances a gated memory clock by itself, and it would clock
each gate as one more sink of the register tree, which puts the memory a gate's delay behind the registers around
it. Both levels' steps are one script. Before the tree is built, each gate's clock pin leaves the clock net. After
it, the pin goes on the input net of the leaf buffer nearest the memory, and the gate moves beside the memory's
clock pin, so the memory is clocked a gate's delay (about 30 ps at SS) after the leaf buffers' inputs, as the
registers are clocked a leaf buffer's delay after them. Each memory keeps the 20 ps hold uncertainty on its clock
pin in the flow. The step reports each memory's clock arrival at SS and FF against the registers that feed it and
those that take its output, with the gate's slew and delay (``flow/scripts/memory_clock_report.tcl``).

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

The top's tree balanced each partition's clock pin against the latest register of the partition's timing view
(its ``max_clock_tree_path`` at SS), while the port budgets, and flat timing's reference register with them, count
from the mean arrival of the registers. On release 1.6's first layout, in flat timing the partitions' 5,124
registers were clocked 17.7 ps (SS) and 5.0 ps (FF) ahead of the top's 860, so flat timing chose a partition
register 4.4 ps earlier at FF than the top alone did as its reference, and flat hold at the error input registers
was +5.4 ps against +10.6 ps in the top alone. The partition's views now carry a table of its registers' mean clock
arrival by clock pin slew, and the top's tree step puts clock buffers ahead of each partition's clock pin until
that mean meets the top registers' mean at SS. In run r22 one BUFx16f or BUFx12f a pin brought the gap from -10.8
to -22.8 ps to -0.6 to +7.6 ps at SS (estimates after the tree), and flat hold at the error input registers is
+14.9 ps at FF.

Targets
~~~~~~~

Sign-off's power of the stream window at TT must be at most 91.1 mW at 941 ps and 94.8 mW at 888 ps, 5% below
release 1.5's 95.95 and 99.83 mW, held as goals on ``power_mw`` in the two tops' configurations. The history's two
idle banks give about 5.72 and 6.05 mW of it, and the gates' own power is a few microwatts. Two further figures
come from the project's own power script, with the same engine, parasitics and period, on windows of existing bench
runs: the stream with the update frozen, and the slice clocked with no stream and no error (``make
window-power``). They have no limit and are reported before and after.

Every other figure of release 1.5 holds: timing at all four levels in both modes, flat timing with at least 5 ps
of hold at FF at both grades, static drop within each level's 1.0% share at SS, TT and FF, SLVT at most 35% of a
level, spares within 25 um of every logic cell, scan on every flop but the free spares, and the layer RC and stage
margins of the new partition. Global-route overflow at the top and M7's correlation stay listed unless the new
layout changes them.

Estimates
~~~~~~~~~

A compiled memory draws much less on a clock edge with its enable low than on an access. The savings here rest on
the memory's typical-only view, which charges every edge alike, so they are estimates. What such a memory still
saves is the power of its clock pin and of the leaf of the tree that drives it.

Speed grade 1.2 GHz: release 1.7
--------------------------------

The 1.2 GHz grade serves 76.8 GBd systems, whose converters run at 153.6 GSa/s, so the core clock is held at
833 ps. It is the same block as the two grades before it, with the same RTL function, cycle timing at every port,
outlines, pins and macros, so a chip can place any of the three grades in the same spot. Each level is laid out
once, at 833 ps, and signed off under all three grades' configurations on the same files (``fdeq_subfilter``,
``fdeq_subfilter_1125`` and ``fdeq_subfilter_1200``, and ``fdeq_slice``, ``fdeq_slice_1125`` and
``fdeq_slice_1200``), as a speed bin.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz
     - 1.125 GHz
     - 1.2 GHz
   * - ``clk`` period in ``func``
     - 941 ps
     - 888 ps
     - 833 ps
   * - Spectrum in and out, error in, APB and scan budgets
     - 425, 425, 612 ps, 5 ns
     - the same
     - the same
   * - Left to the error input after the 28 ps uncertainty
     - 301 ps
     - 248 ps
     - 193 ps
   * - Partition port budget outside (0.65 ``T``)
     - 612 ps
     - 577 ps
     - 541 ps
   * - Left inside the partition (0.35 ``T`` - ``U``)
     - 301 ps
     - 283 ps
     - 264 ps
   * - Register to register (``T`` - ``U``)
     - 913 ps
     - 860 ps
     - 805 ps
   * - Latency from the error pins to the tap written
     - 5 cycles (4.71 ns)
     - 5 cycles (4.44 ns)
     - 5 cycles (4.17 ns)

The neighbours' budgets are their clock-to-output and wire delays, which do not shrink with the period, so every
fixed budget stays. The partition's own port budgets stay shares of the period. The register classes are held to
their own share, the whole period less the uncertainty, and the partition's ports to their 35%. ``pclk`` and scan
shift stay at 100 MHz, and the uncertainties, the SLVT cap, the cell ceilings, the latency bound, the outlines and
the IR shares do not change. The bench and the model are release 1.6's, and each grade's bench runs at the period
of its own design file.

Starting point
~~~~~~~~~~~~~~

Release 1.6's layouts (run r22), timed at 833 ps by sign-off's timing check, give -15.2 ps of setup in the
partition alone, on the filter's tap word into a lane's product register, and -1.1 ps at the top alone, on the
error input. Hold does not depend on the period (+8.9 and +6.3 ps at FF). The class table below is the baseline,
from the timing class reports (``make timing-classes-*``) and flat timing on r22's layouts. ``scan_en`` is held
low in ``func`` and has no timed path there. An empty cell is a class that the scope does not hold.

.. list-table:: Worst slack in ps by class at 833 ps, release 1.6's layouts (setup at SS, hold at FF)
   :header-rows: 1

   * - Class
     - Partition setup
     - Top setup
     - Flat setup
     - Partition hold
     - Top hold
     - Flat hold
   * - Filter registers
     - -15.2
     -  
     - -15.2
     - +9.1
     -  
     - +9.1
   * - Update registers
     - -5.2
     -  
     - -5.9
     - +8.9
     -  
     - +8.9
   * - Hub registers
     -  
     - +14.5
     - +14.4
     -  
     - +11.1
     - +11.1
   * - Partition inputs
     - +45.2
     - +225.7
     - +227.3
     - +12.7
     - +60.7
     - +60.7
   * - Partition outputs
     - +65.1
     - +0.3
     - +2.2
     - +48.2
     - +48.9
     - +45.2
   * - Memory read
     - +322.3
     - +237.2
     - +237.2
     - +200.4
     - +181.8
     - +181.8
   * - Memory write
     - +97.3
     - +266.1
     - +96.9
     - +34.6
     - +44.2
     - +34.4
   * - Clock gate enables
     - +206.5
     - +55.9
     - +55.3
     - +90.3
     - +108.3
     - +90.3
   * - ``err_in_*``
     -  
     - -1.1
     - -1.5
     -  
     - +12.1
     - +13.9
   * - Spectrum in
     -  
     - +73.9
     - +73.5
     -  
     - +29.9
     - +31.7
   * - Spectrum out
     -  
     - +172.0
     - +132.0
     -  
     - +57.8
     - +34.3
   * - ``rst_n``
     - +17.3
     - +118.1
     - +117.9
     - +18.9
     - +22.9
     - +22.8

In flat timing the worst crossing of the boundary was the products of ``u_sf_yx`` into the hub sum register,
+2.2 ps, with 590 ps on the top's side and 171 ps on the partition's side, and the error input was -1.5 ps.

Boundary
~~~~~~~~

A path across the boundary is one register-to-register path split at the partition pin. The partition times its
side against 0.35 ``T`` less the uncertainty, counted from the mean arrival of its registers, and the top times the
whole path through the partition's timing views. At 888 ps flat timing (+33.3 ps) was worse than either level alone
(+36.6 and +53.9 ps), so its worst path crossed the boundary, and at 833 ps the 65% share leaves the top's side
541 ps. Both levels are laid out at 833 ps: the partition against its 264 ps inside, the top against the whole
crossing through the partition's 833 ps views, which cuts the top's side to the share. The share stays at 65%,
because the partition's side of the worst crossings keeps margin inside its 264 ps (see the crossing table of run
r23), so the partition's constraints and the top's agree as they stand. Every trial of either level was also timed
flat.

Error input
~~~~~~~~~~~

The error input leaves 193 ps after the uncertainty. Its port delays count from the mean arrival of the top's
registers, and sign-off times them with the derates on the whole insertion delay and no common-path credit, since
the launch is a port: about 10% of the mean arrival, some 17 ps at FF and 35 ps at SS, goes against hold at FF and
against setup at SS whatever the skew. With the error registers balanced to the others and a port buffer ahead of
each, hold at FF needs about 37 ps on the path from the pin (17 ps of derate, 8 ps of uncertainty, 7 ps of hold
time, 5 ps of flat margin). The path may take no hold buffers, because each costs setup out of the 193 ps. Release
1.6's layout had put two or three hold buffers on each error data bit, and the first layout at 833 ps did the same.

So the error registers are clocked earlier than the registers around them, by the tree's structure, and they
stand 40 um below the north edge in their fence, so that each pin's BUFx2 drives the wire down the north channel
and the path from the pin gains a few picoseconds at FF. The earlier clock is bounded by sign-off's port skew, which holds
every port register within 5% of the period of the mean at SS (41.6 ps at 833 ps), and at SS the derates make a
register's lead about twice what it is at FF. After the tree is built, the data registers are taken in groups of
14 from west to east and the valid and first registers in a group of their own, and each group gets a clock buffer
of its own. The tree step tries each net above the group's leaf buffers, with a BUFx16f, BUFx12f or BUFx8 and an
optional second buffer ahead of it, and keeps the one that clocks the group earliest at FF while no register of it
leads the top's mean by more than 37 ps (data) or 12 ps (valid and first, which have a gate ahead of them and the
least setup) at SS. The port budgets' reference register is then chosen again on the changed tree, before the
repair. The nets and cells from the error pins to the registers and the error clock buffers are marked
do-not-touch, so no later repair adds or removes anything on them. Fixed tree levels were tried first and put the
data registers 57 ps ahead of the mean at SS on a rebuilt tree, past the port skew. The fence's move left the
port buffers at the error pins beyond 25 um of a spare group, so the top has a 26th group between the fence and
the pins.

The earlier clock is paid by the stage behind the error registers, the hub's edge-3 registers, which gain the
time, and by the error port's setup at SS. The error registers' clock arrival at FF against the top's mean, and
flat hold at the error registers at every grade, are reported by flat timing (see the test plan).

Closure
~~~~~~~

Both levels close at 833 ps by the flow: synthesis and every repair at 833 ps, with the 25 ps setup margin in the
partition and 20 ps at the top, with no register stage added and no RTL change for timing. The partition is
synthesized at high effort for area. Its default build at 833 ps came out 3.4% larger than at 888 ps (1,081 against
1,046 um2 of cells) and took the starting utilization to 53.8%, past the floorplan check's 53.5%, while the high
effort build keeps 1,047 um2 and 53.1%, and the placement's repair takes the rest of the period with the placed
wires. The update class keeps its registers. A copy of
the update's edge-5 group and a fifth head word would add about 210 flops and 75 um2 a partition against a core
whose starting utilization is fixed, and about 1.2 mW against the slower grades' power goals.

Power and drop
~~~~~~~~~~~~~~

The two slower grades keep their goals on ``power_mw`` at TT in the tops' own configurations, 91.1 mW at 941 ps
and 94.8 mW at 888 ps. The 1.2 GHz grade's stream power, about 98 mW at TT, has no goal. Static drop rises with it,
to about 0.75% in the partition and 0.86% at the top at FF, against 1.0% a level and 2% both levels added, at SS,
TT and FF of every grade. The layer RC is correlated again on the partition laid out at 833 ps, and the stage
margins are measured at 833 ps, the grade with the least slack.

Layer RC: release 1.8
---------------------

Release 1.7 passed sign-off at all six levels, but its routed partition missed one of the two correlation figures
that complete the block: four of the 100 worst setup paths, from ``rst_n`` to the SE pins of the head buffers'
clock gates, read 5.13 to 5.18% over extraction against 5%, the estimate about 3 ps long on paths of about 60 ps.
Release 1.8 corrects the estimate at its cause and lays both levels out again at 833 ps, with release 1.7's
function, grades, levels, clocks, modes, pins, outlines, macros and grid. The bench and the model stay as they
stand, and the RTL is unchanged.

Cause
~~~~~

The error was taken apart on r23's partition before any value changed, stage by stage, estimate against extraction,
with each net's global-route and routed length by layer and its vias (``make rc-breakdown``, run r24). On all four
reset paths the driver delays agree within 0.4 ps, and the whole difference lies in the wire delay of one net, from
the OR gate that joins the reset to nine SE pins across the partition: 8.9 ps estimated against 6.4 ps extracted at
a head gate. Its capacitance agrees within 2.5% (14.5 against 14.1 fF) and its length within 4% (74 against 77 um),
but global routing laid 45 um of it on M3 and M4 (31 and 18 ohm/um), where the detailed router laid 67 um on M5
and M6 (19 and 12 ohm/um). The router chooses layers by slack, while global routing chose them without timing, so
the estimate of this net's resistance was about 30% high. The register paths read 0.8 to 1.4% long, spread over
every stage, with no net standing out.

Fix
~~~

Global routing chooses layers by slack, as the detailed router does (``-critical_nets_percentage 10``). Routed
again from r23's clock tree with that setting, the partition's 100 worst paths read -0.01 to +2.54% at 833 ps with
the old values, and setup and hold at routing were kept (+25.4 and +8.0 ps against +26.0 and +6.5). Global routing
then lays more of the critical nets on M6 than the detailed router keeps, so the layer values were fitted again to
that routing, as extracted capacitance per micron of global route. Resistance stays the rules' value: the
breakdown showed no layer's resistance off, only one net's layers. Applied to r23's own routed database, whose
global routes were made without timing, the new values read 5.35% on the same reset paths (5.47% on a port path at 941 ps), so the values alone are no fix and are judged only on the layout that they give.

A fit reproduces the layout that it was fitted to, so it is judged on the new layout alone: every layer within 5%,
and the 100 worst paths within 4%, each path also in ps. The paths are chosen under the constraints of each grade,
since at 941 ps the partition's port paths keep only their 35% share of the longer period and fill the 100, and the
worst of the three figures is held.

M7
~~

M7 is routed only at the top, and its estimate read -1.3%, +17.3%, +40.8% and +35.7% of extraction on four layouts
with the same value. ``make rc-breakdown-top`` splits each layer's error into its length part (global route against
routed wire) and its part per micron (the value against the extracted capacitance per micron of routed wire). On
the tops of r20, r22 and r23 the part per micron was +51%, +58% and +44%: the value, the rules' 0.213 fF/um at half
track occupancy, is far above the 0.135 to 0.149 fF/um that the top's nearly empty M7 extracts. The length part
moved from -23% to -6%, because the two routers lay M7 on mostly different nets, and choosing the global routes'
layers by timing at the top moved it to -50%. No capacity or adjustment on M7 can steer that, since M7 is far from
full everywhere. So M7's value is its extracted capacitance per micron of routed wire on those three tops, 0.142
fF/um, which removes the part that every top shares, and the length part stays. It is judged on the new top within
10%, and a miss stays listed with its cause, since M7 is no figure of the specification.

Error registers
~~~~~~~~~~~~~~~

The error registers' clock buffers were chosen on placement estimates, which the routed layout followed only
loosely. A stage at the end of the top's routing extracts the routed top as sign-off does, times it flat, and
confirms those buffers or resizes them alone, with their nets routed again. It keeps every error register's lead
over the top's mean at SS at least 5 ps inside sign-off's port skew at every grade, flat hold at the error
registers at least 5 ps at FF with no hold buffer on the error data path, and flat setup into them at least 0 at
SS. Only a layout that meets those limits goes on to the final stage.

Open items and the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

A figure of the specification that is missed stands in ``signoff/pending`` under a key of the project's own, with
its figure, its cause and the number of attempts, and the README says that the release is not complete on it.
``make release`` runs every step and then fails when an own check failed that the list does not hold, when any own
check gave no verdict, or when a listed figure is worse than its row's. A listed check that passes is reported, so
that its row is removed. A figure is left listed only after three different, well-founded attempts, and no release
is made from a layout whose listed figure is worse than release 1.7's.
