Integration
===========

The slice ``fdeq_slice`` is handed to chip integration as a hardened block, which the chip places 128 times. Each
instance owns a fixed group of 512 bins. It takes the spectrum from the transform block on its west edge, returns the
equalized spectrum on its east edge, takes the error spectrum on its north edge, and has its clocks, resets, APB
slave and ten scan chains on its south edge. What is seen at the ports is specified in the interface document. This
document gives what the chip needs to place, connect, clock, power and test the block.

Every figure names its run. Figures marked run r20 were measured on the layouts of release 1.4. Figures marked run
r18 were measured on the layouts of release 1.2 and were not measured again on release 1.4's, whose pins, outline,
macros, grid and constraints are the same but whose cells, wires and clock tree are new. Slack at the ports and clock arrival at single pins were measured on those layouts in the timer,
with sign-off's extraction, libraries and constraints, 5% OCV and the uncertainties of the constraints included.

Speed grades
------------

The slice is sold in three speed grades, which are one layout signed off three times. Each grade has its own
sign-off name and constraints:

.. list-table::
   :header-rows: 1

   * - Grade
     - Core clock period
     - Slice
     - Constraints of the slice
     - Partition
     - Constraints of the partition
   * - 1.0625 GHz
     - 941 ps
     - ``fdeq_slice``
     - ``fdeq_slice.func.sdc``, ``fdeq_slice.shift.sdc``
     - ``fdeq_subfilter``
     - ``fdeq_subfilter.func.sdc``, ``fdeq_subfilter.shift.sdc``
   * - 1.125 GHz
     - 888 ps
     - ``fdeq_slice_1125``
     - ``fdeq_slice_1125.func.sdc``, ``fdeq_slice_1125.shift.sdc``
     - ``fdeq_subfilter_1125``
     - ``fdeq_subfilter_1125.func.sdc``, ``fdeq_subfilter.shift.sdc``
   * - 1.2 GHz
     - 833 ps
     - ``fdeq_slice_1200``
     - ``fdeq_slice_1200.func.sdc``, ``fdeq_slice_1200.shift.sdc``
     - ``fdeq_subfilter_1200``
     - ``fdeq_subfilter_1200.func.sdc``, ``fdeq_subfilter.shift.sdc``

All grades have the same footprint, outline, pins, pin order, macros, grid and clock tree, so a chip places
either grade in the same spot and with the same wiring. The grades differ only in the period that the constraints
give ``clk`` and in the bounds of the paths that cross between the clocks or start at the resets. ``pclk``, the port
budgets, the uncertainties and the shift period are the same. Where a figure below depends on the period, it is
given for each grade.

Release 1.8
-----------

Release 1.8 lays both levels out anew at 833 ps with a corrected estimate of the partition's wires and of the top's
M7, with release 1.7's function, grades and constraints (Plan, Layer RC: release 1.8). For integration it changes
the following against release 1.7:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid, and no grade. The abstracts of
  both levels equal release 1.3's byte for byte, which sign-off checks at every grade, so a chip placed and wired
  for release 1.7 takes release 1.8 in the same spot.
* The GDS, netlists, parasitics and timing models of both levels changed. The chains were stitched anew, so a
  tester's patterns of release 1.7 must be made again for every chain.
* The slice's insertion delay, the mean clock arrival at its registers, is 293.1, 209.3 and 162.3 ps at SS, TT and
  FF for ``clk`` and 132.1, 91.6 and 68.7 ps for ``pclk`` (sign-off of run r25), against 284.7, 202.7 and 156.7 ps
  for ``clk`` in run r23. The error registers lead that mean by at most 34.0 ps at SS, 7.6 ps inside sign-off's
  port skew at 833 ps, and 21.8 ps at FF (23.6 ps in r23), which the transform block's timing of the error port
  must allow within the 612 ps budget.
