Top floorplan
=============

The top is a rectangle of four partitions in a 2x2 array, a horizontal spine between the two rows and a channel
between the two columns. The partitions stand flush with the outer edges of the die. The core stops one row short
of the die at the top and bottom, so that the supply rails of its edge rows stay inside the die. Every size below
is computed by the flow from the partition's abstract, so a new partition outline moves the whole floorplan with
it.

Outline
-------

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
-----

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
--------

The south channel takes 110 pins (``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB and scan ports), the north
one the 58 ``err_in`` pins. On M5 and M7 at two tracks apart (0.096 and 0.128 um) a channel holds 18 pins per um,
so the south pins need 6.0 um, and 8 um with 1 um kept clear of each partition corner. The channels are 11.88 um
(see the outline), which also holds the error registers at the north end and the clock entry at the south end.

History banks
-------------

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
-----------------------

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
----------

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
     - 0.544, 5.4
     - the whole die, joined to the partitions' M6 supply pins
   * - M8
     - 2.0, 6.4
     - the whole die
   * - M9
     - 2.0, 8
     - the whole die, supply pins

Each pitch holds one VDD and one VSS strap. The vias from M6 to M7 use a cut pitch of 0.34 x 0.08 um and those from
M8 to M9 one of 0.114 um, because the default via arrays break the rule deck's cut spacing there. The history
banks' M4 rails join the M5 straps that cross them. The M7 straps take about a quarter of M7's tracks, which is the
only signal layer over the partitions but carries little signal wire (1.5% of its capacity in a trial global route).

The grid is fed from bumps of 16 um on a 40 um pitch, centred on the die, VDD and VSS in a checkerboard: 10 of each on
this die. Each bump feeds the M9 straps of its net under it at four points 4 um apart, which the flow writes for the
static IR analysis as ``power_sources.toml`` beside the floorplan database.

The top's share of the drop limit is 1.0%. The strap sizes come from a static analysis of the placed top from these
feed points, with 13.2 mW for each partition (its 5,150 um2 at 1.6 W/mm2 and its two banks at 2.5 mW) and 2.5 mW
for each history bank. These powers are estimates, and the analysis puts each macro's current at one point.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop, VDD
     - Worst drop, VSS
   * - M7 at 10.8 um, M8 and M9 straps of 1.6 um at 10 and 8 um
     - 1.52%
     - 1.19%
   * - M7 at 5.4 um
     - 1.12%
     - 1.03%
   * - M7 at 5.4 um, M8 and M9 straps of 2.0 um at 6.4 and 8 um
     - 0.68%
     - 0.69%

The worst points are the partitions' current points. The top's own cells see at most 0.49%.

Scan
----

After the floorplan every top flop becomes the SDFH flop of the same drive and Vt, in the same fence. After a
first placement without the pins, chain 8 takes the flops on ``clk`` and chain 9 those on ``pclk``, each found by
following its clock net through the clock gates. A chain runs from the south channel to the nearest flop
not yet taken, and never ends on the first stage of a synchronizer.
