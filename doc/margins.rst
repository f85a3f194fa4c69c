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

Run
---

Tree ``314550d``, built on 2026-12-23 with ``make BUILD=build/checks/flow THREADS=4`` from synthesis to the final
stage, with the layer values now in ``flow/asap7_rc.tcl``. Then ``make stage-margins MARGIN_RESULTS=...`` on that
folder (6 s). The tap banks have a typical view only, used at every corner, so figures of paths through them are
estimates.

.. list-table:: Slack of the 100 endpoints in ps
   :header-rows: 1

   * - Stage
     - Worst
     - Mean
     - Mean loss
     - Largest loss, registers (91)
     - Largest loss, clock gate enables (9)
     - Margin needed
   * - Synthesis
     - 92.5
     - 136.7
     - 83.0
     - 119.6
     - 113.3
     - 120
   * - Floorplan
     - 71.5
     - 117.8
     - 64.0
     - 98.4
     - 113.3
     - 114
   * - Placement
     - -6.8
     - 46.7
     - -7.0
     - 54.8
     - 141.7
     - 142
   * - Clock tree
     - 12.5
     - 33.9
     - -19.8
     - 8.2
     - -12.0
     - 9
   * - Global route
     - 10.1
     - 30.8
     - -22.9
     - -11.1
     - -13.5
     - 0
   * - Signed-off routing
     - 27.6
     - 53.7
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
     - 153.0
     - 12.5
     - 10.1
     - 27.6
   * - ``u_tap_access.u_result_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 153.0
     - 18.3
     - 12.0
     - 30.3
   * - ``u_update.u_new_tap_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 152.9
     - 15.8
     - 12.0
     - 30.7
   * - ``u_update.u_error_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 174.5
     - 13.1
     - 15.3
     - 32.7
   * - ``u_banks.g_head[0..3].u_head_gate.u_icg/SE``
     - 141.0
     - 141.0
     - 152.9
     - 16.6
     - 16.7
     - 33.5
   * - ``u_filter.g_lane[0].product_ri_q[19]/D``
     - 127.0
     - 107.7
     - 59.7
     - 41.4
     - 16.1
     - 36.8
   * - ``u_update.write_data[23]/D``
     - 157.8
     - 136.6
     - 12.8
     - 31.8
     - 21.5
     - 38.2
   * - ``u_update.write_data[61]/D``
     - 119.2
     - 96.8
     - -4.5
     - 47.9
     - 16.3
     - 41.3
   * - ``u_filter.g_lane[0].product_ii_q[16]/D``
     - 142.1
     - 122.8
     - 46.6
     - 14.4
     - 25.1
     - 41.9

Reading the table
-----------------

The clock gate enables are the worst endpoints after the tree. Each is driven from ``rst_n`` (the gate is forced on
during reset) with the port's 65% input budget. Before the tree the gate's clock pin is ideal. Once the tree is built
the gate sits near its root and is clocked about 140 ps before the mean of the registers from which the port
budget counts, so the path loses that much at once. This loss belongs to the clock tree and not to the wires, and it
sets the placement margin of 142 ps.

Register endpoints lose up to 120 ps from synthesis and 98 ps from the floorplan, where no wire is counted, and up
to 55 ps from placement. From the clock tree on, the estimates are pessimistic: the global route view loses nothing,
since its layer capacitance is 38% above extraction (see the RC correlation document). With the values proposed
there, the global route view comes within 2.5% of the extracted path delays, and this table must be measured again.

The flow sets no setup margin of its own yet (``SETUP_SLACK_MARGIN`` is 0), and the repair after the tree
recovered the placement misses of this run.