* The first cell on the nets of ``presetn`` and the APB inputs, and ``pclk``'s root buffer, stands beside its pin on
  the south edge, so that each of these ports carries little wire and the top's timing model agrees with its layout within 0.4 ps on
  the APB ports (0.61 ps at any port, run r25's hand-off check).
* Stream power at TT is 90.18 mW a slice at 941 ps, 93.72 mW at 888 ps and 97.86 mW at 833 ps (run r25).

Release 1.7
-----------

Release 1.7 adds the 1.2 GHz grade (833 ps) and lays both levels out anew at that period, with release 1.6's
function (Plan, Speed grade 1.2 GHz: release 1.7). One layout per level is signed off under all three grades'
names. For integration it changes the following against release 1.6:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid. The abstracts of both levels
  equal release 1.3's byte for byte, which sign-off checks at every grade, so a chip placed and wired for release
  1.6 takes any grade of release 1.7 in the same spot.
* The port budgets are those of release 1.6 at every grade (425 ps spectrum in and out, 612 ps error in, 5 ns APB
  and scan), and the partition's boundary split stays at 65% of the period outside.
* The error input registers are clocked ahead of the slice's other registers by clock buffers of their own, so
  that the error input needs no hold buffers. Their clock stays within sign-off's port skew of 5% of the period at
  SS. The transform block that drives the error pins sees them clocked earlier than the slice's mean arrival,
  which its own timing of the port must allow, within the 612 ps budget.
* The GDS, netlists, parasitics and timing models of both levels changed. The chains were stitched anew, so a
  tester's patterns of release 1.6 must be made again for every chain.
* The slice's insertion delay, the mean clock arrival at its registers, is 284.7, 202.7 and 156.7 ps at SS, TT and
  FF for ``clk`` and 135.4, 95.6 and 73.2 ps for ``pclk`` (sign-off of run r23), against 309.8, 219.4 and 168.8 ps
  for ``clk`` in run r22. The error registers lead that mean by at most 39.5 ps at SS and 23.6 ps at FF.
* Stream power at TT is 90.40 mW a slice at 941 ps, 93.95 mW at 888 ps and 98.11 mW at 833 ps (run r23).
* The top has 26 spare groups, one more than release 1.6, between the error fence and the error pins.
* The hand-off set holds the constraints and timing models of all three grades (`Hand-off set`_).

Release 1.6
-----------

Release 1.6 lays both levels out anew from RTL that holds release 1.5's function, with ``OUT_SAT_X`` and
``OUT_SAT_Y`` now in the RTL and in the base layers, and gates the clock of every memory by its own access (Plan,
Power recovery: release 1.6). Both grades are signed off under the names ``fdeq_slice`` and ``fdeq_slice_1125``,
and the ECO levels ``fdeq_slice_eco_polsat`` and ``fdeq_slice_eco_polsat_1125`` are gone. For integration it
changes the following against release 1.5:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid, and no grade. The abstracts of
  both levels equal release 1.3's byte for byte, which sign-off checks, so a chip placed and wired for release 1.5
  takes release 1.6 in the same spot.
* Each memory's clock pin is driven by a clock gate (ICGx8DC, SLVT) in the memory wrapper, enabled by the memory's
  chip enable. The gates have no reset force-on. ``scan_en`` forces them on, so scan shift clocks every memory.
  No cycle at any port and no register changes.
* The top's tree puts one BUFx16f ahead of each partition's clock pin, so that the partitions' registers are clocked
  with the top's on average. The slice's insertion delay, the mean clock arrival at its registers, is 309.8,
  219.4 and 168.8 ps at SS, TT and FF for ``clk`` and 136.1, 96.2 and 73.6 ps for ``pclk`` (sign-off of run
  r22), against run r18's figures in `Clocks`_.
* The GDS, netlists, parasitics and timing models of both levels changed, since both were laid out anew. The
  chains were stitched anew, so a tester's patterns of release 1.5 must be made again for every chain. Chain 8
  holds 808 flip-flops as in release 1.5.
* Stream power at TT falls from 95.95 to 90.09 mW a slice at 941 ps and from 99.83 to 93.61 mW at 888 ps (runs
  r21 and r22), because two of the four history banks are idle in every cycle of the stream. The saving rests on
  the memory's typical-only view, which charges every clock edge alike, so it is an estimate. A compiled memory
  draws much less on an edge with its enable low, and what it still saves with the gate is the power of its clock
  pin and of the leaf of the tree that drives it.

Release 1.5
-----------

Release 1.5 is release 1.4's slice with two ``STATUS`` bits added by a metal-only ECO of its routed top: bit 12
``OUT_SAT_X`` and bit 13 ``OUT_SAT_Y``, which tell in which output polarization a word was clamped (interface
document of release 1.5, Filter and Registers). The partition is release 1.4's, rebuilt to the same
layout and signed off again. The slice after the ECO is signed off at both grades under the names
``fdeq_slice_eco_polsat`` (1.0625 GHz) and ``fdeq_slice_eco_polsat_1125`` (1.125 GHz), with the constraints of
``fdeq_slice`` and ``fdeq_slice_1125``. For integration it changes the following against release 1.4:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid. The slice's abstract equals
  release 1.4's byte for byte, so a chip placed and wired for release 1.4 takes release 1.5 in the same spot. No
  port is added and no cycle at any port changes in functional mode.
* Only metal and via masks change. The change is made on spare cells that release 1.4 placed, and no cell is added,
  removed, resized or moved, so the base layers are release 1.4's. The mask check compares the two GDS files layer
  by layer and lists every layer that changed: M2 to M7 and V1 to V6 in run r21, with every base layer equal.
* The slice's GDS, netlist, parasitics and timing models changed. The partition's files did not.
* Chain 8 holds two flip-flops more, 808, and still does not invert, so a tester's patterns of release 1.4 for
  chain 8 must be made again. The other chains, their ports and clocks are unchanged, and the longest chain takes
  808 shift cycles.
* The spares that the change used are no longer free. The spare check of the ECO'd top reports the pool left by
  kind and the whole groups within 25 um of the hub and of the east end.
* The hand-off set holds the partition as release 1.4 signed it off, release 1.4's slice from which the change was
  made, and the slice after the ECO as the level ``fdeq_slice_eco_polsat`` with its constraints at both grades
  (`Hand-off set`_). The chip takes the slice after the ECO.

Timing, power and static drop of release 1.5 come from its release run and are not yet given here. The figures of
this document that name run r20 were measured on release 1.4's layouts.

Release 1.4
-----------

Release 1.4 lays both levels out anew from RTL that holds release 1.3's function, with ``OUT_SAT`` now in the RTL,
and adds spare cells for fixes in metal alone (Plan, Spare cells and release 1.4). Both grades are signed off under
the names of release 1.2, ``fdeq_slice`` and ``fdeq_slice_1125``, and the ECO level ``fdeq_slice_eco_sat`` is gone.
For integration it changes the following against release 1.3:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid. Every pin of both levels is
  placed at its layer, position and size in release 1.3's abstract, and the abstracts of both levels equal release
  1.3's byte for byte, which sign-off checks (run r20). A chip placed and wired for release 1.3 takes release 1.4 in
  the same spot.
* The GDS, netlists, parasitics and timing models of both levels changed, since both were laid out anew.
* Each partition holds 12 spare groups and the slice 25 of its own, 949 cells in all (`Spare cells`_). They draw
  no current but the clock-pin power of their 146 flip-flops, which the power figures count.
* The scan chains were stitched again by placement, so every chain's order changed and tester patterns of release
  1.3 must be made again. The chains, their ports, clocks and lengths are those of release 1.3 (`Scan`_); chain 8
  keeps 806 flip-flops and does not invert.
* Setup at SS is +72.0 ps at 1.0625 GHz and +19.0 ps at 1.125 GHz, hold +9.0 ps, and power at TT 95.94 and 99.82 mW
  (run r20), against +73.8 ps, +20.8 ps, +9.5 ps, 95.22 and 99.05 mW for release 1.3.

Spare cells
~~~~~~~~~~~

A spare group is two ``SDFHx1`` flip-flops, two each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, one each of
``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``BUFx2``, and the ``TIELOx1`` that holds every input low. The outputs
are open, and the flip-flops' clock pins are sinks of the clock tree, on ``clk`` except in the group by the APB
registers, whose flip-flops are on ``pclk``. The cells are named ``spare_gNN_KIND_N`` (``spare_g03_nand2_1``) and
are fixed in place. Spare flip-flops are on no scan chain. A later fix that uses them changes only metal and via
masks, and the GDS, netlist and timing views of that release then replace these.

Release 1.3
-----------

Release 1.3 is release 1.2's slice with one register bit added by an ECO of its routed top: ``STATUS`` bit 11
``OUT_SAT`` (interface document, Registers). The partitions are release 1.2's, unchanged, and both grades are
signed off as before, under the sign-off names ``fdeq_slice_eco_sat`` (1.0625 GHz) and ``fdeq_slice_eco_sat_1125``
(1.125 GHz), with the constraints of ``fdeq_slice`` and ``fdeq_slice_1125``. For integration it changes the
following against release 1.2:

* Nothing at the pins, the outline, the footprint, the macros or the supply grid. The abstract of the slice is
  release 1.2's, byte for byte, so a chip placed and wired for release 1.2 takes release 1.3 in the same spot.
* The slice's GDS, netlist, parasitics and timing models changed, because the ECO added 77 cells and removed 9 at
  the hub, without moving any other cell, and routed 236 nets again (run r19). The partition's files did not
  change. The hand-off holds the slice after the ECO as the level ``fdeq_slice_eco_sat``.
* Chain 8 holds 806 flip-flops, the new one included, and no longer inverts (`Scan`_), so scan patterns of release
  1.2 for chain 8 must be made again. The functional ports keep every cycle.
* Timing, power and static drop of the slice moved by less than the figures' last digit or two (run r19): setup
  at SS +73.8 ps at 1.0625 GHz and +20.8 ps at 1.125 GHz, hold +9.5 ps, power at TT 95.22 and 99.05 mW.

Release 1.2
-----------

Release 1.2 lays both levels out anew at 888 ps and signs the same layouts off at both grades. For integration it
changes the following against release 1.1:

* The slice comes in two grades (`Speed grades`_), and the hand-off holds one set of physical views and timing
  models with literal constraints for each grade (`Hand-off set`_).
* Outline, footprint and macros are those of release 1.1, but the layout is new. The pins keep their edges and
  interfaces, but their order along each edge, their layers and their positions changed (`Pins`_), so a chip
  that was wired to release 1.1 must be wired again.
* The partition's M6 supply pins are cut into pieces, one for each M5 strap of their net (171 for VDD, 190 for
  VSS), so that sign-off draws the partition's current where its cells take it. The partition's LEF and Liberty
  views therefore changed.
