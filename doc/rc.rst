Layer RC for estimation
=======================

Placement, timing repair and global routing estimate each wire from a resistance and a capacitance per micron of
its layer. The flow takes these values from ``flow/asap7_rc.tcl`` in place of the kit's ``setRC.tcl``, which holds
values fitted to other designs. ``flow/derive_rc.py`` computes them from two of the kit's files, and ``make rc``
writes the file again.

Derivation
----------

The technology LEF gives the minimum width, the routing pitch and the direction of each metal layer. The extraction
rules give, for each layer and width, a resistance table and capacitance tables by context (the layers above and
below) and by the spacing to the neighbouring wire on the same layer. Each capacitance row holds the coupling to the
neighbour and the fringe to ground for one side of the wire.

* Resistance is the rules' sheet value for a wire of minimum width (their ``RESOVER`` table), in ohm per micron.
* Capacitance is that of a minimum-width wire between the layer below and the layer above (context ``OVER n-1 UNDER
  n+1``). On each side, the neighbouring track is taken as occupied with a probability of 0.5. If it is free, the
  next track is occupied with the same probability, and beyond that the wire is taken as alone. The capacitance per
  micron is twice the expected coupling and fringe of one side.
* The signal wire value (``set_wire_rc -signal``) is the mean of M2 to M6, the partition's routing layers.
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), where the tree's trunks are routed. The kit's
  own clock value, 51 ohm/um, is that of the lowest layers and makes long clock wires look slow.
* Neither file gives via resistances, so the kit's values for V1 to V8 stand.

.. list-table:: Derived values (track occupancy 0.5)
   :header-rows: 1

   * - Layer
     - Width um
     - Pitch um
     - R ohm/um
     - C fF/um
     - C, neighbours at one pitch
     - C, alone
     - Kit R ohm/um
     - Kit C fF/um
   * - M1
     - 0.018
     - 0.036
     - 31.3
     - 0.164
     - 0.220
     - 0.094
     - 70.4
     - 0.000
   * - M2
     - 0.018
     - 0.045
     - 29.7
     - 0.168
     - 0.196
     - 0.140
     - 46.2
     - 0.185
   * - M3
     - 0.018
     - 0.036
     - 31.3
     - 0.196
     - 0.241
     - 0.143
     - 36.3
     - 0.154
   * - M4
     - 0.024
     - 0.048
     - 18.0
     - 0.215
     - 0.263
     - 0.163
     - 20.3
     - 0.189
   * - M5
     - 0.024
     - 0.048
     - 19.0
     - 0.212
     - 0.263
     - 0.155
     - 19.3
     - 0.172
   * - M6
     - 0.032
     - 0.064
     - 11.9
     - 0.202
     - 0.252
     - 0.150
     - 11.9
     - 0.176
   * - M7
     - 0.032
     - 0.064
     - 12.5
     - 0.213
     - 0.266
     - 0.156
     - 12.5
     - 0.147
   * - M8
     - 0.040
     - 0.080
     - 8.4
     - 0.216
     - 0.262
     - 0.167
     - none
     - none
   * - M9
     - 0.040
     - 0.080
     - 8.9
     - 0.190
     - 0.249
     - 0.118
     - none
     - none

The derived resistances equal the kit's from M4 up. On M2 and M3 the kit's fitted values are 10 to 55% higher,
which a via count per micron of short wires would explain. The derived capacitances are 10 to 45% above the kit's
on M3 to M7, so placement sees the long datapath and memory wires as slower than the stock flow does. The kit gives
M8 and M9 no values, and these are needed by the power analysis of a grid that reaches them.

Correlation
-----------

The values are to be held to OpenRCX on the routed partition: total net capacitance per layer within 10%, and the
delay of the 100 worst setup paths within 5%. The only free parameter is the track occupancy, which the routed
partition's wire density per layer replaces once it exists. That comparison has not been run yet, since the
partition has been taken only as far as placement.
