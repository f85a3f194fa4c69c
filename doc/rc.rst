Layer RC for estimation
=======================

Placement, timing repair and global routing estimate each wire from a resistance and a capacitance per micron of
its layer. The flow takes these values from ``flow/asap7_rc.tcl`` in place of the kit's ``setRC.tcl``, which holds
values fitted to other designs. Synthesis reads the same file. ``flow/derive_rc.py`` computes the values from two
of the kit's files and from the routed partition's own figures in ``flow/asap7_rc_routed.txt``, and ``make rc``
writes the file again.

Derivation
----------

The technology LEF gives the minimum width, the routing pitch and the direction of each metal layer. The extraction
rules give, for each layer and width, a resistance table and capacitance tables by context (the layers above and
below) and by the spacing to the neighbouring wire on the same layer.

* Resistance is the rules' sheet value for a wire of minimum width (their ``RESOVER`` table), in ohm per micron.
  It is not rounded, and the file gives it to six significant figures.
* Capacitance of M2 to M6, the partition's routing layers, is fitted to the routed partition. The value of a
  layer is the capacitance that OpenRCX extracts on that layer divided by the length of the global routes on it,
  both summed over every layout that ``flow/asap7_rc_routed.txt`` lists (since release 1.6, the first two layouts
  of release 1.6's partition), rounded up to the next 0.001 fF/um. The estimate prices the global routes, so this
  makes each layer's estimate equal the extraction on the measured layouts, and the rounding keeps it on the slow
  side by less than 1%. A coarser step of 0.005 fF/um put up to 4% of the 10% allowed into the rounding alone.
* Capacitance of M1 and M7 to M9, which the partition does not route, comes from the rules. It is that of a
  minimum-width wire between the layer below and the layer above (context ``OVER n-1 UNDER n+1``), with each
  neighbouring track taken as occupied with a probability of 0.5, and the next one out with the same probability
  if the first is free. On M7 this is about 50% above what the routed top extracts per micron of wire, but the
  global routes of the top are only 50 to 64% as long on M7 as its routed wire, so the estimate of M7 as a whole
  can fall on either side of the extraction (see the RC correlation document, M7 on the routed top).
* The signal wire value (``set_wire_rc -signal``), which placement uses, has the capacitance of all the
  partition's routed layers over their total global-route length, rounded up in the same way, and the mean
  resistance of M2 to M6.
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), where the tree's trunks are routed. The kit's
  own clock value, 51 ohm/um, is that of the lowest layers and makes long clock wires look slow.
* Neither file gives via resistances, so the kit's values for V1 to V8 stand.

The fitted values are not the extracted capacitance per micron of routed wire, which is 0.174, 0.137, 0.149, 0.134
and 0.136 fF/um on M2 to M6 and varies by less than 6% between layouts. On the layouts routed with the setting
below, the global router laid 3 to 9% less wire than the detailed router on M2 and 12 to 18% more on M6. The fit folds
this into the values, so M2 is priced above its extraction per micron and M6 below it, and the estimate of each
layer as a whole matches.

The partition's global routing chooses layers without timing (``-critical_nets_percentage 0``). With the slack of
each net in view, it lifted critical nets onto M6 whenever M6 was priced lower, which the detailed router did not
follow, so the fit chased its own effect: a first fit left M2 16% under and M6 16% over the extraction on the next
layout, and a second fit made the gap on M6 wider. Without timing, the global routes do not depend on the layer
values, and one fit holds on the layout that it gives. The critical nets are the ones whose estimate this
promotion made the most optimistic, since they were priced on M6 and routed lower.

.. list-table:: Values in ``flow/asap7_rc.tcl``
   :header-rows: 1

   * - Layer
     - R ohm/um
     - C rules fF/um
     - C fitted fF/um
     - C set fF/um
     - Kit R ohm/um
     - Kit C fF/um
   * - M1
     - 31.3
     - 0.164
     - none
     - 0.164
     - 70.4
     - 0.000
   * - M2
     - 29.7
     - 0.168
     - 0.1826
     - 0.183
     - 46.2
     - 0.185
   * - M3
     - 31.3
     - 0.196
     - 0.1337
     - 0.134
     - 36.3
     - 0.154
   * - M4
     - 18.0
     - 0.215
     - 0.1433
     - 0.144
     - 20.3
     - 0.189
   * - M5
     - 19.0
     - 0.212
     - 0.1372
     - 0.138
     - 19.3
     - 0.172
   * - M6
     - 11.9
     - 0.202
     - 0.1234
     - 0.124
     - 11.9
     - 0.176
   * - M7
     - 12.5
     - 0.213
     - none
     - 0.213
     - 12.5
     - 0.147
   * - M8
     - 8.4
     - 0.216
     - none
     - 0.216
     - none
     - none
   * - M9
     - 8.9
     - 0.190
     - none
     - 0.190
     - none
     - none
   * - Signal
     - 22.0
     - 0.198
     - 0.1424
     - 0.143
     -
     -

The derived resistances equal the kit's from M4 up. On M2 and M3 the kit's fitted values are 10 to 55% higher,
which a via count per micron of short wires would explain. The correlation keeps the derived resistance, since the
path delays come within 3.6% of extraction with it on the layouts of runs r06 and r18 and of the 0.001 fF/um fit.
The kit gives M8 and M9 no values, and these are needed by the power analysis of a grid that reaches them.

Routed figures
--------------

``flow/asap7_rc_routed.txt`` holds, for each routed layer of the partition, the capacitance that OpenRCX extracts,
the length of the global routes and the length of the detailed routes. ``make rc-figures`` measures them on the
routed partition in the same way as ``make check-rc`` (see the RC correlation document) and writes the file with
the tree and date of the measurement. A run whose correlation fails still gives its figures.

A change to the floorplan, the router's settings or the layer use of the partition calls for a new fit:

#. ``make route-fdeq_subfilter`` (and the stages before it) with the current values;
#. ``make rc-figures`` on that layout, then ``make rc``;
#. the flow again from synthesis, and ``make check-rc`` on the new layout, which must pass and should report
   every layer within 5%. On a miss of 5%, the values are fitted to that layout and the partition is laid out once
   more.

The committed figures were measured on the partition of release 1.3, which was laid out with the earlier values
in steps of 0.005 fF/um, and the current values are fitted to them.