* The top's grid puts an M7 VDD and VSS pair astride the centre line of each partition column and joins M7 to
  the partitions' M6 pins with four rows of V6 cuts (`Power`_). The M8 and M9 straps and the bump pattern are those
  of release 1.1.
* The top is built from its RTL, which includes the register-access change of release 1.1, so no ECO is left.
  Every flip-flop is on a scan chain. The four registers that release 1.1 left off the chains are on chain 8,
  which now holds 805 flip-flops (`Scan`_).
* Every figure of this document was measured again on the layouts of release 1.2 (run r18), except where a
  figure is marked otherwise.

Release 1.1 changed the outcome of a core register access around a core reset: an access that ends with
``apb_pslverr`` was not carried out, and one that ends without it was (interface document, Core reset alone). It
also took workload power over a continuous stream rather than the whole bench run, and dropped the kit's files
from the hand-off in favour of a script that makes the clock-gate libraries from the chip's own copy of the kit
(`Kit libraries`_). All three hold for release 1.2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 212.76 x 152.82 um (32,514 um2), origin at the lower left corner
   * - Core area
     - the full width, from y 0.27 um to 152.55 um, one row short of the die at the top and bottom
   * - Contents
     - four ``fdeq_subfilter`` partitions flush with the outer edges, the spine with four history banks, and the
       channel between the partition columns (see the plan, Top floorplan)
   * - Memories
     - 12 ``fakeram_256x64`` (eight inside the partitions, four in the spine)
   * - Placed cells
     - 43,657 (4 x 9,205 + 6,837), run r18

Orientation
~~~~~~~~~~~

The slice was built and signed off in R0 only, and every figure here holds for R0. The chip must place it in R0 with
its lower left corner on a multiple of 0.192 um in both directions. That keeps every signal pin on the chip's tracks
when the chip uses the slice's own track offsets (M4 and M5 at 0.012 um on a pitch of 0.048 um, M6 and M7 at 0.016 um
on a pitch of 0.064 um).

The other orientations are not supported by this hand-off. Measured on the pins of the layout of run r18:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Signal pins
     - Supply
   * - MY
     - The 98 M5 pins stay on their tracks, because the die width is 0.024 um more than a whole number of M5
       pitches. The 70 M7 pins on the north and south edges fall 0.008 um off the M7 tracks.
     - The M9 straps move by 0.76 um against the bumps, so the feed points of sign-off no longer apply.
   * - MX
     - The 112 M4 and 52 M6 pins on the west and east edges fall off their tracks (by 0.012 and 0.020 um).
     - The four bump rows map onto each other in reverse, which changes the net of every bump position, so the
       bump pattern of sign-off no longer fits.
   * - R180
     - Both of the above.
     - Both of the above.

A mirrored placement would need the chip to add tracks through the off-grid pins, as the slice does for its own
mirrored partitions (``flow/scripts/top_route_tracks.tcl``), and a new static IR analysis with the chip's feed
points. Mirroring also moves interfaces to the opposite edge (MY puts spectrum in on the east edge).

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

