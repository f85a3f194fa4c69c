r08: top, whole sign-off with the strengthened grid
===================================================

Tree ``bb0ba2d``, run as ``signoff run signoff/fdeq_slice.toml --record`` on the top layout with the grid
of that commit, after the partition's run r07 had passed. The verdict was SIGNOFF PASS, and the run wrote the top's
rows of ``runs/signoff.csv``.

The run before it, on the old grid, failed ``ir`` (VDD 1.3229%, 9.26 mV at ``u_sf_yx``; VSS 1.1883%, 8.32 mV at
``u_sf_xy``, against the top's share of 1.0%) and ``levels``, because the partition's report then said FAIL on its
missing ``record`` row. Sign-off draws each partition's current at the middles of its M6 supply pins. The grid
change is described in the plan (Top floorplan, Power grid).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  parasitics   3 of 3 items passed, 29 s
   PASS  slack        36 of 36 items passed, 30 s
   PASS  electrical   13 of 13 items passed, 30 s
   PASS  corners      11 of 11 items passed, 35 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  macros       11 of 11 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  crossings    6 of 6 items passed, 41 s
   PASS  rtl          6 of 6 items passed, 43 s
   PASS  clocks       16 of 16 items passed, 67 s
   PASS  constrained  19 of 19 items passed, 75 s
   PASS  bench        14 of 14 items passed, 84 s
   PASS  exceptions   3 of 3 items passed, 90 s
   PASS  sdc          21 of 21 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  routing      5 of 5 items passed, 110 s
   PASS  power        4 of 4 items passed, 122 s
   PASS  gatesim      20 of 20 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  ir           2 of 2 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  drc          3 of 3 items passed, 333 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, fa
   SIGNOFF PASS fdeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS; shift SS
     - +59.9 ps; +509.9 ps
   * - Hold slack, func FF; func SS
     - +9.1 ps; +30.7 ps
   * - Clock latency at SS, skew, slew at TT, port skew
     - 324 ps, 18 ps, 28.5 ps, 8.2 ps
   * - Placed cells of the top, utilization
     - 7,238, 75.2%
   * - Power on the workload, of which macros (four partitions at 13.47 mW, four history banks)
     - 78.8 mW, 75.8 mW
   * - Static IR drop, VDD / VSS
     - 0.795% / 0.793% (share 1.0%)
   * - Both levels added (``make check-ir-sum``)
     - VDD 1.088%, VSS 1.118% (limit 2%)
   * - Lines and branches covered
     - 99.4% / 99.4%
   * - Mutants caught, all / control
     - 90% / 95%
   * - Cells of all levels (sign-off's figure)
     - 32,853

Flat timing of both levels' final netlists with their parasitics (``make flat-timing``):

.. code-block:: text

   func  fast setup worst    189.7 ps, across the partition pins    232.5 ps, tns       0.0 ps, 0 failing endpoints  MET
   func  fast hold  worst     10.0 ps, across the partition pins     39.0 ps, tns       0.0 ps, 0 failing endpoints  MET
   func  slow setup worst     11.6 ps, across the partition pins     60.8 ps, tns       0.0 ps, 0 failing endpoints  MET
   func  slow hold  worst     32.2 ps, across the partition pins     92.7 ps, tns       0.0 ps, 0 failing endpoints  MET
   shift fast setup worst    711.7 ps, across the partition pins   4762.0 ps, tns       0.0 ps, 0 failing endpoints  MET
   shift fast hold  worst     10.0 ps, across the partition pins     39.0 ps, tns       0.0 ps, 0 failing endpoints  MET
   shift slow setup worst    516.2 ps, across the partition pins   4593.7 ps, tns       0.0 ps, 0 failing endpoints  MET
   shift slow hold  worst     32.2 ps, across the partition pins     92.7 ps, tns       0.0 ps, 0 failing endpoints  MET

The top is timed in sign-off by the partition's Liberty views as given; flat timing covers the paths inside the
partitions, with 11.6 ps of setup slack at SS (inside a partition) and 10.0 ps of hold slack at FF. The rule deck
ran on part of the die's windows, and the markers in its stock rules, which are not judged, doubled with the new
vias (184,581 against 92,428) in the same rule classes.
