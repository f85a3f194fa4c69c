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
     - func
     - shift
   * - Period ``T``
     - 941 ps
     - 10000 ps
   * - Setup uncertainty ``U``
     - 28 ps
     - 28 ps
   * - Input and output delay at the partition (0.65 ``T``)
     - 612 ps
     - 6500 ps
   * - Left to the partition (0.35 ``T`` - ``U``)
     - 301 ps
     - 3472 ps
   * - Minimum input and output delay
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