The slice uses every metal layer over its whole outline, so the chip may not route over it on any layer. Signals use
M2 to M7 (M2 to M6 inside the partitions, M7 only at the top level). M1 carries no signal wire, and M8 and M9 carry
power only. The supply grid uses M1 and M2 rails and M5 to M9 straps. The only connections from above are
the bumps at the feed points (see `Power`_), since the kit has no metal above M9.

Beside the slice the chip may use any layer, within these keep-outs:

* No slices or other blocks abut. Every signal pin lies on the outline, so two slices edge to edge would join pins.
  The chip reaches the west and east pins on M4 and M6 and the north and south pins on M5 and M7, on the pin's own
  layer, from outside the outline.
* The slice's M1 and M2 rails and its M6 and M8 straps run to the west and east edges of the outline, and a VSS strap
  on M9 lies against the west edge (x 0 to 2 um). Chip rows therefore stop 2 um from the outline, the row keep-out
  that the slice keeps around its own macros.
* Chip straps on M8 and M9 that run beside the slice's edge straps keep 1.0 um from them, the technology LEF's
  spacing for metal of 1 um width and wider.

Pins
----

Every stream port is registered inside the slice next to its pin: the spectrum input at the west end of the spine,
the spectrum output at the east end and the error at the north end of the channel. The APB ports meet the registers
of the APB slave. Each
input enters through a port buffer and each output leaves through one (``BUFx2_ASAP7_75t_R`` on the spectrum
outputs),
so the chip sees one buffer input or output at every pin. The capacitance at the pin is that of the buffer
input and its wire at SS.

.. list-table:: Pins of run r18, by interface
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Pins by layer
     - Span (um)
     - Capacitance at the pin (fF)
   * - Spectrum in
     - ``spec_in_valid``, ``spec_in_first``, ``spec_in_data[79:0]``
     - west
     - 58 on M4, 24 on M6
     - y 53.96 to 99.37
     - 1.15 to 2.30
   * - Spectrum out
     - ``spec_out_valid``, ``spec_out_first``, ``spec_out_data[79:0]``
     - east
     - 54 on M4, 28 on M6
     - y 53.52 to 98.99
     - driven by ``BUFx2_ASAP7_75t_R``
   * - Error in
     - ``err_in_valid``, ``err_in_first``, ``err_in_data[55:0]``
     - north
     - 32 on M5, 26 on M7
     - x 102.67 to 109.46
     - 1.26 to 1.61
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south
     - ``clk`` on M7 at x 106.384 (0.032 x 0.2 um), ``rst_n`` on M5
     - x 106.38 to 109.55
     - 2.56 (``clk``), 0.71
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - south
     - 2 on M5
     - x 103.60 to 105.80
     - 2.26 (``pclk``), 0.55
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - south
     - 52 on M5, 33 on M7
     - x 101.90 to 109.33
     - up to 5.35 (inputs)
   * - Scan
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - south
     - 11 on M5, 10 on M7
     - x 101.48 to 111.28
     - up to 4.49 (inputs)

``apb_paddr[1:0]`` are not read and have no load. From run r25 the first cell of ``pclk``, ``presetn`` and every APB
input stands beside its pin, and the top's typical timing model gives those pins 0.65 fF (``pclk``), 0.84 fF
(``presetn``) and at most 0.83 fF (APB inputs) in place of the table's figures. The 110 south pins lie in the span of the south channel and the 58
north pins in that of the north channel, so the chip's wires to them pass between the partitions.

Budgets
~~~~~~~

The slice assumes the following of its neighbours (the constraints of each grade, see `Speed grades`_). The
budgets are the same at both grades. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 5 fF, which stand for the repeater and pin of the neighbouring block, so the chip places a repeater of at
least that strength near each pin. Input and output delays count from the mean clock arrival at the slice's own
registers (see `Clocks`_), not from the clock pin, so the slice's insertion delay does not enter them. The last
three columns give the slack that the slice's own side leaves, setup at SS for each grade and hold at FF, measured
on run r18. Hold does not depend on the period and is the same at both grades, and so are the APB and scan rows,
whose clocks keep their period.

.. list-table:: Port budgets, delays in ps
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Delay, max and min
     - Setup slack at SS, 1.0625 GHz
     - Setup slack at SS, 1.125 GHz
     - Hold slack at FF
   * - Spectrum in
     - ``func``
     - ``clk``
     - input 425, 0
     - 254.4
     - 201.4
     - 17.0
   * - Error in
     - ``func``
     - ``clk``
     - input 612, 0
     - 78.8
     - 25.8
     - 19.4
   * - Spectrum out
     - ``func``
     - ``clk``
     - output 425, 0
     - 290.4
     - 237.4
     - 61.9
   * - APB inputs
     - ``func``
     - ``pclk``
     - input 5,000, 0
     - 4,302.9
     - 4,302.9
     - 9.5
   * - APB outputs
     - ``func``
     - ``pclk``
     - output 5,000, 0
     - 4,747.1
     - 4,747.1
     - 66.5
   * - ``rst_n``, ``presetn``
     - both
     - own clock
     - at most one core period to the synchronizer, no hold check
     - 554.1
     - 501.1
     -
   * - ``scan_in[8:0]``
     - ``shift``
     - ``clk``
     - input 5,000, 0
     - 4,647.2
     - 4,647.2
     - 21.5
   * - ``scan_out[8:0]``
     - ``shift``
     - ``clk``
     - output 5,000, 0
     - 4,651.6
     - 4,651.6
     - 116.5
   * - ``scan_in[9]``
     - ``shift``
     - ``pclk``
     - input 5,000, 0
     - 4,824.0
     - 4,824.0
     - 14.3
   * - ``scan_out[9]``
     - ``shift``
     - ``pclk``
     - output 5,000, 0
     - 4,797.1
     - 4,797.1
     - 60.6

The setup uncertainty of 28 ps and the hold uncertainty of 8 ps are already taken from these slacks and stay reserved
for jitter. ``scan_en`` is covered under `Scan`_.

Clocks
------

