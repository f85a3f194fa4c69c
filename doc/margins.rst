Stage margins
=============

Each stage of the partition flow times the design with less information than signed-off routing has: synthesis
and the floorplan without wires and with ideal clocks, placement with estimated wires, the clock tree with the
real tree, and global routing with the guides. The specification asks for a setup margin for each stage from
synthesis through global route that covers the slack that the 100 worst paths lose between that stage and
signed-off routing. ``make stage-margins`` measures it on the routed partition.

Method
------

The 100 worst setup endpoints, one path each, are taken from the routed partition (``5_route``), extracted by
OpenRCX with the kit's rules and timed with the ``func`` constraints at SS with 5% OCV. Each endpoint is then timed
on the database of every earlier stage as that stage sees it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Wires
     - Clocks
   * - Synthesis
     - ``1_synth``
     - none
     - ideal
   * - Floorplan
     - ``2_floorplan`` (scan flops swapped in)
     - none
     - ideal
   * - Placement
     - ``3_place``
     - estimated from placement
     - ideal
   * - Clock tree
     - ``4_cts``
     - estimated from placement
     - propagated
   * - Global route
     - ``5_1_grt``
     - estimated from the guides
     - propagated
   * - Signed-off routing
     - ``5_route``
     - extracted
     - propagated

The slack lost by an endpoint is its slack at the stage less its slack at signed-off routing. The margin that a
stage needs is the largest loss among the 100 endpoints, or zero where every endpoint gains. A stage that closes
with at least this slack leaves every one of these endpoints met after routing. The per-endpoint slacks are written
to ``build/checks/margins/endpoints.csv``.

Release 1.8
-----------

Release 1.8 lays the partition out anew at 833 ps with global routing by slack and the layer values fitted to
release 1.7's partition routed that way (correlation document, Release 1.8). The margins were measured on the
routed partition of run r24 by ``make stage-margins``, under the constraints of ``fdeq_subfilter_1200``, beside
release 1.7's (run r23) at the same period.

.. list-table:: Slack in ps of the 100 worst routed endpoints at 833 ps (run r24, r23 in brackets)
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean lost
     - Margin (most lost)
   * - Synthesis
     - +58.7 (+54.3)
     - +114.8 (+97.3)
     - 72.9 (52.8)
     - 198.3 (182.1)
   * - Floorplan
     - -3.6 (-3.6)
     - +69.8 (+45.4)
     - 27.8 (0.9)
     - 186.4 (170.2)
   * - Placement
     - +10.2 (+23.9)
     - +69.5 (+63.6)
     - 27.6 (19.0)
     - 156.2 (140.1)
   * - Clock tree
     - +27.7 (+29.9)
     - +47.1 (+45.1)
     - 5.2 (0.5)
     - 29.7 (40.1)
   * - Global route
     - +25.7 (+22.6)
     - +35.0 (+36.9)
     - -6.9 (-7.7)
     - 3.1 (3.3)
   * - Signed-off routing
     - +29.9 (+31.2)
     - +41.9 (+44.5)
     - 
     - 

The clock tree needs 30 ps where it needed 40, within the 25 ps that every repair aims for and the slack that the
stage keeps, and global routing still needs 3 ps, so the estimate that global routing by slack gives loses no more
to routing than before. The earlier stages need 16 ps more, all on
``u_tap_access.wdata_q[17]``, a tap write register fed from the partition's pins, which loses 198 ps from
synthesis, where no wire is counted. ``scan_out[1]`` is now among the 100 endpoints. A scan output has no path
before the chains are stitched after the first placement, so it is left out at synthesis and the floorplan and
counted in the report (``make stage-margins`` failed on it until then).

Release 1.6
-----------

Release 1.6 lays the partition out anew with gated tap bank clocks and the layer values fitted to two of its
layouts (correlation document, Release 1.6), again at 888 ps with every repair aiming for 25 ps of setup. The
margins were measured on the routed partition of run r22 (``make stage-margins``) in the same way as for release 1.4.

.. list-table:: Slack of the 100 endpoints at 888 ps, in ps (run r22)
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean loss
     - Margin needed
   * - Synthesis
     - 68.3
     - 119.3
     - 60.3
     - 187
   * - Floorplan
     - -15.2
     - 55.9
     - -3.1
     - 176
   * - Placement
     - 53.3
     - 89.7
     - 30.6
     - 143
   * - Clock tree
     - 36.2
     - 52.0
     - -7.1
     - 46
   * - Global route
     - 29.8
     - 51.4
     - -7.7
     - 8
   * - Signed-off routing
     - 41.6
     - 59.1
     - 0
     - -

