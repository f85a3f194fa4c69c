RC correlation
==============

Placement, repair and global routing time the partition with the layer values of ``flow/asap7_rc.tcl`` (see the
layer RC document). The specification holds these estimates to OpenRCX on the routed partition: the total net
capacitance of each layer within 10%, and the delay of the 100 worst setup paths within 5%. A fit of the values
must leave every layer within 5%, half of that limit, because a new layout of the same partition moves a layer by
a few points on its own (M2 moved from +1.4% to +8.9% between the layouts of runs r06 and r18). ``make check-rc``
prints each layer against both bars and fails when the specification's limit is missed. A layer that is only beyond
5% is reported as ``RC LAYER GOAL MISSED``, and the values are then fitted again to that layout and the partition
is laid out once more. The check does not fail on it, since the specification's limit still holds.

Method
------

The routed DEF of ``fdeq_subfilter`` (``5_route``) is extracted by OpenRCX in OpenROAD with the kit's
``rcx_patterns.rules``. The estimate is the router's own ``estimate_parasitics -global_routing`` on the routed
database, with the project's layer values, as the flow uses it at global route. The capacitance of one layer is
found in both by doubling that layer's values alone (its rows of the rules, or its ``set_layer_rc``) and taking the
rise of the total. The rise on every layer adds up to the total within 0.1%. The global-route length of a layer is
its estimated capacitance over its set value, and the detailed-route length is summed from the wires of the DEF.

The paths are the 100 worst setup endpoints over all path groups, one path each, of the ``func`` constraints at SS
with 5% OCV and extracted parasitics. They are chosen under the constraints of each grade in turn
(``fdeq_subfilter``, ``fdeq_subfilter_1125`` and ``fdeq_subfilter_1200``), because the period changes which paths
are worst: at 941 ps the partition's input paths gain only their 35% share of the longer period, and the register
paths all of it. The delay of a path runs from the output of its launching register, or its input port, to the
endpoint. Each path is then timed with the estimate through the same pins with the same rise or fall at every pin,
under the same grade's constraints, and both delays of every path are written to
``build/checks/rc/paths_compared_NAME.txt``. A path that the estimate cannot give back edge for edge is listed as
unpaired, and the check fails on it. The extraction and the layer figures, which do not depend on the period, are
made once.

The check ends with two verdict lines. ``RC LAYERS`` holds every layer and the total to 10%, and ``RC PATHS`` holds
the worst path figure of the three grades to 5%, printed in percent and in ps beside each grade's figure. The
release judges them apart, so that a pending row names exactly one of them (``rc_paths`` for the paths).

Paths by grade
--------------

Release 1.7's routed partition (run r23, laid out at 833 ps) was measured again by ``make check-rc`` with the paths
chosen under each grade. The layers are as r23 gave them (worst M5 at -3.4%, total -0.1%). The three sets of paths
differ, mostly by the partition's input paths, which make 67 of the 100 at 941 ps and 14 at 833 ps, and only 14
endpoints are among the worst 100 at both periods. The same four ``rst_n`` paths into the head buffers' clock gates
are the worst at every grade, so the held figure stays at r23's 5.18%.

.. list-table:: The 100 worst paths of each grade on r23's partition, estimate against OpenRCX
   :header-rows: 1

   * - Constraints
     - Paired
     - Mean error
     - Worst error
     - Worst path, estimated and extracted
     - Paths beyond 5%
   * - ``fdeq_subfilter`` (941 ps)
     - 100
     - 0.72%
     - +5.18%
     - 63.1 and 59.9 ps, +3.1 ps
     - 4
   * - ``fdeq_subfilter_1125`` (888 ps)
     - 100
     - 1.09%
     - +5.18%
     - 63.1 and 59.9 ps, +3.1 ps
     - 4
   * - ``fdeq_subfilter_1200`` (833 ps)
     - 100
     - 1.44%
     - +5.18%
     - 63.1 and 59.9 ps, +3.1 ps
     - 4

The worst path runs from ``rst_n`` to ``u_banks.g_head[1].u_head_gate.u_icg/SE``. Its 3.1 ps is the difference of
the unrounded delays.

Release 1.8
-----------

Release 1.7's partition (run r23) missed the path figure: four paths from ``rst_n`` to the SE pins of the head
buffers' clock gates read 5.13 to 5.18%, 63.1 ps estimated against 59.9 ps extracted. ``make rc-breakdown`` takes
the paths beyond 4% and the ten worst register paths apart stage by stage, estimate against extraction, with each
net's global-route and routed length by layer and its vias, from ``build/checks/rc_breakdown/table.txt``. On r23's
partition, with release 1.7's values (commit ``753b90b``):