``clk`` enters on M7 in the middle of the south channel and rises to the hub, where the slice's tree serves its own
registers, the four partitions' clock pins and the four history banks. The tree balances the partitions' registers,
whose own insertion delay their timing views carry, against the slice's registers. The insertion delay is the mean
clock arrival at the slice's registers from the ``clk`` pin, which is also the reference of the port budgets.

.. list-table:: Insertion delay in ps, run r18, both grades
   :header-rows: 1

   * - Corner
     - ``clk``, mean of the top's 805 registers (sign-off)
     - ``clk``, the same registers, earliest to latest
     - ``clk``, the partitions' registers
     - ``pclk``, mean of the 90 registers (sign-off)
   * - SS
     - 305.2
     - 294.0 to 320.9
     - 295.2 to 305.9
     - 133.9
   * - TT
     - 217.9
     - 207.6 to 231.1
     - 213.1 to 220.6
     - 94.3
   * - FF
     - 168.1
     - 158.9 to 179.5
     - 166.7 to 172.3
     - 72.0

The sign-off columns are the clock arrival figures of the top's sign-off reports, which are the same at both
grades. The other columns were measured on the same layout. The partitions' registers are the arrival at each
partition's clock pin (108.2 to 118.9 ps at SS) plus the partition's own insertion delay from its sign-off (187.0,
133.4 and 103.6 ps at SS, TT and FF). The 223 registers at the ports lie within 15.8 ps of the mean at SS
(sign-off). The figures assume that the pin is driven like every input by a ``BUFx2_ASAP7_75t_R``. The ``clk`` pin
then sees 2.56 fF (one ``BUFx12f_ASAP7_75t_R`` input and its wire) and a transition of 24.8 ps at SS. The clock
transition at the registers is at most 32.7 ps at TT (sign-off).

The insertion delay changes by 137 ps between SS and FF. The chip's tree must therefore balance each slice against
its neighbours at every corner from the slice's timing views, not to one fixed latency.

Skew
~~~~

Let the skew be the clock arrival at the slice's registers (the arrival at its ``clk`` pin plus the insertion delay
above) less the arrival at the registers of the neighbour on the other side of an interface. The budgets give the
neighbour the full external delay at zero skew, so any skew must come out of the slack that the slice leaves. When
the slice is later, an input path gains setup time and loses hold time, and an output path loses setup time and gains
hold time. When the slice is earlier, the reverse holds. Each interface then allows, from the slacks of run r18:

.. list-table:: Skew allowed, slice against neighbour, in ps
   :header-rows: 1

   * - Interface
     - Slice later by at most
     - Slice earlier by at most, 1.0625 GHz
     - Slice earlier by at most, 1.125 GHz
     - Set by
   * - Spectrum in
     - 17.0
     - 254.4
     - 201.4
     - input hold at FF, input setup at SS
   * - Error in
     - 19.4
     - 78.8
     - 25.8
     - input hold at FF, input setup at SS
   * - Spectrum out
     - 290.4 (237.4 at 1.125 GHz)
     - 61.9
     - 61.9
     - output setup at SS, output hold at FF
   * - Spectrum in, error in and spectrum out together
     - 17.0
     - 61.9
     - 25.8
     - spectrum in hold, then spectrum out hold at 1.0625 GHz and error in setup at 1.125 GHz
   * - APB (``pclk``)
     - 9.5
     - 66.5
     - 66.5
     - input hold at FF, output hold at FF
   * - Scan chains 0 to 8 in ``shift``
     - 21.5
     - 116.5
     - 116.5
     - input hold at FF, output hold at FF
   * - Scan chain 9 in ``shift``
     - 14.3
     - 60.6
     - 60.6
     - input hold at FF, output hold at FF

The three streams connect every slice to the transform block and to nothing else, so the chip's tree must hold the
register clock of every slice between 61.9 ps ahead of and 17.0 ps behind the transform block's registers at
1.0625 GHz, and between 25.8 ps ahead and 17.0 ps behind at 1.125 GHz, at every corner. Any two slices may then
differ by up to 78.9 ps at 1.0625 GHz and 42.8 ps at 1.125 GHz. A tree aimed at the middle of the window, with each
slice 22.5 ps (1.0625 GHz) or 4.4 ps (1.125 GHz) ahead of the transform block, may spend 39.4 ps or 21.4 ps either
way on each slice. A chip that may take either grade into the same place plans for the 1.125 GHz window. Where the
chip joins the scan chains of two slices directly, the receiving slice may be later than the sending one by up to
138 ps on chains 0 to 8 and 75 ps on chain 9, the sum of the two hold slacks, plus the delay of the chip's wire
between them.

``pclk`` is asynchronous to ``clk``. Every crossing passes a two-stage synchronizer or a handshake whose data is held
while it is sampled, so the two trees need no relation to each other.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-stage synchronizer in its own clock domain
and is then applied synchronously, so it acts only while its clock runs. The clock gates are forced on while their
domain's reset is asserted, so every control flip-flop takes its reset value at the first synchronized edge. The
datapath registers have no reset. The interface document (Clocks and resets) gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low
     - What it does alone
     - After release
   * - ``rst_n``
     - ``clk``
     - 4 rising edges of ``clk``
     - Returns every pipeline, counter, bank state and the history ring to reset. The core is left frozen
       (``FROZEN`` = 1) with ``LOADED`` = 0, ``CORE_RESET`` is set and ``STEP`` is reset. ``CTRL`` is unchanged.
     - Spectrum and error words are ignored on the first three rising edges, and a block may start on the fourth
       or later. A core register access that ends with ``apb_pslverr`` was not carried out, and one that ends
       without it was (from release 1.1). New ones are refused until up to 4 ``pclk`` cycles after
       the release.
   * - ``presetn``
     - ``pclk``
     - 4 rising edges of ``pclk``
     - Returns the APB register file to reset, so ``FREEZE`` becomes 1 and the core freezes at its next block
       start. The core, ``STEP``, ``STATUS`` and the banks are unchanged.
     - The APB side takes the reset at the third rising edge of ``pclk`` after ``presetn`` falls and leaves it
       at the third after ``presetn`` rises. ``apb_pready`` is low at every rising edge of ``pclk`` from the fourth
       after the fall to the third after the rise, and no transfer is accepted there. Up to the third edge after
       the fall the slave has not yet seen the reset, and a transfer that the master drops can still be answered
       there. No setup phase may be sampled before the third rising edge of ``pclk`` after ``presetn`` rises, and a
       transfer set up earlier is never answered. The first cycle after the APB reset ends is the one whose setup
       phase is sampled at that third edge.

