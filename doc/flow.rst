Implementation flow
===================

The partition ``fdeq_subfilter`` is built by OpenROAD-flow-scripts from a netlist of the project's own synthesis
step, with the project's platform copy, constraints and hook scripts. ``tools/README.rst`` names the programs that
run each step.

Platform
--------

``flow/setup_platform.sh`` (``make platform``) copies the installed ASAP7 platform to
``build/platform/asap7_fdeq`` and only narrows it:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Vt order
     - RVT, LVT, SLVT (RVT gives the flops, tie cells and clock buffers)
   * - Cells not used
     - the kit's own list (all ``xp`` drives, which are the ones below x1, and ``x1p5``, SDF and ICG cells),
       plus ``DFFHQx4`` and ``DFFASRHQNx1``, which have no scan twin
   * - Clock cells
     - the ICG cells, BUF cells of x4 and up, INV and CKINVDC cells of x4 and up, in the first Vt
   * - Routing
     - M7 at most (a partition sets M6); a setting that reaches M8 or M9 stops the flow
   * - Layer RC
     - ``flow/asap7_rc.tcl`` (see the RC section)

Synthesis uses the slow corner with the same cells barred, and also the LVT and SLVT flops, so that every flop is an
RVT ``DFFHQNx*``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result under ``build/fdeq_subfilter``
   * - ``make synth-fdeq_subfilter``
     - ``synth/fdeq_subfilter.v``, cell count and synthesis reports
   * - ``make floorplan-fdeq_subfilter``
     - ``results/asap7/fdeq_subfilter/base/2_floorplan.odb`` and ``.def``
   * - ``make place-fdeq_subfilter``
     - ``3_place.odb`` and ``.def``, timing in ``reports/.../3_place_timing.log``
   * - ``make check-floorplan-fdeq_subfilter``
     - the floorplan and scan targets, ``N passed, N failed``
   * - ``make views-sdc``
     - ``constraints/*.views.sdc``, the constraints for timing views, without ``set_driving_cell``

Every stage uses 8 threads (``THREADS``). The stock flow is called with ``-o`` on the synthesis netlist, so that a
later call does not synthesize again.

Partition floorplan
-------------------

The die is 100.44 x 51.30 um with the core 1.08 um inside it. The first synthesis gave 1,023 um2 of cells, the scan
swap adds 92 um2 and the two tap banks take 1,404 um2, so a core of 98.28 x 49.14 um started at 52.1% (52.5% with
the current RTL, 1,041 um2). The plan's outline of 132 x 66 um assumed 22,000 cells, and the first synthesis has
7,379.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - Pin edge
     - bottom (the spine-facing edge of the R0 master), right half (toward the hub), M3 and M5 pins
   * - ``clk``
     - bottom-right corner
   * - Tap banks
     - flush with the top of the core, 28 um apart either side of the middle, the left one MY and the right one R0,
       so that their pins face each other; rows stop 2 um from them
   * - Boundary registers
     - fenced in a strip of 16 rows (4.32 um) along the pin edge, under the right half
   * - Datapath
     - between and below the banks, by the placer
   * - Power
     - M1 rails (doubled on M2, as the kit's cells expect), M5 and M6 straps at 5.4 um, supply pins on M6; the
       banks' M4 rails join the M5 straps
   * - Scan
     - after the floorplan every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive and Vt, with ``SE`` on
       ``scan_en``; after global placement two chains of equal length are stitched nearest first from
       ``scan_in[i]`` to ``scan_out[i]``

The hook scripts (``flow/scripts``) find the banks, flops, boundary registers and pins by query, and read the
geometry from ``flow/fdeq_subfilter/config.mk``.

Results at placement
--------------------

Slow corner, scan flops and clock gates in, 5% OCV, 28 ps setup uncertainty, ideal clocks, with the layer values of
the RC section:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 7,430 and two tap banks (1,255 flops, 9 clock gates)
   * - Cells after placement
     - 8,026
   * - Utilization after placement
     - 53.5%
   * - Setup WNS, TNS
     - -7.4 ps, -31.1 ps (8 endpoints, all ``write_data`` of the update path)
   * - Hold WNS at SS
     - -7.0 ps (repaired after the clock tree)
   * - SLVT share
     - 19.5% (26.7% after synthesis)
   * - Run time
     - 42 s from the RTL to the placed database

Placement runs no setup repair; the stock flow repairs after the clock tree.
