r11: release 1.0
================

Tree ``f83d0cb`` was cloned into an empty folder, with an empty build folder and an empty home folder, and
``make release THREADS=8`` was run. That is ``make signoff`` (both levels
from RTL to GDS, each level's whole sign-off with ``--release``, the own checks), then ``make power-corners``,
``make handoff`` and ``make check-handoff``. The make run ended with status 0 after 16.5 minutes.

Since r10 the tree gained two bench cases (a STATUS clear cut by a core reset, a COMMIT cut by an APB reset), the
removal of the repeated shapes from the top's merged GDS, the power variable of both configurations, and the
hand-off targets. The layouts of both levels equal those of r10 in every recorded figure.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 221 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_subfilter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        14 of 14 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   HANDOFF CHECK PASS: 51 items in build/handoff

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
     - pass, total capacitance +2.3%, worst of the 100 paths +2.04%
   * - flat timing, func and shift at SS and FF
     - setup +11.6 ps, hold +10.0 ps, all met
   * - IR drop of both levels added
     - VDD 1.088%, VSS 1.118% (limit 2%)

.. list-table:: Figures against the last records
   :header-rows: 1

   * - Figure
     - r09 and r10
     - r11
   * - Partition setup at SS, hold at FF
     - +15.4 ps, +10.7 ps
     - +15.4 ps, +10.7 ps
   * - Top setup at SS, hold at FF
     - +59.9 ps, +9.1 ps
     - +59.9 ps, +9.1 ps
   * - Mutants caught, partition, all and control
     - 86.7%, 70.0%
     - 86.7%, 70.0%
   * - Mutants caught, top, all and control
     - 90.0%, 95.0%
     - 96.7%, 95.0%
   * - Placed cells, partition and top
     - 9,030, 7,238
     - 9,030, 7,238
   * - Workload power of the slice at SS, TT, FF
     - TT 78.81 mW (SS and FF not measured in r09)
     - 76.77, 78.81, 82.64 mW
   * - Repeated shapes in the top's GDS
     - 21,216
     - 0

Hand-off check, the slice's lines at SS:

.. code-block:: text

   PASS link fdeq_slice func slow: 7246 cells, 0 without a Liberty and a LEF view
   PASS parasitics fdeq_slice func slow: 0 nets unannotated, 0 in part, 2 port nets without a load, 0 warnings
   PASS constraints fdeq_slice func slow: 0 warnings while reading fdeq_slice.func.slow.sdc
   PASS timing fdeq_slice func slow: setup 59.560 ps against sign-off's 59.893, hold 30.763 ps against 30.697 (limit 1 ps)
   PASS model fdeq_slice func slow: spectrum_in setup 259.52 ps in the model against 259.63 in the layout, hold 49.07 against 49.02 (limit 2 ps)
   PASS model fdeq_slice func slow: spectrum_out setup 234.54 ps in the model against 235.13 in the layout, hold 67.44 against 67.63 (limit 2 ps)
   PASS model fdeq_slice func slow: error_in setup 66.37 ps in the model against 66.51 in the layout, hold 66.45 against 66.37 (limit 2 ps)
   PASS model fdeq_slice func slow: apb_in setup 4279.46 ps in the model against 4278.68 in the layout, hold 29.68 against 30.76 (limit 2 ps)
   PASS model fdeq_slice func slow: apb_out setup 4722.16 ps in the model against 4723.75 in the layout, hold 127.96 against 126.93 (limit 2 ps)

The check was then pointed at a copy of this hand-off in which the first net section of the slice's slow SPEF
(``apb_paddr[10]``) was cut, with ``make check-handoff CHECK_HANDOFF_DIR=...``. It failed, as it must:

.. code-block:: text

   FAIL parasitics fdeq_slice func slow: 1 nets unannotated, 0 in part, 2 port nets without a load, 0 warnings apb_paddr[10]
   FAIL timing fdeq_slice func slow: setup 59.560 ps against sign-off's 59.893, hold 18.264 ps against 30.697 (limit 1 ps)
   FAIL timing fdeq_slice shift slow: setup 509.954 ps against sign-off's 509.927, hold 18.264 ps against 30.697 (limit 1 ps)
   FAIL model fdeq_slice func slow: apb_in setup 4279.46 ps in the model against 4278.68 in the layout, hold 29.68 against 18.26 (limit 2 ps)
   HANDOFF CHECK FAIL: 4 of 51 items failed

Not checked in this run: the rule deck ran on 36 of the partition's 66 windows and 71 of the top's 352, as sign-off
draws them; ASAP7 has no antenna rules and no LVS deck; timing and power through ``fakeram_256x64`` rest on its
typical-only view. The layout pictures drawn again from these layouts are byte for byte those in ``runs/``.