The resets are independent and may be asserted and released in any order. No timing relation to either clock is
needed at the pins, since the constraints bound only the wire to the synchronizer to one core period (941 ps and
888 ps, met with 554.1 ps and 501.1 ps of slack at SS, run r18). At power-up the chip runs both clocks, holds both resets low for at least their minimum lengths counted
on the running clocks, and releases them in either order, with ``scan_en`` low throughout. Software then finds
``CORE_RESET`` set, loads the idle banks, writes ``COMMIT`` and clears ``FREEZE``. Until that ``COMMIT`` the filter
uses the active banks, whose contents are undefined after power-up, so the transform block must not use the
slice's output before it. The three blocks that start with or after a ``COMMIT`` see no qualified error, because
``COMMIT`` clears the history flags, so their deltas are zero.

Scan
----

The slice has ten chains of SDFH mux-D flip-flops, which have only an inverting output. No chain mixes clocks, so
there are no lockup latches. In ``shift`` both clocks run at 10 ns with ``scan_en`` high, which also opens every
clock gate.

.. list-table:: Chains of run r20
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6
     - chain 0 of ``u_sf_xx``, ``u_sf_xy``, ``u_sf_yx``, ``u_sf_yy``
     - ``clk``
     - 628 each
     - true
   * - 1, 3, 5, 7
     - chain 1 of ``u_sf_xx``, ``u_sf_xy``, ``u_sf_yx``, ``u_sf_yy``
     - ``clk``
     - 627 each
     - inverted
   * - 8
     - the top's ``clk`` flip-flops
     - ``clk``
     - 806
     - true
   * - 9
     - the top's ``pclk`` flip-flops
     - ``pclk``
     - 90
     - true

The lengths were found by ``make check-scan``, which shifts every chain of the netlists of run r20, and add up to
the 5,916 flip-flops of the slice, so every flip-flop but the spares is on a chain. The chains were stitched anew by
placement in release 1.4, so their order differs from release 1.3's. The stream inverts
once per flip-flop, so a chain of odd length inverts. The longest chain takes 806 shift cycles, 8.06 us at 10 ns.
Outside ``shift`` each ``scan_out`` shows the last flip-flop of its chain, which has no defined value after reset.

``scan_en`` reaches 903 loads through a buffer tree of its own: the top's 895 scan flip-flops, its three clock gates
and one OR gate, and the four partitions' ``scan_en`` pins (run r18). Sign-off holds it constant in both modes (0 in ``func``, 1 in ``shift``), so
no transition of it is signed off. The flow times it as an input at the 888 ps period that the layout was
closed at, arriving 222 ps (a quarter period) after the mean clock arrival, and the layout of run r18 leaves 77.9 ps
of setup slack at SS and 29.7 ps of hold slack at FF on it. The chip holds ``scan_en`` low in functional operation and changes it only with the clocks at
the shift period or stopped.

Power
-----

The supplies are VDD and VSS. The slice's grid has one VDD and one VSS strap in every pitch, and both grades
use the same grid:

.. list-table:: Supply grid of run r18
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018 rails on every row
     - spine, channels and partitions
   * - M5
     - vertical
     - 0.12, 5.4
     - spine, channels and partitions
   * - M6
     - horizontal
     - 0.288, 5.4
     - spine and channels, and the partitions' supply pins, cut into one piece for each M5 strap of their net
   * - M7
     - vertical
     - 0.544, 2.808 (a 40th of the distance between the partition columns), with a VDD and VSS pair 0.072 apart
       astride the centre line of each partition column and a second pair flanking it
     - whole die, joined to the partitions' M6 pins by four rows of V6 cuts
   * - M8
     - horizontal
     - 2.0, 6.0
     - whole die
   * - M9
     - vertical
     - 2.0, 6.0
     - whole die, the slice's supply pins

The M9 straps run from y 0.261 to 152.559 um, VDD centred at x = 4 + 6k um (35 straps) and VSS at x = 1 + 6k um
(36 straps). The chip connects to them only from above, through bumps of 16 um on a 40 um grid centred on the die:
columns at x = 26.38 + 40i um (i = 0 to 4), rows at y = 16.41 + 40j um (j = 0 to 3), VDD where i + j is even and VSS
where it is odd, ten of each. Each bump feeds the straps of its net within 8 um of its centre at four points 4 um
apart. These are the 104 VDD and 112 VSS feed points of ``power.sources`` in ``signoff/fdeq_slice.toml``, where
sign-off holds the supplies ideal. A chip with one bump grid of 40 um keeps this pattern under every slice only if
every slice stands at the same place against that grid, up to an even number of bump pitches in each direction.
Otherwise the slice's static IR analysis must be run again with the chip's own feed points.

Workload power
~~~~~~~~~~~~~~

Sign-off gives power at TT (0.70 V), in mode ``func`` on the bench's workload run at the period of each grade, and
the faster top counts the faster partition's power. ``make power-corners`` runs the power check again at SS and FF
on the same layouts and activity. The figure is the average over a continuous stream: 12 UPDATE blocks back to back
with qualified errors, 3,072 cycles from the first idle-bank write of the first block whose update changes a tap
(``power_from_ns`` to ``power_to_ns`` of the workload run). The tap loading lies before that window.

