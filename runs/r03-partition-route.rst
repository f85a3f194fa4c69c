r03: partition, clock tree, routing and the first sign-off
==========================================================

Tree ``93413d3``. The partition was taken through the clock tree, global and detailed routing and the final stage,
with its views written one corner a session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
   * - placement
     - 8,028
     - -6.8 ps
     - -28.5 ps
     - -6.9 ps (SS, ideal clocks)
   * - clock tree
     - 8,914
     - +11.6 ps
     - 0
     - +10.0 ps
   * - global route
     - 9,098
     - +10.0 ps
     - 0
     - +11.5 ps
   * - detailed route
     - 9,098
     - +22.4 ps
     - 0
     - +9.7 ps

Global routing had 692 tracks of overflow at its first pass and none after its extra iterations. The detailed
router ended with no violation.

The first whole sign-off run failed two checks that the layout caused:

* ``electrical``: ``scan_out[0]`` had no port buffer. The RTL ties the scan outputs low, so placement buffered no
  port there, and the stitch connected the last flop straight to the pin. Each chain now ends on a buffer of its
  own.
* ``clocks``: the clock slew at the typical corner was 87.9 ps against the limit of 60 ps, because the two tap
  banks hung on a leaf net of the register tree. Each bank now gets its own buffer, a twin of the nearest leaf
  buffer.

After these fixes sign-off gave setup +24.3 ps at SS, hold +10.7 ps at FF, a clock slew of 31 ps and a skew of
17 ps. It still failed the checks that run the testbench (bench, coverage, mutants, gatesim, power, ir), because
the testbench then failed on the RTL, and ``record``, because ``runs/signoff.csv`` had no row yet.
