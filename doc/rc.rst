Layer RC for estimation
=======================

Placement, timing repair and global routing estimate each wire from a resistance and a capacitance per micron of
its layer. The flow takes these values from ``flow/asap7_rc.tcl`` in place of the kit's ``setRC.tcl``, which holds
values fitted to other designs. Synthesis reads the same file. ``flow/derive_rc.py`` computes the values from two
of the kit's files, from the routed partition's own figures in ``flow/asap7_rc_routed.txt`` and from the routed
top's M7 in ``flow/asap7_rc_top_routed.txt``, and ``make rc`` writes the file again.

Derivation
----------

The technology LEF gives the minimum width, the routing pitch and the direction of each metal layer. The extraction
rules give, for each layer and width, a resistance table and capacitance tables by context (the layers above and
below) and by the spacing to the neighbouring wire on the same layer.

* Resistance is the rules' sheet value for a wire of minimum width (their ``RESOVER`` table), in ohm per micron.
  It is not rounded, and the file gives it to six significant figures.
* Capacitance of M2 to M6, the partition's routing layers, is fitted to the routed partition. The value of a
  layer is the capacitance that OpenRCX extracts on that layer divided by the length of the global routes on it,
  both summed over every layout that ``flow/asap7_rc_routed.txt`` lists (since release 1.8, release 1.7's
  partition routed again from its clock tree with global routing by slack), rounded up to the next 0.001 fF/um. The estimate prices the global routes, so this
  makes each layer's estimate equal the extraction on the measured layouts, and the rounding keeps it on the slow
  side by less than 1%. A coarser step of 0.005 fF/um put up to 4% of the 10% allowed into the rounding alone.
* Capacitance of M7, which only the top routes, is the capacitance that OpenRCX extracts on the top's M7 divided
  by the length of its routed M7 wire, summed over the routed tops of runs r20, r22 and r23, rounded up in the same
  way. The top's M7 is nearly empty (about 1% of its tracks), and it extracts 0.135 to 0.149 fF/um of routed wire,
  where the rules' value at half track occupancy was 0.213. The two routers lay M7 on mostly different nets, so the
  ratio of routed to global-route length moved between 1.06 and 1.31 on the tops measured, and a value per micron
  of global route would fold that spread into the value (see the RC correlation document, M7 on the routed top).
* Capacitance of M1, M8 and M9 comes from the rules. It is that of a minimum-width wire between the layer below
  and the layer above (context ``OVER n-1 UNDER n+1``), with each neighbouring track taken as occupied with a
  probability of 0.5, and the next one out with the same probability if the first is free.
* The signal wire value (``set_wire_rc -signal``), which placement uses, has the capacitance of all the
  partition's routed layers over their total global-route length, rounded up in the same way, and the mean
  resistance of M2 to M6.
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), where the tree's trunks are routed. The kit's
  own clock value, 51 ohm/um, is that of the lowest layers and makes long clock wires look slow.
* Neither file gives via resistances, so the kit's values for V1 to V8 stand.

The fitted values are not the extracted capacitance per micron of routed wire, which is 0.174, 0.140, 0.152, 0.141
and 0.141 fF/um on M2 to M6 of the fitted layout. There the global router laid 14% less wire than the detailed
router on M2 and 25% more on M6. The fit folds this into the values, so M2 is priced above its extraction per
micron and M6 below it, and the estimate of each layer as a whole matches.

The partition's global routing chooses layers by each net's slack (``-critical_nets_percentage 10``), as the
detailed router does. Without timing, as up to release 1.7, the global routes left the critical nets on the layers
that congestion gave them while the detailed router lifted them by slack: on release 1.7's partition the net from
``rst_n`` to the clock gates' SE pins was globally routed 45 um on M3 and M4 and laid 67 um on M5 and M6, and its
estimated wire delay was 40% long. With both routers choosing by slack, what is left between them is length by
layer, which the fit takes, and the fit held on the layout that it gave (every layer within 4.2%, the paths within
3.80%, run r24). In
an earlier release a trial of global routing by slack had lifted critical nets onto M6 whenever M6 was priced lower, which
the detailed router did not follow then, and a first fit left M2 16% under and M6 16% over the extraction on the
next layout. The fit of release 1.8 was judged in the same way, on the layout that it gave.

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
     - 0.2028
     - 0.203
     - 46.2
     - 0.185
   * - M3
     - 31.3
     - 0.196
     - 0.1326
     - 0.133
     - 36.3
     - 0.154
   * - M4
     - 18.0
     - 0.215
     - 0.1457
     - 0.146
     - 20.3
     - 0.189
   * - M5
     - 19.0
     - 0.212
     - 0.1413
     - 0.142
     - 19.3
     - 0.172
   * - M6
     - 11.9
     - 0.202
     - 0.1127
     - 0.113
     - 11.9
     - 0.176
   * - M7
     - 12.5
     - 0.213
     - 0.1410
     - 0.142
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
     - 0.1429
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

The committed figures were measured on release 1.7's partition (run r23) routed again from its clock tree
database with global routing by slack, and the current values are fitted to them. ``flow/asap7_rc_top_routed.txt``
holds M7 of the routed tops of runs r20, r22 and r23 as ``make rc-breakdown-top`` measures them.