.. list-table:: Workload power of the stream at TT in mW, run r18
   :header-rows: 1

   * - Part
     - 1.0625 GHz
     - 1.125 GHz
   * - Slice
     - 95.19
     - 99.02
   * - One partition, its two tap banks included
     - 17.00
     - 17.71
   * - Top's own cells and four history banks
     - 27.19
     - 28.17

.. list-table:: Workload power of the slice at each corner in mW, run r18 (``make power-corners``)
   :header-rows: 1

   * - Grade
     - SS
     - TT
     - FF
   * - 1.0625 GHz
     - 90.75
     - 95.19
     - 103.94
   * - 1.125 GHz
     - 94.27
     - 99.02
     - 108.30

Of these, one partition takes 16.14, 17.00 and 18.83 mW at 1.0625 GHz and 16.79, 17.71 and 19.65 mW at 1.125 GHz.
At SS each top run counts the partition's SS run, and at FF its FF run.

The slice after the ECO of release 1.3 takes 90.77, 95.22 and 103.97 mW at SS, TT and FF at 1.0625 GHz, and 94.30,
99.05 and 108.34 mW at 1.125 GHz (run r19), 0.02 to 0.04 mW more than release 1.2's. Its static drop equals release
1.2's at every corner, grade and rail to the third decimal (run r19), so the IR tables below hold for it too.

At TT and 1.0625 GHz the partition's own cells take 5.99 mW and its two tap banks 11.01 mW, and the top's own cells
take 5.19 mW with its four history banks at 21.99 mW. At 1.125 GHz these are 6.36, 11.36, 5.50 and 22.68 mW. Each of
the 12 memories counts about 5.5 mW at 1.0625 GHz and 5.7 mW at 1.125 GHz: its Liberty view, which is typical only,
and the 2.5 mW that the limits state for every SRAM. The memories are thus 66 mW and 68 mW of the slice's power, and
that part is an estimate. Not measured: glitch power (the activity comes from a run without cell delays), and the
memories' real power.

IR drop
~~~~~~~

The static drop at TT with the stream's power and ideal supplies at the feed points is shared out between the two
levels, 1.0% each. The chip's own drop ahead of the feed points (bumps, package and any distribution above M9) adds
to it. The figures are sign-off's, on the layouts of run r18, at the power of each grade.

.. list-table:: Static IR drop of the stream at TT, run r18
   :header-rows: 1

   * - Part
     - VDD, 1.0625 GHz
     - VSS, 1.0625 GHz
     - VDD, 1.125 GHz
     - VSS, 1.125 GHz
   * - Top grid, at its share of 1.0%
     - 0.612% (4.3 mV)
     - 0.568% (4.0 mV)
     - 0.644% (4.5 mV)
     - 0.587% (4.1 mV)
   * - Partition grid, at its share of 1.0%
     - 0.511% (3.6 mV)
     - 0.489% (3.4 mV)
     - 0.542% (3.8 mV)
     - 0.519% (3.6 mV)
   * - Both levels added
     - 1.123% (7.9 mV)
     - 1.057% (7.4 mV)
     - 1.185% (8.3 mV)
     - 1.106% (7.7 mV)
   * - Left within 2% for the chip's supply
     - 0.877% (6.1 mV)
     - 0.943% (6.6 mV)
     - 0.815% (5.7 mV)
     - 0.894% (6.3 mV)

The top's worst drop lies in the spine west of the hub, at a buffer on VDD and at the history bank ``u_hist1`` on
VSS. The partition's worst drop on VDD lies at its clock root. The pieces of the partition's supply pins and the
top's M7 pairs over the partitions' centre lines take the top's drop at 1.0625 GHz from 0.991% in release 1.1 to
0.612%. The
chip's supply above the straps needs a share of its own, which within a 2% total is at most the last row of the
table. Sign-off judges the limit at TT, the corner of its power, and ``make power-corners`` runs the same IR check at SS
and FF, each level against its 1.0% share and both added against 2%:

.. list-table:: Worst static drop of the stream at each corner, VDD / VSS in %, run r18
   :header-rows: 1

   * - Grade and corner
     - Partition
     - Top
     - Both added
   * - 1.0625 GHz, SS
     - 0.520 / 0.502
     - 0.688 / 0.695
     - 1.208 / 1.198
   * - 1.0625 GHz, TT
     - 0.511 / 0.489
     - 0.612 / 0.568
     - 1.123 / 1.057
   * - 1.0625 GHz, FF
     - 0.548 / 0.529
     - 0.608 / 0.505
     - 1.156 / 1.034
   * - 1.125 GHz, SS
     - 0.550 / 0.533
     - 0.710 / 0.718
     - 1.260 / 1.251
   * - 1.125 GHz, TT
     - 0.542 / 0.519
     - 0.644 / 0.587
     - 1.185 / 1.106
   * - 1.125 GHz, FF
     - 0.580 / 0.561
     - 0.640 / 0.531
     - 1.220 / 1.092

The worst case for the chip's own share is the 1.125 GHz grade at SS, which leaves 0.740% of the 2% on VDD.

Error loop
----------

The transform block computes the error from the slice's output of block j-3 and returns it while block j enters. The
slice writes the updated taps into the idle banks and swaps the banks when block j completes, so the errors of block
j-3 reach the taps that filter block j+1. From the error pins to the tap written takes 5 cycles (``make
check-latency``, run r18), 4.7 ns at 941 ps and 4.4 ns at 888 ps, against the 8 cycles that the chip's loop timing
allows at either grade.

The transform block must meet:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Alignment
     - Error word k of block j-3 is on the pins exactly two cycles after spectrum word k of block j (ERR_LAG = 2),
       with ``err_in_first`` on word 0. An error block that does not start at the slot of word 0 stays unaligned
       and gives zero deltas, and a misplaced ``err_in_first`` sets ``ERR_FRAME`` (interface document, Error
       port).
   * - Its own latency, blocks back to back
     - Output word k of block j-3 is sampled at the transform block 10 cycles after the slice sampled the spectrum
       word, and the error word must be sampled by the slice 770 cycles after it, which leaves the transform block
       exactly 760 cycles. With idle cycles between blocks the error still follows spectrum block j by two cycles.
   * - Pin timing
     - At most 612 ps and at least 0 ps after the slice's mean clock arrival, driven like a ``BUFx2_ASAP7_75t_R``
       (see `Budgets`_)
   * - Skew
     - Within the window of the spectrum interfaces (see `Skew`_)

