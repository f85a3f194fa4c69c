Runs
====

One row for each run that decided something. Slack in ps: setup at SS, hold at FF once a clock tree is built (SS
with ideal clocks before). Area is the standard-cell area without macros, taps and fill. A dash means the run did
not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - ``8492b3e``
     - partition
     - detailed placement
     - -6.8
     - -28.5
     - -6.9
     - -
     - -
     - 8,028
     - ``r01-partition-first-placement.rst``
   * - r02
     - ``8492b3e``
     - partition
     - detailed placement
     - -58.6
     - -
     - -
     - -
     - -
     - -
     - ``r02-partition-scan-stitch.rst``
   * - r03
     - ``93413d3``
     - partition
     - final, sign-off
     - +22.4
     - 0
     - +9.7
     - 0
     - 0
     - 9,098
     - ``r03-partition-route.rst``
   * - r04
     - ``6fbf971``
     - top
     - detailed placement
     - +69.9
     - 0
     - +15.4
     - -
     - -
     - 8,621
     - ``r04-top-placement.rst``
   * - r05
     - ``f0484d8``
     - top
     - final, sign-off
     - +69.0
     - 0
     - +4.7
     - 0
     - 0
     - 7,545
     - ``r05-top-route.rst``
   * - r06
     - ``05574e4``
     - partition
     - final
     - +11.6
     - 0
     - +10.9
     - 0
     - 0
     - 9,030
     - ``r06-correlated-rc.rst``
   * - r06
     - ``05574e4``
     - top
     - final
     - +52.7
     - 0
     - +10.5
     - 0
     - 0
     - 7,243
     - ``r06-correlated-rc.rst``
   * - r07
     - ``dcdba1e``
     - partition
     - sign-off, PASS
     - +15.4
     - 0
     - +10.7
     - 0
     - 0
     - 9,030
     - ``r07-partition-signoff.rst``
   * - r08
     - ``bb0ba2d``
     - top
     - sign-off, PASS
     - +59.9
     - 0
     - +9.1
     - 0
     - 0
     - 7,238
     - ``r08-top-signoff.rst``
   * - r09
     - ``013d068``
     - both
     - clean rebuild, sign-off PASS at both levels
     - +15.4, +59.9
     - 0
     - +10.7, +9.1
     - 0
     - 0
     - 9,030, 7,238
     - ``r09-clean-rebuild.rst``
