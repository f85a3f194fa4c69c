r06: both levels with the correlated layer RC
=============================================

HEAD ``c0addba`` with the layer values of commit ``05574e4``. The derived layer capacitances were 30 to 70% above
OpenRCX on M3 to M6 of the routed partition (r03), because the derivation assumed half of the neighbouring tracks
occupied and full metal above and below, where the routed partition fills 8 to 12% of its tracks. The values were
replaced by OpenRCX's capacitance per global-route micron on each layer, rounded up. The first fit did not hold on
the next layout, since the global router moved wire onto the cheaper M6 by slack; the partition's global route now
picks layers without slack, and one fit held.

.. list-table::
   :header-rows: 1

   * - Correlation on the routed partition
     - Before
     - After
     - Limit
   * - Worst layer, total capacitance
     - +68.3% (M6)
     - +3.5% (M5)
     - 10%
   * - Total capacitance
     - +38.4%
     - +2.3%
     - 10%
   * - Worst of the 100 worst setup paths, delay
     - +8.2%
     - +2.0%
     - 5%

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, ps)
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - placement
     - -6.8
     - -26.6
     - +65.6
     - +62.2
   * - clock tree
     - +11.6
     - +8.5
     - +36.2
     - +45.5
   * - global route
     - +10.0
     - +11.7
     - +65.0
     - +41.2
   * - detailed route
     - +22.4
     - +11.6
     - +69.0
     - +52.7

The partition's worst path at placement runs from ``u_update.gradient_step_q[3]`` through the step shift,
rounding and tap addition to ``u_update.write_data[13]``: 899.5 ps against 872.9 ps required, -26.6 ps. The step
register's QN drives 11.2 fF with a slew of 141 ps before the first buffer. It is within the 5% asked of
placement, and the repair after the clock tree closes it. The RTL was left as it was. Routing left no overflow
and no router violation at either level.
