r04: top, first floorplan and placement
=======================================

The top was synthesized with the partitions as black boxes and placed on the 2x2 floorplan (212.76 x 152.82 um,
11.88 um channels, 50.22 um spine) with the partition's own views, at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup WNS
     - Setup TNS
   * - ``scan_en`` free with a 470 ps input delay
     - -55.1 ps
     - -1,957 ps
   * - ``scan_en`` held low, as in the ``func`` sign-off mode
     - +69.9 ps
     - 0

Every failing path ran from ``scan_en`` to a scan enable across the die. A port budget of half the functional
period cannot reach the far corners at 941 ps, and ``scan_en`` only switches in shift mode at 10 ns. The top's own
logic was 5,789 cells (895 flip-flops), 8,621 with taps. Hold at SS with ideal clocks was +15.4 ps.
