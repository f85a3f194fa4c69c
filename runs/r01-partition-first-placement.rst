r01: partition, first synthesis and placement
=============================================

Tree ``8492b3e``. The partition was synthesized at the slow corner and placed on the floorplan derived from that
synthesis (100.44 x 51.30 um, 52.5% at the floorplan), with scan flops swapped in and the clock gates kept, at SS
with 5% OCV, 28 ps uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 7,430 and two tap banks (1,255 flip-flops, 9 clock gates)
   * - Cells after placement
     - 8,028
   * - Setup WNS, TNS
     - -6.8 ps, -28.5 ps (8 endpoints)
   * - SLVT share
     - 19.5%

The worst path runs from ``u_update.gradient_step_q[1]`` through the step shift, rounding and tap addition to
``u_update.write_data[7]``: 878.7 ps of delay against 871.3 ps required. The miss is within the 5% asked of
placement (-47 ps), and the stock flow repairs setup only after the clock tree, so the RTL was left as it was.

The figures first recorded for this run (-7.4 ps) came from stale stage results: the stage targets told make that
the netlist was old, so placement was not redone after a new netlist. Every stage target now reruns its stages,
and the figures above are from the rerun.