The clock tree needs 46 ps and global routing 8 ps, about as in release 1.4 (48 and 6 ps). Synthesis and the
floorplan need more than before, because their estimates of the new set of endpoints are more optimistic, and the
repairs after them cover it. The routed partition kept +41.6 ps on these endpoints in the flow's own timing.

Release 1.4
-----------

Release 1.4 lays the partition out anew with its spare groups, the pins of release 1.3 and the layer values fitted
again at 0.001 fF/um, again at 888 ps with every repair aiming for 25 ps of setup. The margins were measured on the
routed partition of run r20 with the 1.125 GHz ``func`` constraints at SS and 5% OCV.

.. list-table:: Slack of the 100 endpoints at 888 ps, in ps (run r20)
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean loss
     - Margin needed
   * - Synthesis
     - 75.3
     - 117.1
     - 56.5
     - 142
   * - Floorplan
     - 2.9
     - 46.9
     - -13.7
     - 141
   * - Placement
     - 12.7
     - 68.6
     - 8.0
     - 115
   * - Clock tree
     - 41.1
     - 55.6
     - -5.0
     - 48
   * - Global route
     - 35.4
     - 51.6
     - -9.0
     - 6
   * - Signed-off routing
     - 44.3
     - 60.6
     - 0
     -

Against release 1.2 (below), the clock tree needs 48 ps where it needed 32, and global routing 6 ps where it needed
none. With the refit, M2's estimate fell from 8.9% above extraction to within 4% of it, so the estimates after the
tree and after global routing are no longer pessimistic enough to hide every loss. The repair margin of 25 ps
covers the mean loss at every stage from placement on and the largest loss at global routing, but not the largest
loss at the clock tree: an endpoint that the tree step leaves just met can lose up to 48 ps by routing, and the
repair at global route, which sees most of that loss, is what keeps it met. The routed partition kept
+44.3 ps on these endpoints in the flow's own timing.

Release 1.2
-----------

Release 1.2 lays the partition out at 888 ps, and every repair aims for 25 ps of setup, so the margins were
measured again on its routed layout (tree ``e417116``, the layout of run r18, ``make stage-margins`` in
``build/fdeq_subfilter``), with the 1.125 GHz ``func`` constraints at SS and 5% OCV.

.. list-table:: Slack of the 100 endpoints at 888 ps, in ps
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean loss
     - Margin needed
   * - Synthesis
     - 69.0
     - 118.5
     - 61.6
     - 143
   * - Floorplan
     - -0.3
     - 54.0
     - -2.9
     - 137
   * - Placement
     - 29.9
     - 76.8
     - 20.0
     - 110
   * - Clock tree
     - 40.9
     - 60.6
     - 3.7
     - 32
   * - Global route
     - 37.9
     - 48.0
     - -8.8
     - 0
   * - Signed-off routing
     - 45.6
     - 56.9
     - 0
     -

The clock tree and global route need about what they needed at 941 ps (32 and 0 ps). The repair margin of 25 ps
covers the mean loss at every stage from placement on and most of the largest loss at the clock tree, and the routed
partition kept +42.7 ps at sign-off. The tap banks have a typical view only, used at every corner, so figures of
paths through them are estimates.

The sections below give the first measurement, at 941 ps.

Run
---

HEAD ``c0addba`` with the layer values of this change, built on 2026-12-23 with ``make THREADS=8`` from
``synth-fdeq_subfilter`` to ``views-fdeq_subfilter`` in ``build/fdeq_subfilter``, the same layout as the RC
correlation's. Then ``make stage-margins`` (8 s). The tap banks have a typical view only, used at every corner, so
figures of paths through them are estimates.

Of the 100 endpoints, 10 are reached from ``rst_n`` (the enables of eight clock gates, which are forced on during
reset, and the synchronous resets of ``input_valid_q`` and ``u_tap_access.request_q``) and 90 from registers.

.. list-table:: Slack of the 100 endpoints in ps
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean loss
     - Largest loss, from registers (90)
     - Largest loss, from ``rst_n`` (10)
     - Margin needed
   * - Synthesis
     - 73.4
     - 126.2
     - 93.1
     - 132.1
     - 185.7
     - 186
   * - Floorplan
     - 58.8
     - 106.4
     - 73.4
     - 109.8
     - 173.8
     - 174
   * - Placement
     - -26.6
     - 48.4
     - 15.4
     - 74.0
     - 144.6
     - 145
   * - Clock tree
     - 21.4
     - 43.8
     - 10.7
     - 31.9
     - 14.3
     - 32
   * - Global route
     - 11.7
     - 24.4
     - -8.6
     - -2.0
     - -2.9
     - 0
   * - Signed-off routing
     - 20.6
     - 33.1
     - 0
     - 0
     - 0
     -