.. list-table:: ``rst_n`` to ``u_banks.g_head[0].u_head_gate.u_icg/SE`` on r23's partition
   :header-rows: 1

   * - Stage
     - Estimate ps
     - Extracted ps
     - Load fF, est / ext
     - Net: global route / routed um by layer
   * - ``input71`` (BUFx6f)
     - 19.15
     - 19.06
     - 3.93 / 3.93
     - 
   * - wire ``net71``
     - 1.11
     - 0.74
     - 
     - M2 1.1, M4 2.9, M5 6.8 / M2 0.3, M3 0.1, M4 4.1, M5 6.6
   * - ``_08692_`` (INVx3)
     - 6.74
     - 6.49
     - 1.27 / 1.15
     - 
   * - ``_08693_`` (OR2x6)
     - 26.72
     - 27.14
     - 14.48 / 14.13
     - 
   * - wire ``_01719_`` to the SE pin
     - 8.92
     - 6.37
     - 
     - M2 4.0, M3 25.1, M4 19.9, M5 6.8, M6 18.2 / M2 0.4, M3 2.7, M4 6.7, M5 30.2, M6 36.5
   * - Path (from the port's arrival)
     - 63.03
     - 59.95
     -
     - +3.08 ps, +5.14%

The drivers agree within 0.4 ps, and the whole difference lies in the wire delay of one net, ``_01719_``, from the
OR gate that joins the reset to nine SE pins spread over the partition. Its capacitance agrees within 2.5% and its
length within 4% (74 against 77 um), but global routing, which chose layers without timing, laid 45 um of it on M3
and M4 (31 and 18 ohm/um), and the detailed router, which chooses layers by slack, laid 67 um on M5 and M6 (19 and
12 ohm/um). Priced at the layers' sheet values, the
global routes' layers give the net 1.61 kohm of wire and the routed layers 1.23 kohm, a ratio of 1.31, against
1.40 between the two wire delays. The routed net has 55 vias, which the breakdown does not price apart from the
wire. No layer's resistance term is off as a whole, so no resistance was fitted. The ten worst register paths read +0.8 to +1.4%, half in the drivers and half in the wires,
spread over every stage with no net standing out.

The fix is global routing by slack (``-critical_nets_percentage 10``), so that both routers choose a critical net's
layers in the same way. Routed again from r23's clock tree with that setting and the old values, the 100 worst paths
read -0.01 to +2.54% at 833 ps, and M2 and M6 moved to -9.8% and +10.1%, because global routing then lays more of
the critical nets on M6 than the detailed router keeps. The values were fitted to that layout (the layer RC document lists them). Applied to r23's own database, whose global routes were made without timing, the new values give 5.35% on the same reset paths under the 888
and 833 ps constraints and 5.47% at 941 ps (``make check-rc`` with ``RC_RESULTS`` on r23's database), which shows
that the values alone are no fix. The layout that the fitted values and
the new setting give, laid out from synthesis at 833 ps, was not in the fit:

.. list-table:: Capacitance by layer on the partition of release 1.8 (run r24)
   :header-rows: 1

   * - Layer
     - Estimate fF
     - OpenRCX fF
     - Error
     - Global route um
     - Detailed route um
   * - M2
     - 1464.2
     - 1485.7
     - -1.4%
     - 7,213
     - 8,611
   * - M3
     - 2181.1
     - 2181.5
     - -0.0%
     - 16,399
     - 15,709
   * - M4
     - 1692.9
     - 1713.9
     - -1.2%
     - 11,595
     - 11,354
   * - M5
     - 1512.0
     - 1459.2
     - +3.6%
     - 10,648
     - 10,654
   * - M6
     - 1076.9
     - 1033.8
     - +4.2%
     - 9,530
     - 7,437
   * - Total
     - 7927.9
     - 7869.0
     - +0.7%
     -
     -

.. list-table:: The 100 worst paths of each grade on the partition of release 1.8 (run r24)
   :header-rows: 1

   * - Grade
     - Paired
     - Mean
     - Worst
     - Worst path, estimated / extracted
   * - ``fdeq_subfilter`` (941 ps)
     - 100
     - 0.71%
     - +3.80%
     - ``scan_in[0]`` to ``u_filter.g_lane[0].out_im_q[10]/SI``, 127.2 / 122.5 ps, +4.7 ps
   * - ``fdeq_subfilter_1125`` (888 ps)
     - 100
     - 0.76%
     - +3.80%
     - the same
   * - ``fdeq_subfilter_1200`` (833 ps)
     - 100
     - 1.12%
     - +2.90%
     - ``rst_n`` to ``u_update.error_update_q/D``, 161.5 / 156.9 ps, +4.6 ps

Every layer is within 4.2% and every path within 3.80%, inside the 5% and 4% that a fit must reach on a layout
that it was not fitted to, so one attempt closed the figure. The reset paths to the clock gates left the 100 worst
at 833 ps. The worst path at 941 ps is taken apart by ``make rc-breakdown BREAKDOWN_GRADE=fdeq_subfilter``: its
4.7 ps lie 2.7 ps in the drivers and 2.0 ps in the wires, with no net above 1 ps.

Release 1.6
-----------

Release 1.6's partition was first laid out with the values fitted in release 1.4 to release 1.3's partition. On
that layout M4 read +5.3% and M5 +6.9%, within the 10% limit and past the 5% that a fit must reach, so the values
were fitted again, and the partition was laid out with each new set and judged by ``make check-rc``:

.. list-table:: Set values in fF/um and errors against OpenRCX, three layouts of release 1.6's partition
   :header-rows: 1

   * - Layer
     - Release 1.4's values
     - Error on the first layout
     - Fitted to the first layout
     - Error on the second layout
     - Fitted to both layouts
     - Error on the third layout (run r22)
   * - M2
     - 0.180
     - -2.5%
     - 0.185
     - +2.4%
     - 0.183
     - +2.0%
   * - M3
     - 0.130
     - -2.4%
     - 0.134
     - -0.1%
     - 0.134
     - +2.5%
   * - M4
     - 0.148
     - +5.3%
     - 0.141
     - -3.5%
     - 0.144
     - +1.0%
   * - M5
     - 0.147
     - +6.9%
     - 0.138
     - +0.9%
     - 0.138
     - -1.3%
   * - M6
     - 0.120
     - -4.4%
     - 0.126
     - +3.9%
     - 0.124
     - -2.8%
   * - Total
     - 
     - +0.8%
     - 
     - +0.4%
     - 
     - +0.8%
   * - Worst of the 100 paths
     - 
     - +2.96%
     - 
     - -6.08%
     - 
     - +3.62%

The fit to the first layout alone (commit ``071094b``) left every layer within 3.9%, but the second layout then had
one path at -6.08%, past the 5% limit: a 116 ps path from ``u_filter.tap_word[26]`` to ``scan_out[0]``. Its net
from ``rebuffer639`` to the scan output buffer, 78 um with 15 loads, was estimated at 10.30 fF and extracted at
12.68 fF. The detailed router moved about 14 um of it from M6 down to M2 to M4, and its capacitance per micron
lies above its layers' average, which no value per layer can model. With release 1.4's values the same path read
-6.4%, so the fit did not cause it. The path entered the 100 by 1.2 ps of slack, and the check compares the
extracted rising path with the estimate's worst path through the same pins, which was the falling one. That fit
was reverted. Between the two layouts M4 and M6 moved by about 4% per micron of global route, so
``flow/derive_rc.py`` now sums each layer's figures over every layout that ``flow/asap7_rc_routed.txt`` lists, and
the values are fitted to both layouts together. The third layout, with those values, is release 1.6's: every layer
within 2.8% and the 100 worst paths within 3.62% (mean 1.30%), worst ``rst_n`` to the SE pin of a head buffer's
clock gate, 63.5 ps estimated against 61.3 ps extracted.

Release 1.4
-----------

Release 1.4 fits the values in steps of 0.001 fF/um, where 0.005 fF/um alone could take up to 4.3% of a layer's
10%. They were fitted by ``make rc-figures`` and ``make rc`` to the partition of release 1.3, rebuilt from tree
``5d3239b``, whose final DEF equals run r18's byte for byte, so the figures before are r18's. Release 1.4's
partition, with its spare groups, was then laid out with the new values and judged by ``make check-rc`` on the
signed-off layout of run r20.

.. list-table:: Capacitance by layer, before and after the fit
   :header-rows: 1

   * - Layer
     - Set before fF/um
     - Error on r18's layout
     - Set now fF/um
     - Error on r20's layout
     - Global route um
     - Detailed route um
   * - M2
     - 0.195
     - +8.9%
     - 0.180
     - -3.9%
     - 8,012
     - 8,663
   * - M3
     - 0.135
     - +4.0%
     - 0.130
     - -1.0%
     - 16,998
     - 16,025
   * - M4
     - 0.145
     - -1.7%
     - 0.148
     - +1.2%
     - 11,716
     - 11,486
   * - M5
     - 0.145
     - -0.9%
     - 0.147
     - +3.7%
     - 10,376
     - 10,572
   * - M6
     - 0.120
     - +0.7%
     - 0.120
     - -3.4%
     - 8,536
     - 7,207
   * - Total
     - 0.145 (signal)
     - +2.4%
     - 0.143 (signal)
     - -0.5%
     -
     -

Every layer of r20's partition is within 5%, the worst being M2 at -3.9%, so no second fit was needed. Of the 100
paths, the estimate gives a mean delay error of 1.25% and a worst of +3.19%
(``u_filter.sample_tap_q[23]`` to ``u_filter.g_lane[1].product_rr_q[16]``, 709.0 ps against 687.1 ps), against
1.69% and +3.23% before, and the largest change of slack is 14.9 ps. Fitted again to r20's layout, M2 would rise to
0.187 fF/um and M5 fall to 0.142, moves of about 4%, which is what a new layout does to a layer.

M7 on the routed top
--------------------

M7 is routed only at the top, so the partition cannot judge its value. ``make check-rc-top`` measures the routed
top in the same way as the partition, with the partitions as their abstract and slow timing view and the ``func``
constraints that the top was laid out with (``fdeq_slice_1200``), and judges M7 alone against the same limit of 10%
and goal of 5%. Its ``RC LAYERS`` verdict covers M7 alone, the pending key ``rc_m7``. The other layers and the 100
worst paths of the top are printed beside it but not judged, since their values are fitted to the partition.

.. list-table:: The top's estimate against extraction
   :header-rows: 1

   * - Figure
     - Run r19's top
     - Run r20's top
   * - M2
     - +5.2%
     - +10.4%
   * - M3
     - +16.4%
     - +19.3%
   * - M4
     - -4.7%
     - -6.5%
   * - M5
     - -15.9%
     - -20.3%
   * - M6
     - -11.4%
     - -15.9%
   * - M7
     - -1.3%
     - +17.3%
   * - Total
     - -1.6%
     - -1.7%
   * - M7 extracted
     - 288.5 fF
     - 367.0 fF
   * - M7 global route
     - 1,335 um
     - 2,020 um
   * - M7 detailed route
     - 2,077 um
     - 2,606 um
   * - Path delay, mean and worst
     - 1.11%, +6.77%
     - 1.19%, +7.89%

Run r19's top is release 1.2's layout, laid out with the earlier values of M2 to M6, with global routing driven by
timing. Run r20's top is release 1.4's, whose global routing chooses layers without timing. Both used the same value
of M7, 0.213 fF/um. ``make check-rc-top`` passes on the first and fails on the second, and the release run reports
the failure and goes on.

The value of M7 comes from the rules and is about 50% above what OpenRCX extracts per micron of routed M7 (0.139
fF/um on r19's top, 0.141 on r20's). The global routes, on the other hand, put only 64% (r19) and 78% (r20) of the
routed length on M7, because the detailed router lifts vertical runs in the channels from M3 and M5 onto M7 (63 um
of one ``err_in`` net in the north channel of a top laid out while release 1.4 was prepared, for example). The two
effects cancelled on r19's top. On r20's, global routing without timing put more of M7's length into the guides, and
the rules' value then over-estimates it. A value fitted to either top (0.216 and 0.182 fF/um) would not hold on
the other, so the value of the rules was kept. The same layer moves explain M3, M5 and M6, in both directions,
while the total stays within 1.7%. M7 holds about 2% of the top's capacitance, and the 17.3% of r20 is 64 fF of
its 17,765 fF. The requirements hold the per-layer values to the routed partition, where every layer is within 5%
(run r20); M7's miss at the top is listed as open in the README.

Release 1.2
-----------

Release 1.2 lays the partition out at 888 ps with the same layer values (``flow/asap7_rc.tcl`` unchanged), so the
correlation was measured again on its routed layout, by ``make check-rc`` in the release run r18.

.. list-table:: Capacitance by layer, run r18
   :header-rows: 1

   * - Layer
     - Estimate fF
     - OpenRCX fF
     - Error
     - Global route um
     - Detailed route um
   * - M2
     - 1,601.7
     - 1,470.9
     - +8.9%
     - 8,214
     - 8,490
   * - M3
     - 2,239.7
     - 2,153.4
     - +4.0%
     - 16,591
     - 15,526
   * - M4
     - 1,643.8
     - 1,672.8
     - -1.7%
     - 11,337
     - 11,223
   * - M5
     - 1,481.2
     - 1,494.6
     - -0.9%
     - 10,215
     - 10,702
   * - M6
     - 953.6
     - 946.6
     - +0.7%
     - 7,947
     - 7,085
   * - Total
     - 7,920.7
     - 7,734.3
     - +2.4%
     -
     -

Of the 100 paths, the estimate gives a mean delay error of 1.69% and a worst of +3.23%
(``u_update.gradient_step_q[0]`` to ``u_update.write_data[48]``, 715.6 ps against 693.2 ps). No path is beyond 5%,
and the largest change of slack is 20.0 ps. Both figures hold. M2 is now 8.9% above extraction, against +1.4% on the
layout that the values were fitted to, so it keeps only 1.1% of its 10%. Its global-route length hardly changed
(8,214 um against 8,135 um), while its detailed-route length fell from 8,971 um to 8,490 um and its extracted
capacitance from 1,564.8 fF to 1,470.9 fF. Why the detailed router put less wire on M2 was not analysed, and the
values were not fitted again.

The sections below describe how the layer values were derived on the first layout.

Run
---

HEAD ``c0addba`` with the layer values of this change, built on 2026-12-23 with ``make THREADS=8`` from
``synth-fdeq_subfilter`` to ``views-fdeq_subfilter`` in ``build/fdeq_subfilter`` (71 s), then ``make check-rc``
(24 s). The next commit, ``820ece6``, changes no RTL, constraint or flow file.

.. list-table:: Capacitance by layer
   :header-rows: 1

   * - Layer
     - Estimate fF
     - OpenRCX fF
     - Error
     - Global route um
     - Detailed route um
     - Set fF/um
   * - M2
     - 1,586.2
     - 1,564.8
     - +1.4%
     - 8,135
     - 8,971
     - 0.195
   * - M3
     - 2,140.0
     - 2,098.1
     - +2.0%
     - 15,852
     - 15,265
     - 0.135
   * - M4
     - 1,713.0
     - 1,656.9
     - +3.4%
     - 11,814
     - 11,095
     - 0.145
   * - M5
     - 1,465.6
     - 1,415.4
     - +3.5%
     - 10,108
     - 10,589
     - 0.145
   * - M6
     - 906.4
     - 905.5
     - +0.1%
     - 7,553
     - 6,644
     - 0.120
   * - Total
     - 7,811.8
     - 7,635.5
     - +2.3%
     -
     -
     -

M1 carries no routed signal wire. Of the 100 paths, the estimate gives a mean delay 1.1% above extraction and a
worst of +2.0% (``rst_n`` to ``input_valid_q``, 211.9 ps against 207.6 ps). No path is beyond 5%, and the largest
change of slack is 14.1 ps, with the estimate on the lower side. Every layer and the total are estimated above extraction.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Rules at occupancy 0.5
     - Fitted
     - Limit
   * - Worst layer error
     - +68.3% (M6)
     - +3.5% (M5)
     - 10%
   * - Total capacitance error
     - +38.4%
     - +2.3%
     - 10%
   * - Worst path delay error
     - +8.2%
     - +2.0%
     - 5%
   * - Paths beyond 5%
     - 10
     - 0
     -
   * - Largest slack change
     - 31.6 ps
     - 14.1 ps
     -

The first column was measured on the layout of HEAD ``c0addba`` with the values derived from the rules alone, as in
the first version of the layer RC document.

Cause and fix
-------------

The values derived from the rules were 30 to 70% pessimistic on M3 to M6. They took each neighbouring track as
occupied with a probability of 0.5, where the routed partition fills 8 to 12% of the tracks of each layer, and
they priced every wire between full layers below and above, where most wire has no metal directly over or under
it. The values are now fitted to the routed partition, layer by layer, as the layer RC document describes.

The fit did not hold at first. Fitted to the layout of the rules' values, it left M2 15.7% under and M6 16.0% over
the extraction on the layout that it gave, with the total within 0.8%. Fitted again to that layout, M2 and M6 moved
to 10.8% under and 10.7% over. The global router chose layers with each net's slack and resistance in view, and its
use of M6 grew from 7,717 to 9,790 um as the value of M6 fell, while the detailed router kept M6 at 6,400 to
6,900 um. The partition's global routing therefore chooses layers without timing now, and the routes no longer
depend on the values. One fit to a layout routed this way passed on the layout that it gave. Fitted again to that
layout, it gives the same values, and ``flow/asap7_rc_routed.txt`` holds these figures.

With the first fitted values, the routed partition met setup by 4.6 ps with the timing-driven layer choice and by
9.4 ps without it (flow constraints, SS), so the critical nets lost nothing by the change.

Not checked
-----------

The top's layers other than M7 and its paths are measured but not held to a bar, and its global routing still
chooses layers with timing.
