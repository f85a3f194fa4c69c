r02: partition, where the scan chains are stitched
==================================================

The first stitch ran after the placement that the flow makes before the pins are placed, and ordered the flops row
by row. Setup at placement fell to -58.6 ps. The worst paths ended at the filter's product registers, and their
QN nets carried long scan wires to flops in other rows, up to 14.6 fF of extra load on functional nets.

The stitch was moved after the main global placement, and each chain now runs from its ``scan_in`` pin to the
nearest flop not yet taken. The scan wire on each QN net stays short.

.. list-table::
   :header-rows: 1

   * - Stitch
     - Setup WNS at placement
   * - Row by row, before the pins
     - -58.6 ps
   * - Nearest first, after global placement
     - -6.8 ps (r01)
