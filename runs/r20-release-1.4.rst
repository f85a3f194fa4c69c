r20: release 1.4
================

Tree ``0cdef4c`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran
with an empty home and a bare environment. It laid both levels out anew from the RTL with ``OUT_SAT``, with spare
groups and release 1.3's pins, signed all four levels off with ``--release``, ran the own checks, power and static
drop at SS and FF of both grades, the hand-off and its check, the stage margins and M7's correlation at the top, and ended with status 0 after
100 minutes. Its only failure was ``check-rc-top``, which the release reports and passes over (see below).
The release's final DEFs equal those of the same tree built in the working build folder at 8 threads, on which
``runs/signoff.csv`` was recorded::

    ee10994a3d20b1896b3d...  fdeq_subfilter/base/6_final.def
    204c6490f8630e8324f4...  fdeq_slice/base/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 31 passed; not applicable: frozen, antenna, faults

``rebuilt`` passed at all four levels: each level's abstract, with the router's first line replaced by the
project's, equals release 1.3's interface view in ``views/`` byte for byte, so every pin kept its layer, position,
size and order. The fault ``spare_group_removed`` of ``fdeq_slice`` failed the spare check on a copy of the top
without its first group, as it must. ``structure``, ``equiv`` and ``rtl`` needed no entry for the spares.

Figures against release 1.3
---------------------------

.. list-table:: Sign-off figures, ps, mW and cells
   :header-rows: 1

   * - Figure
     - r19 (release 1.3)
     - r20 (release 1.4)
   * - Partition setup at SS, 941 / 888 ps
     - +61.2 / +42.7
     - +59.8 / +41.2
   * - Partition hold at FF
     - +8.1
     - +9.1
   * - Top setup at SS, 941 / 888 ps (r19: the ECO'd top)
     - +73.8 / +20.8
     - +72.0 / +19.0
   * - Top hold at FF
     - +9.5
     - +9.0
   * - Flat setup, 941 / 888 ps
     - +70.8 / +19.3
     - +76.6 / +36.6
   * - Flat hold at FF
     - +8.6
     - +2.1
   * - Power of the slice at SS / TT / FF, 941 ps
     - 90.77 / 95.22 / 103.97
     - 91.31 / 95.94 / 104.92
   * - Power of the slice at SS / TT / FF, 888 ps
     - 94.30 / 99.05 / 108.34
     - 94.87 / 99.82 / 109.35
   * - Partition drop at TT, 941 ps, worse rail
     - 0.511%
     - 0.606%
   * - Top drop at TT, 888 ps, worse rail
     - 0.644%
     - 0.700%
   * - Both levels added, worst corner and rail
     - 1.260% (888 ps, SS, VDD)
     - 1.367% (888 ps, SS, VDD)
   * - SLVT share, partition / top
     - 22.3% / 7.1%
     - 21.1% / 8.8%
   * - Placed cells, partition / top
     - 9,205 / 6,905
     - 9,672 / 7,401, of which 156 / 325 spares
   * - Cell area, partition / top (um2)
     - 1,288.62 / 856.81
     - 1,334.65 / 925.51, of which 21.35 / 44.47 spares
   * - Synthesized cells, partition / top (sign-off's logic cells)
     - 7,506 / 3,092
     - 7,583 / 3,074
   * - Global-route overflow, partition / top (gcell edges)
     - 3 / 2
     - 0 / 1

Setup of both levels moved by 1.4 to 1.8 ps, within what a new layout moves. The partition's synthesis changed with
the layer values, which its timing-driven mapping reads (77 more cells). The partition's hold rose by 1 ps and the
top's fell by 0.5 ps. The flat setup at 888 ps rose by 17 ps, since the top's repairs now aim for 20 ps.

Power rose by 0.5 to 1.0 mW a slice. The spare flip-flops' 146 clock pins and the larger clock trees add 0.06 mW of
clock power at the top and 0.02 mW in each partition at TT, and the rest comes from the new layouts' repair cells
(the top's function cells rose from 6,905 to 7,076: 823 hold buffers where release 1.3 had 743, and a tree of 60
buffers where it had 84). The partition's worst VSS drop is now at a clock leaf buffer at (16.9, 12.4) um, in the
column of spare groups at x = 17.5 um, where 3.42 mV became 4.24 mV. The top's worst VDD node stayed at
(52.3, 97.2) um in the spine's upper rows west of the hub, where 4.51 mV became 4.90 mV. Each level keeps its 1.0%
share at every corner of both grades, and both added stay at 1.37% or less.

Flat hold at FF fell from +8.6 to +2.1 ps. The worst endpoints are the error input registers
(``u_err_ingress.north_data_q[20]`` and seven more within 4 ps), which sign-off times at +9.0 ps in the top alone
(+21.4 ps in r19) and the flow's own report at +10.5 ps, the hold repair's margin. Flat timing reads the port
against a reference register whose clock arrives 8 ps earlier, since the mean clock arrival then includes the
partitions' registers. The error registers' leaf net holds no spare flip-flop. A layout made without the two
spare groups of the north channel, to test them as a cause, moved the tightest hold to the west input registers
(+1.3 ps in the flow's report), so the tight port hold follows the hold repair's margin, not the spares, and no
spare group was moved for it.

Spare check
-----------

``make check-spares`` on the final layouts::

    PASS group_count: 12 groups, 01 02 03 04 05 06 07 08 09 10 11 12, expected 12
    PASS group_cells: every group holds the 13 RVT cells of the set
    PASS distance: 9516 logic cells, 0 beyond 25 um of a whole group, worst _12596_ (AO32x1) at 1.9 10.7, 22.6 um from g02
    PASS clocks: 24 spare flops, all on clk
    PASS tied_inputs: 324 inputs on their group's TIELO
    PASS open_outputs: no spare output drives a load, and each TIELO drives its own group alone
    SPARE CHECK PASS
    PASS group_count: 25 groups, 01 ... 25, expected 25
    PASS distance: 7076 logic cells, 0 beyond 25 um of a whole group, worst rebuffer1170 (BUFx3) at 159.4 95.4, 21.4 um from g08
    PASS reach: 110 spare gates and 22 spare flops within 25 um of u_ctrl* and u_combiner.hub_* (311 cells), whole groups 11
      90 pclk registers centred at 107.1 44.4, group g25 on pclk at 10.9 um
    PASS clocks: 50 spare flops, g25 on pclk, the rest on clk
    PASS tied_inputs: 675 inputs on their group's TIELO
    SPARE CHECK PASS

With group 01 of the top removed (the sign-off fault), the check fails on ``group_count`` and ``distance`` (91
cells beyond 25 um, the worst 40.1 um away). With the pclk group's flip-flops moved onto ``clk`` it fails on
``clocks`` ("0 groups on pclk, expected 1").

Global routing of the top
-------------------------

The first layout with spares ended global routing with four gcell edges over the adjusted capacity: one vertical M7
edge at (112.29, 100.89) um, the gcell of ``u_sf_xy``'s clock pin, and three horizontal ones at the corners of the
south channel's mouth. The pin's gcell lies inside the partition, where only M7 reaches it between the straps, with
four tracks, and the clock leaf to the pin carried the tree's double spacing. The corner edges carry the error bus to
both south partitions (``grad_err``) and ``u_sf_yx``'s outputs to the combiner, in the spine's lowest rows. Three
attempts followed, each judged at global routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over capacity
     - Setup at 888 ps after routing (flow)
   * - Start
     - 4
     - +36.2 ps
   * - Control-side spare groups moved up out of the channel's mouth
     - 6, then 3 with the other changes
     - +20.8 ps
   * - Nets to the partitions' clock pins at default spacing
     - 4 (the M7 edge gone, a fourth corner edge)
     - +37.3 ps
   * - And global routing without timing, repairs aiming for 20 ps
     - 1
     - +16.3 ps

The last two were kept. The remaining edge, at (99.75, 51.30) um, is one track over its adjusted capacity with raw
tracks free, and the detailed router ended with no violation.

Layer RC, M7 and stage margins
------------------------------

``make check-rc`` on the release's partition::

    M2           1442.1       1500.7      -3.9 met
    M3           2209.7       2232.8      -1.0 met
    M4           1734.0       1714.1       1.2 met
    M5           1525.3       1471.5       3.7 met
    M6           1024.4       1060.9      -3.4 met
    total        7936.2       7974.6      -0.5 met
    RC LAYER GOAL MET: every judged layer within 5%
    paths 100, mean delay error 1.25%, worst 3.19%
    RC CORRELATION PASS

No second fit was needed. ``make check-rc-top`` failed on M7, at +17.3% (431 fF estimated, 367 fF extracted), and
the release went on (RC correlation document, M7 on the routed top). ``make stage-margins`` gave 142, 141, 115, 48
and 6 ps from synthesis to global route (stage margins document, Release 1.4).

Hand-off
--------

``make check-handoff`` from the run's log::

    PASS manifest list: MANIFEST.txt has the sha256 that MANIFEST.sha256 gives, caff32f9...
    PASS manifest checksums: 52 files listed, every one present with its sha256
    PASS views fdeq_subfilter: 24 files, GDS 1, LEF 1, netlist 1, Liberty 3, SPEF 3, SDC 12, constraints by mode 3
    PASS views fdeq_slice: 25 files, GDS 1, LEF 1, netlist 1, Liberty 3, SPEF 3, SDC 12, constraints by mode 4
    HANDOFF CHECK PASS: 110 items in build/handoff

The 24 timing items ran in OpenROAD. Before the release, the same check in the router's own timer read the
partition's worst shift setup at FF 1.6 ps below sign-off's on this layout (one AO32x1 into
``u_tap_access.tap_done``, on the same parasitics), past the 1 ps limit; OpenROAD agreed with sign-off to 0.03 ps,
so the check's timing sessions were moved to it. A copy with one net's parasitics removed and an SDC that names a
missing port still failed the parasitics and constraints items. The manifest's one-bit change and a missing view
were seen to fail on a copy of release 1.3's hand-off (Implementation flow, Hand-off).

Not run in this release: the rule deck with other seeds, and a timing-annotated simulation of the core edge that
serves a register access. The tops made for the overflow attempts were built in separate folders and are not
kept.
