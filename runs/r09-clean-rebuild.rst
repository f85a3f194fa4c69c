r09: both levels rebuilt from a clean checkout and signed off
=============================================================

Tree ``013d068``, cloned into an empty folder with an empty build folder, then ``make signoff THREADS=8``: the
partition from RTL to GDS and views, its whole sign-off, the top from RTL to GDS, its whole sign-off, and the own
checks. The make run ended with status 0.

.. code-block:: text

   SIGNOFF PASS fdeq_subfilter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed        (partition, against runs/signoff.csv)
   PASS  record       18 of 18 items passed        (top)
   PASS  goals        2 of 2 items passed          (top: cycles per block 256, die area)
   PASS  levels       1 of 1 items passed          (top)

Own checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, partition and top
     - pass
   * - clock cells, partition and top
     - pass (87 and 106 clock nets)
   * - SLVT share, partition and top
     - 14.3% and 7.1% (limit 35%)
   * - scan shift, all ten chains
     - pass
   * - four-state reset, top RTL and partition netlist
     - pass
   * - error pins to tap written
     - 5 cycles (limit 8)
   * - RC correlation, routed partition
     - pass
   * - flat timing, func and shift at SS and FF
     - setup +11.6 ps, hold +10.0 ps, all met
   * - IR drop of both levels added
     - VDD 1.09%, VSS 1.12% (limit 2%)

The record check found every main figure within 2% of the runs r07 and r08, so the committed files rebuild the
signed-off layouts.