.. list-table:: The twelve worst endpoints at signed-off routing, slack in ps
   :header-rows: 1

   * - Endpoint
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - ``u_update.u_gradient_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 165.2
     - 23.8
     - 15.1
     - 20.6
   * - ``u_update.write_data[59]/D``
     - 106.3
     - 83.7
     - -21.3
     - 47.2
     - 12.0
     - 20.9
   * - ``u_update.write_data[58]/D``
     - 109.2
     - 86.3
     - -11.9
     - 43.0
     - 12.1
     - 21.1
   * - ``u_update.g_lane[1].gradient_im_q[15]/D``
     - 73.4
     - 58.9
     - 56.6
     - 40.0
     - 14.9
     - 22.4
   * - ``u_update.g_lane[0].gradient_re_q[14]/D``
     - 101.6
     - 82.9
     - 55.3
     - 41.8
     - 14.4
     - 23.0
   * - ``u_tap_access.u_result_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 166.5
     - 28.8
     - 17.8
     - 23.2
   * - ``u_filter.g_lane[1].product_ir_q[20]/D``
     - 97.9
     - 78.1
     - 58.1
     - 37.8
     - 11.7
     - 24.0
   * - ``u_filter.g_lane[0].product_rr_q[16]/D``
     - 126.7
     - 104.0
     - 98.1
     - 51.3
     - 13.0
     - 24.2
   * - ``u_filter.g_lane[0].product_ii_q[14]/D``
     - 108.1
     - 86.6
     - 74.5
     - 54.8
     - 14.1
     - 24.8
   * - ``u_update.g_lane[1].gradient_re_q[14]/D``
     - 77.2
     - 60.6
     - 71.5
     - 25.3
     - 16.9
     - 25.1
   * - ``u_update.u_error_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 166.2
     - 29.0
     - 22.3
     - 25.2
   * - ``u_filter.g_lane[0].product_ii_q[16]/D``
     - 88.9
     - 67.4
     - 76.3
     - 53.9
     - 12.8
     - 25.3

Register names lose the ``$_DFF_P_`` suffix of synthesis here.

.. list-table:: Margin needed before and after the fitted layer values, ps
   :header-rows: 1

   * - Stage
     - Rules at occupancy 0.5
     - Fitted
   * - Synthesis
     - 120
     - 186
   * - Floorplan
     - 114
     - 174
   * - Placement
     - 142
     - 145
   * - Clock tree
     - 9
     - 32
   * - Global route
     - 0
     - 0

Reading the table
-----------------

Paths from ``rst_n`` carry the port's 65% input budget. Before the tree, the clock pins at their ends are ideal.
Once the tree is built, the clock gates sit near its root and are clocked well before the mean of the registers from
which the port budget counts, so these paths lose up to 145 ps at once. This loss belongs to the clock tree and not
to the wires, and it sets the margins of synthesis, the floorplan and placement.

Register paths lose up to 132 ps from synthesis and 110 ps from the floorplan, where no wire is counted, 74 ps from
placement and 32 ps from the clock tree, whose repair still uses the placement estimate. From global routing on,
every endpoint gains: the global-route view is 2.3% above extraction in capacitance and 1.1% in path delay (see the
RC correlation document), so it loses nothing to routing. With the rules' values the clock tree and global route
stages were pessimistic by 20 to 23 ps on average, and that pessimism hid most of the wire loss. The fitted values
remove it, so the margins of the early stages now show what the wires really cost.

Setup margin of the flow
------------------------

The flow repairs setup at three points: after the floorplan without wires, after the tree with the placement
estimate, and after global routing with its guides. Placement itself repairs only slew, capacitance and fanout.
``SETUP_SLACK_MARGIN`` stays 0 at every stage, for these reasons:

* Global routing is the last repair before the detailed router, and its margin needed is 0. Every endpoint that
  it leaves met stays met after routing, by at least 2 ps.
* The clock tree stage needs 32 ps on its own. The repair after global routing recovers this loss, which the
  routed slack of 20.6 ps on these endpoints shows, so a margin there would only spend area and SLVT cells on paths
  that are repaired later with better wires.
* The margins of synthesis, the floorplan and placement are set by the clock tree's effect on the ``rst_n`` paths
  and by missing wires. A margin of 145 to 186 ps, 15 to 20% of the period, at a stage that has no wires or no
  clock tree would upsize most of the datapath for a loss that the later repairs recover.

A stage that must stand on its own, such as the partition's timing before its tree for an early view, takes the
margin of the table. A new margin is needed if the global route stage ever shows a loss, which ``make
stage-margins`` reports as ``FIGURE margin_global_route_ps``.
