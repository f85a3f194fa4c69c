r07: partition, whole sign-off
==============================

Tree ``dcdba1e`` with the layout of r06 (``build/fdeq_subfilter``), run as ``signoff run
signoff/fdeq_subfilter.toml --record``. The verdict was SIGNOFF PASS, and the run wrote the partition's rows of
``runs/signoff.csv``. The run before it, on the same layout, had failed only ``record``, because the file had no row
for the partition yet.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 8 s
   PASS  macros       7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  parasitics   3 of 3 items passed, 34 s
   PASS  electrical   13 of 13 items passed, 35 s
   PASS  slack        36 of 36 items passed, 35 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  corners      11 of 11 items passed, 37 s
   PASS  crossings    2 of 2 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  routing      5 of 5 items passed, 45 s
   PASS  bench        13 of 13 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 58 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  clocks       10 of 10 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 88 s
   PASS  sdc          20 of 20 items passed, 88 s
   PASS  rtl          7 of 7 items passed, 160 s
   PASS  drc          3 of 3 items passed, 191 s
   PASS  gatesim      20 of 20 items passed, 191 s
   PASS  power        3 of 3 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 231 s
   PASS  ir           2 of 2 items passed, 239 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdeq_subfilter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +15.4 / +106.0 / +155.1 ps
   * - Hold slack, func FF / TT / SS
     - +10.7 / +22.0 / +36.9 ps
   * - Setup slack, shift SS
     - +3,194 ps
   * - Clock latency at SS, skew, slew at TT
     - 213 ps, 13 ps, 27 ps
   * - Placed cells, utilization
     - 9,030, 56.2%
   * - Power on the workload, of which the two tap banks
     - 13.47 mW, 10.98 mW
   * - Static IR drop, VDD / VSS
     - 0.29% / 0.33% (share 1.0%)
   * - Lines and branches covered
     - 100% / 100%
   * - Mutants caught, all / control
     - 86.7% / 70.0%

Notes from the report: paths that touch ``fakeram_256x64`` are estimates, because its timing view is typical only,
and its power is only what its Liberty gives; ``rtl`` rests 180 of 4,040 compare points (products of the filter
multiply) on 20,000 random cycles; the rule deck ran on 36 of the die's 66 windows; the control mutants are caught
at exactly the bar of 70%, and the survivors are the clock gates' force-on inputs and reset arming of the tap
access, which no port shows.