Hand-off set
------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the signed-off layouts of both levels, and
``make check-handoff`` reads it back in fresh
sessions of the timer. The check links the netlists, checks that every
net is annotated and every constraint matches its objects, times both levels in both modes at every corner and at both grades within 1 ps of that grade's sign-off, and
compares the slice's timing model with its layout at every interface under each grade's constraints within 2 ps. The set
holds the slice, and the partition as the slice was built and signed off with it, so that the chip can also time
the slice flat. It holds no file of the kit. One set of physical views, netlists, parasitics and timing models
serves both grades, and only the constraints come once for each grade. The manifest names every file of the set
with its SHA-256, level, grade, corner, mode and content, and every kit library that the views and constraints were made with, by file name and corner.
The manifest's own SHA-256 is in ``MANIFEST.sha256``, which ``sha256sum -c MANIFEST.sha256`` reads in the set's
folder. ``make check-handoff`` fails when the manifest does not match that file, when a listed file is missing or
has another SHA-256, when the set holds a file that the manifest does not list, or when a level lacks one of the
views below.

Release 1.3 also held the slice after its ECO as a level of its own, ``fdeq_slice_eco_sat``, and release 1.4 held
the two levels alone. Release 1.5 again holds the slice after its ECO as a level of its own,
``fdeq_slice_eco_polsat``, beside release 1.4's slice and partition, with constraints for each grade named after its
sign-off names (``fdeq_slice_eco_polsat.func.slow.sdc``, ``fdeq_slice_eco_polsat_1125.func.slow.sdc``). The
abstracts of both levels equal release 1.3's, byte for byte, which sign-off checks against the interface views in
``views/``, and ``make check-handoff`` holds the ECO'd slice's abstract equal to release 1.4's. Release 1.6 holds
the two levels alone again, the slice and the partition, with the constraints of both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - Layout
     - GDS of the slice, with the partitions merged
   * - Abstract
     - LEF of the slice, and of the partition
   * - Timing models
     - Liberty of the slice and of the partition at the slow, typical and fast corners
   * - Netlists
     - both levels, without fill, decap and tap cells
   * - Parasitics
     - SPEF of both levels at each corner
   * - Constraints
     - for each grade, a self-contained SDC for each mode (``func``, ``shift``) and corner, named after the grade's
       sign-off name (``fdeq_slice.func.slow.sdc``, ``fdeq_slice_1125.func.slow.sdc``), with every value literal,
       since the register nearest the mean clock arrival differs by corner, and the project's constraints of both
       grades by mode, which find that register through sign-off's own SDC procedures. The partition's shift
       constraints serve both grades.
   * - Clock gate libraries
     - ``scripts/clock_gate_libs.py``, which makes the edited sequential libraries from the kit (see below)
   * - Set-up
     - ``flow/setup_platform.sh``, which builds the restricted platform from the installed kit, and
       ``flow/asap7_rc.tcl``, the layer values for estimation
   * - Manifest
     - every file of the set with its SHA-256, and every kit library used, with the manifest's own SHA-256 beside it

Kit libraries
~~~~~~~~~~~~~

The views and constraints were made with the kit's libraries as installed, except for the nine sequential
libraries (``asap7sc7p5t_SEQ_RVT``, ``LVT`` and ``SLVT`` at SS, TT and FF). The kit's clock gates pass no rising
clock edge in the timer while ``ENA`` or ``SE`` is held at 1, so the registers behind a gate held open would lose
their clock in ``shift``. Sign-off clocks them, and the views were therefore made with the condition
``(ENA) + (!ENA * SE)`` taken off the gates' falling arc (the implementation flow document, section Hand-off).
Integration makes these libraries from its own copy of the kit with the script of the set, and reads them in place
of the kit's files of the same name whenever it times the slice with the set's netlists, parasitics, models or
constraints:

.. code-block:: sh

   scripts/clock_gate_libs.py --output clock_gate_lib \
       KIT/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_220123.lib

The manifest marks the same nine files as edited. Given a folder in place of the files, the script edits every
``*_SEQ_*`` file in it, which in the kit also takes in the SRAM-flavour files that the slice does not use. It
removes that one line from each clock gate and changes nothing else. It writes no file and ends with an error
when a file has no clock gate, or when a clock gate has no falling arc with that condition or more than one, as
with a kit of another version or a file that was already edited. ``make check-handoff`` runs the set's own copy of
the script on the installed kit in the same way and times every session with its output. It fails when the
script fails or makes other files than the manifest lists.

Estimates and limits
--------------------

These rest on the typical-only view of ``fakeram_256x64`` or on other estimates, or were not checked:

* Timing of every path into or out of the 12 memories uses the typical view at all corners, with the memories' own
  delays derated by 10% in place of 5%. The interface budgets and the insertion delays do not rest on it, because no
  port path and no register clock passes through a memory.
* Memory power, and with it the static IR drop.
* The GDS holds empty cells for the 12 memories, because the kit has none. Sign-off's DRC and its trace of the
  layout took them as their LEF pins. The chip must insert real memories with the same abstract (16.72 x 42 um, one
  port, pins on one long edge on M4).
* Extraction uses one set of RC rules for every corner, so the parasitics of each corner carry the same wire RC.
* The rule deck of sign-off ran on 71 of the slice's 352 windows and on 36 of the partition's 66 (run r18). ASAP7 has no
  antenna rules and no LVS deck, so antenna checks and device extraction were not done.
* Power and IR drop at SS and FF are not given in this document (see `Workload power`_), and chip-level IR drop
  is not measured.
