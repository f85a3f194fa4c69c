r05: top, clock tree, routing and the first sign-off
====================================================

Tree ``f0484d8``. The top was taken from placement to a merged GDS with the partition's views and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
   * - placement
     - 6,010
     - +65.6 ps
     - 0
     - +21.3 ps (SS, ideal clocks)
   * - clock tree
     - 6,571
     - +36.2 ps
     - 0
     - +9.4 ps
   * - global route
     - 7,545
     - +65.0 ps
     - 0
     - +12.2 ps
   * - detailed route
     - 7,545
     - +69.0 ps
     - 0
     - +4.7 ps

The first global route failed pin access on 354 pins. The mirrored partitions' M3 pins lie half a pitch off the
top's M3 tracks, and no die width keeps both M3 and M5 on track in both orientations, so a hook adds a second M3
track set through those pins. The ``clk`` pin was 0.064 um wide, which M7's width table forbids and which gave
the one router violation; it is now 0.032 um.

Flat timing of both final netlists with their parasitics showed a shift-mode hold miss of -16.6 ps at FF into the
first flop of chain 9. The flow constraints timed ``scan_in[9]`` on ``clk``, so the flow took the path for a
crossing and never repaired its hold. Both modes now time ``scan_in[9]`` and ``scan_out[9]`` on ``pclk``, and the
rerun meets.

.. list-table:: Flat timing, both levels' final netlists and SPEF
   :header-rows: 1

   * - Mode, corner
     - Setup worst
     - Hold worst
   * - func, SS
     - +27.1 ps (inside ``u_sf_yy``)
     - +25.1 ps
   * - func, FF
     - +175.6 ps
     - +4.7 ps
   * - shift, SS
     - +543.9 ps
     - +25.1 ps
   * - shift, FF
     - +729.7 ps
     - +4.7 ps

The first whole sign-off of the top passed slack (setup +69.2 ps, hold +3.2 ps), clocks (skew 26.4 ps, slew
34.4 ps), sdc, routing, drc, lvs, equiv and rtl. It failed the checks that run the testbench, which then failed
on the RTL, ``crossings`` on an entry for shift mode that matched nothing (removed), ``levels``, because the
partition's run had failed, and ``record``.
