RC correlation
==============

Placement, repair and global routing time the partition with the layer values of ``flow/asap7_rc.tcl`` (see the
layer RC document). The specification holds these estimates to OpenRCX on the routed partition: the total net
capacitance of each layer within 10%, and the delay of the 100 worst setup paths within 5%. ``make check-rc``
measures both and fails when either is missed.

Method
------

The routed DEF of ``fdeq_subfilter`` (``5_route``) is extracted by OpenRCX in OpenROAD with the kit's
``rcx_patterns.rules``. The estimate is the router's own ``estimate_parasitics -global_routing`` on the routed
database, with the project's layer values, as the flow uses it at global route. The capacitance of one layer is
found in both by doubling that layer's values alone (its rows of the rules, or its ``set_layer_rc``) and taking the
rise of the total. The rise on every layer adds up to the total within 0.1%.

The paths are the 100 worst setup endpoints, one path each, of the ``func`` constraints at SS with 5% OCV and
extracted parasitics. The delay of a path runs from its launching clock pin, or its input port, to the endpoint. The
same pins are then timed with the estimate.

Run
---

Tree ``314550d``, built on 2026-12-23 with ``make BUILD=build/checks/flow THREADS=4`` from synthesis to the final
stage. Its netlist is the same as that of ``build/fdeq_subfilter``. Then ``make check-rc RC_RESULTS=...`` on that
folder (23 s).

.. list-table:: Capacitance by layer, project values
   :header-rows: 1

   * - Layer
     - Estimate fF
     - OpenRCX fF
     - Error
     - Routed um
     - Set fF/um
     - OpenRCX fF per routed um
   * - M2
     - 1,685.6
     - 1,570.1
     - +7.4%
     - 8,997
     - 0.168
     - 0.175
   * - M3
     - 3,279.0
     - 2,206.9
     - +48.6%
     - 15,933
     - 0.196
     - 0.139
   * - M4
     - 2,107.9
     - 1,631.2
     - +29.2%
     - 10,944
     - 0.215
     - 0.149
   * - M5
     - 1,966.6
     - 1,328.8
     - +48.0%
     - 9,830
     - 0.212
     - 0.135
   * - M6
     - 1,556.0
     - 924.6
     - +68.3%
     - 6,906
     - 0.202
     - 0.134
   * - Total
     - 10,595.5
     - 7,656.9
     - +38.4%
     -
     -
     -

M1 carries no routed signal wire. Of the 100 paths, the estimate gives a mean delay 3.2% above extraction and a
worst of +8.2% (``rst_n`` to the test enable of ``u_update.u_new_tap_gate``, 77.0 ps against 71.2 ps). Ten paths are
beyond 5%, and the largest change of slack is 31.6 ps. Both figures miss.

Cause
-----

The derived values are 30 to 70% pessimistic on M3 to M6 for three reasons:

* The derivation takes each neighbouring track as occupied with a probability of 0.5. The routed partition fills
  8 to 12% of the tracks of each layer (routed length times pitch over the core area).
* It prices every wire between full layers below and above (``OVER n-1 UNDER n+1``). At these densities most wire
  has no metal directly above or below it, and the extraction takes the farther context. At the routed occupancy the
  derivation still gives 0.157, 0.174, 0.167 and 0.160 fF/um on M3 to M6, 13 to 19% above extraction.
* The global routes are longer than the detailed routes on M2, M3 and M6 (10,020, 16,692 and 7,717 um against
  8,997, 15,933 and 6,906 um) and shorter on M4 and M5, since the two routers assign layers differently.

M2 extracts at more capacitance per micron than the derivation because it runs over the dense M1 of the cells.

Proposed values
---------------

The values below make each layer's estimate equal the extraction on this layout: the OpenRCX capacitance of a layer
divided by the global-route length on that layer. The signal wire value is their mean. Resistances are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Now fF/um
     - Proposed fF/um
   * - M2
     - 0.168
     - 0.157
   * - M3
     - 0.196
     - 0.132
   * - M4
     - 0.215
     - 0.166
   * - M5
     - 0.212
     - 0.143
   * - M6
     - 0.202
     - 0.120
   * - Signal (``set_wire_rc -signal``)
     - 0.198
     - 0.144

With these values (``make check-rc RC_LAYER_FILE=...``) the capacitance of each layer matches by construction,
and the path delays, which are not fitted, come within 2.5% (mean 0.9%, worst +2.5% on the same ``rst_n`` path,
largest slack change 13.1 ps). The values are a fit to one layout, so they hold only while the routed density and
layer use stay close to this run's. They have not been written into ``flow/asap7_rc.tcl`` yet. Doing so changes
every stage before routing, so the flow must be run again and both figures measured on the new layout, and
``flow/derive_rc.py`` must then take the routed figures as its input so that ``make rc`` writes the same file.
