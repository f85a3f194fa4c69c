r24: release 1.8
================

Tree ``7f2fb47`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran with
an empty home and a bare environment. It laid both levels out at 833 ps, signed all six levels off with
``--release``, ran the own checks, the partition's layer RC check under all three grades, power and static drop at
SS and FF of all three grades (three pairs of runs side by side), the hand-off and its check, the stage margins and
M7's correlation at the top, and ended after 160 minutes with the release's verdict failing, on the hand-off
check alone (below), so r24 made no release. The final DEFs equal those of the working build before the change
below, on which the pictures, the power by class and the window figures were made and on which the tree's
``runs/signoff.csv`` was recorded (the top's rows were recorded again after that change)::

    8d09e594e16973605856...  fdeq_subfilter/base/6_final.def
    db8ad388e714ab911f22...  fdeq_slice/base/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1200: 32 passed; not applicable: frozen, antenna

The release's verdict (``make release-verdict``), its last lines::

    step  signoff                            PASS
    step  power-corners                      PASS
    step  handoff                            PASS
    check floorplan_fdeq_subfilter     check-floorplan-fdeq_subfilter     PASS
    check floorplan_fdeq_slice         check-floorplan-fdeq_slice         PASS
    check clock_cells_fdeq_subfilter   check-clock-cells-fdeq_subfilter   PASS
    check clock_cells_fdeq_slice       check-clock-cells-fdeq_slice       PASS
    check slvt_fdeq_subfilter          check-slvt-fdeq_subfilter          PASS
    check slvt_fdeq_slice              check-slvt-fdeq_slice              PASS
    check spares_fdeq_subfilter        check-spares-fdeq_subfilter        PASS
    check spares_fdeq_slice            check-spares-fdeq_slice            PASS
    check scan_fdeq_subfilter          check-scan-fdeq_subfilter          PASS
    check scan_fdeq_slice              check-scan-fdeq_slice              PASS
    check reset_rtl                    check-reset-rtl                    PASS
    check reset_fdeq_subfilter         check-reset-fdeq_subfilter         PASS
    check latency                      check-latency                      PASS
    check flat_timing_fdeq_slice       flat-timing-fdeq_slice             PASS
    check flat_timing_fdeq_slice_1125  flat-timing-fdeq_slice_1125        PASS
    check flat_timing_fdeq_slice_1200  flat-timing-fdeq_slice_1200        PASS
    check ir_sum_fdeq_slice            check-ir-sum-fdeq_slice            PASS
    check ir_sum_fdeq_slice_1125       check-ir-sum-fdeq_slice_1125       PASS
    check ir_sum_fdeq_slice_1200       check-ir-sum-fdeq_slice_1200       PASS
    check spares_mark_fault            check-spares-mark-fault            PASS
    check masks_fault                  check-masks-fault                  PASS
    check rc_layers                    check-rc                           PASS
    check rc_paths                     check-rc                           PASS
    check handoff                      check-handoff                      FAIL
    check stage_margins                stage-margins                      PASS
    check rc_m7                        check-rc-top                       LISTED -18.9% on this run beside row 'rc_m7 -18.9% against 10%'
    RELEASE VERDICT FAIL: handoff failed and is not listed

Layer RC: the path figure
-------------------------

r23's partition, with release 1.7's values (commit ``753b90b``), taken apart by ``make rc-breakdown`` (the paths
beyond 4% and the ten worst register paths at 833 ps). Each reset path is summed from the port's arrival::

    path                                                      estimated  extracted   drivers    wires
    rst_n to u_banks.g_head[1].u_head_gate.u_icg/SE             63.06      59.95      -0.08    +3.19 ps
    rst_n to u_banks.g_head[3].u_head_gate.u_icg/SE             63.04      59.95      -0.08    +3.17
    rst_n to u_banks.g_head[0].u_head_gate.u_icg/SE             63.03      59.95      -0.08    +3.17
    rst_n to u_banks.g_head[2].u_head_gate.u_icg/SE             63.04      59.96      -0.08    +3.16
    rst_n to u_update.u_new_tap_gate.u_icg/SE                   62.71      59.72      -0.08    +3.07
    rst_n to u_tap_access.u_result_gate.u_icg/SE                61.68      58.98      -0.08    +2.79
    ten register paths, each                             +0.8 to +1.4%, drivers +2.5 to +5.3 ps, wires +2.5 to +6.2 ps

One stage of a head gate's path, with the net's global-route and routed length by layer::

    stage                 est ps  ext ps  est fF  ext fF  net: global route um / routed um
    _08693_ (OR2x6)        26.72   27.14   14.48   14.13
    wire _01719_ to SE      8.92    6.37                  M2 4.0 M3 25.1 M4 19.9 M5 6.8 M6 18.2 / M2 0.4 M3 2.7 M4 6.7 M5 30.2 M6 36.5

The 3 ps lie in the wire delay of one net, from the OR gate that joins the reset to nine SE pins. Capacitance and
length agree, but global routing, without timing, laid the net on M3 and M4, and the detailed router, which chooses
layers by slack, laid it on M5 and M6, so the estimated resistance was about 30% high. No layer's resistance term
was off as a whole, and no resistance was fitted.

Attempts on the path figure, each with its figures before and after (the paths at 941, 888 and 833 ps, worst held)::

    layout                                                  layers worst    paths worst      route setup SS / hold FF
    r23, release 1.7's values                               -3.4% (M5)      5.18%, 4 beyond  +26.0 / +6.5 ps
    r23's clock tree routed again, detailed router
      without timing (trial, not kept)                      -8.7% (M3)      -4.47% at 833    +13.4 / +9.8
    r23's clock tree routed again, global routing by
      slack, old values (the layout fitted)                 +10.1% (M6)     -3.84% at 941    +25.4 / +8.0
    r23's database, new values (shown, not judged)          +9.7% (M2)      5.47% at 941
    release 1.8's layout from synthesis, new values         +4.2% (M6)      3.80% at 941     +20.5 / +10.6
      (run r24)

Routing without timing in the detailed router followed the global routes more closely but lost 13 ps of setup and
moved M3 to M6 by 8 to 9%. The first attempt that was laid out, global routing by slack with the values fitted to
it, closed the figure on a layout that was not in the fit: every layer within 4.2% and every path within 3.80%, the
worst 127.2 ps estimated against 122.5 ps extracted, +4.7 ps, spread over its stages (``make rc-breakdown
BREAKDOWN_GRADE=fdeq_subfilter``: drivers +2.7 ps, wires +2.0 ps). The row ``rc_paths`` was removed.

Hand-off model check
--------------------

``make check-handoff`` failed 18 of its 161 items, all of one kind: the top's timing model against its layout on
the APB ports, at every corner of every grade, 2.3 to 4.8 ps apart against the 2 ps allowed::

    FAIL model fdeq_slice func slow: apb_in setup 4260.72 ps in the model against 4257.48 in the layout, hold 20.94 against 23.20 (limit 2 ps)
    FAIL model fdeq_slice func slow: apb_out setup 4698.08 ps in the model against 4702.60 in the layout, hold 134.26 against 130.98 (limit 2 ps)
    FAIL model fdeq_slice func fast: apb_in setup 4638.93 ps in the model against 4635.65 in the layout, hold 4.00 against 6.40 (limit 2 ps)

In r23 the same items agreed within 0.8 ps. The model's ``pclk`` paths are about 3 ps late against the layout's
in both directions. In r24's top the tree builder left the APB request gate, ``u_apb_regs.u_request_gate.u_icg``,
on the ``pclk`` port's own net beside the root buffer, about 50 um from the pin (r23 had it on a leaf of the tree), so the
registers behind it are clocked through a long wire from the port, which the timing model prices at the port's
slew. The tree step now moves a clock gate that sits on a clock port's net to the input net of the leaf buffer
nearest it, as it does for the memory gates (FLW-0949, ``flow/scripts/cts_repair.tcl``). The partition has no gate
on its clock port, and its layout is unchanged.

The top was laid out again from its clock tree with this change in the working build. The gate went on the input
of ``clkbuf_leaf_0_pclk``, 1.3 um away, the error clock stage met its limits (lead 31.8 to 32.6 ps at SS, flat hold
+7.0 ps at FF), flat timing passed at all three grades (setup +100.7, +69.4 and +14.4 ps, hold +7.0 ps at FF), and
M7 read -19.5% (row ``rc_m7`` moved to that figure). Its hand-off check (``make handoff check-handoff`` in the
working build) failed 3 of 161 items, one at SS at each grade, by 0.01 ps::

    FAIL model fdeq_slice func slow: apb_out setup 4754.44 ps in the model against 4756.45 in the layout, hold 76.12 against 74.79 (limit 2 ps)

The other APB items now agree within 1.1 to 2.0 ps (0.8 ps in r23), so the gate on the port net was the larger part
of the error but not all of it: the model still prices the ``pclk`` registers' clock 1 to 2 ps away from the
layout, and the cause of that rest is not yet found. That top has not been through a release run.
M7 at the top
-------------

``make rc-breakdown-top`` splits each layer's error into a length part (global route against routed wire) and a
part per micron (the value against the extracted capacitance per micron of routed wire). On the tops of r20, r22
and r23 M7's part per micron was +51%, +58% and +44%, from the rules' 0.213 fF/um at half track occupancy on a
layer that is about 1% full, and its length part -23%, -11% and -6%. Global routing by timing at the top, tried on
r23's clock tree, left -50% of length and read -23.7%, so the cause does not lie in the top's layer capacities or
assignment, and that setting was not kept. M7's value is now its extracted capacitance per micron of routed wire on
those three tops, 0.142 fF/um (on r23's own top it reads -9.6%). On r24's top::

    layer   global_um  routed_um  rtd/glb estimated_fF extracted_fF    error set_fF/um rtd_fF/um len_part  um_part
    M7         2055.4     2697.8    1.313        291.9        359.7   -18.9%    0.1420    0.1333   -23.8%    +6.5%

M7 reads -18.9% against 10%, its value within 6.5% of the extraction per micron and the rest length: 180 nets have
M7 only in their global routes and the routed top lays 2,698 um of M7 against 2,055 um of global routes. It stays
listed as ``rc_m7`` with this figure, below r23's +35.7%.

Error registers
---------------

The first layout with the new values at the top (the tree step of release 1.7) left the error registers 17 ps ahead
of the top's mean at SS after routing, where the tree step had reported 19 to 37 ps, and sign-off's hold at the top
alone missed by 1.8 ps on ``err_in_data[27]`` (flat error hold +2.1 ps). The four data groups had taken the same
source net, and each group's choice was made before the next one loaded that net. With the choice made again in
rounds with every group in place, all four still took the same net at 17 ps, because the next net up the tree led by
41 to 84 ps. A feed from BUFx2 to BUFx12f, beside the group or beside the source's driver, fills that gap, and the
data groups' lead is held to 34 ps at SS, 2.65 ps inside the routed stage's limit at 833 ps. The routed stage
(``make error-clocks-fdeq_slice``) then read the leads and changed the valid and first group alone, for hold::

    group           buffers                                   lead SS   hold FF   setup SS (flat, 833 ps)
    error_clkbuf_0  BUFx8 at the source, BUFx8                  33.8      +8.0     +31.0
    error_clkbuf_1  BUFx8 at the source, BUFx8                  33.1      +8.5     +24.6
    error_clkbuf_2  BUFx8 at the source, BUFx8                  32.4      +8.7     +23.7
    error_clkbuf_3  BUFx8 at the source, BUFx8                  32.0      +8.0     +24.7
    error_clkbuf_4  BUFx2 to BUFx6f, BUFx8 to BUFx12f           21.6     +12.9     +13.1

Sign-off's port skew at SS is 33.8 ps against 41.65 ps at 833 ps, 7.9 ps inside, and flat timing's error line reads
+8.0 ps of hold at FF and +13.1 ps of setup at SS at 833 ps, with no hold buffer on the error data path.

Flat timing and the boundary
----------------------------

``make flat-timing`` in ``func`` and ``shift``::

    grade             setup SS   hold FF   error registers: hold FF, setup SS, clock at FF against the mean
    fdeq_slice          +94.0      +6.4     +8.0, +121.1, 140.7 to 150.2 ps against 162.4 ps
    fdeq_slice_1125     +67.5      +6.4     +8.0,  +68.1
    fdeq_slice_1200     +13.1      +6.4     +8.0,  +13.1

The worst crossings at 833 ps, setup at SS, split at the pin (``boundary_func_slow.txt``)::

    way     pin                     slack    top ps  partition ps  margin to the share
    output  u_sf_xx/prod_data[52]   +36.9     582.6      164.0         +99.6
    output  u_sf_yy/scan_out[0]     +40.0     134.8      200.1         +63.5
    output  u_sf_xy/scan_out[1]     +40.7     114.7      219.5         +44.0
    output  u_sf_yx/prod_data[30]   +55.4     521.3      181.3         +82.2

The worst product crossing keeps +36.9 ps with 582.6 ps on the top's side, past the 65% share of 541 ps (533.7 ps in
r23), while the partition's side lies 99.6 ps inside its budget. Flat timing holds it. The inputs that arrive past
the share are scan inputs timed in ``func``, where ``scan_en`` is held low, as in r22 and r23.

Worst paths
-----------

From sign-off's reports in ``func``::

    fdeq_subfilter      setup SS  +63.6 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_subfilter      hold FF   +10.0 ps  u_banks.g_head[0].entry_q[21]/QN to u_banks.g_head[3].entry_q[21]/SI
    fdeq_subfilter_1125 setup SS  +45.1 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_subfilter_1200 setup SS  +25.8 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_slice          setup SS +115.8 ps  err_in_valid to u_err_ingress.north_valid_q/D
    fdeq_slice          hold FF    +6.4 ps  apb_pwdata[6] to u_apb_regs.south_wdata_q[6]/D
    fdeq_slice_1125     setup SS  +62.8 ps  err_in_valid to u_err_ingress.north_valid_q/D
    fdeq_slice_1200     setup SS   +7.8 ps  err_in_valid to u_err_ingress.north_valid_q/D

Hold is the same at every grade.

Power and drop
--------------

Sign-off's stream power at TT: 90.16, 93.70 and 97.84 mW at 941, 888 and 833 ps (r23: 90.40, 93.95 and 98.11), the
slower grades within their goals of 91.1 and 94.8 mW by 0.94 and 1.10 mW. The power by class and the frozen and
idle windows are in the README, from the working build whose DEFs equal r24's. Power and static drop at SS, TT and
FF (``make power-corners``), the worse rail::

    grade             corner   slice mW   partition %   top %   added %
    fdeq_slice        SS          85.54       0.669     0.575     1.238
    fdeq_slice        TT          90.16       0.664     0.547     1.211
    fdeq_slice        FF          99.17       0.716     0.554     1.270
    fdeq_slice_1125   SS          88.76       0.713     0.604     1.310
    fdeq_slice_1125   TT          93.70       0.708     0.575     1.283
    fdeq_slice_1125   FF         103.26       0.764     0.583     1.347
    fdeq_slice_1200   SS          92.54       0.759     0.638     1.389
    fdeq_slice_1200   TT          97.84       0.754     0.608     1.362
    fdeq_slice_1200   FF         108.05       0.814     0.617     1.431

Every level keeps its 1.0% share and both added stay under 2% at every corner of every grade. The partition's drop
rose by about 0.1 point against r23 at the same node, a clock leaf buffer in its south-west corner, now at
(16.9, 14.6) um; the top's worst node is a clock leaf buffer at the spine's west end, ``clkbuf_leaf_8_clk``.

Size, hold buffers and spares
-----------------------------

Placed cells 9,379 in the partition and 7,324 at the top (r23: 9,528 and 7,293); SLVT 20.8% and 7.6% (22.6% and
13.3%). Hold buffers, counted by name in the final DEFs, 1,012 and 724 (1,046 and 522): at the top 155 of them end at
the history banks, whose clock pins carry 20 ps of hold uncertainty (91 in r23). Spares: 12 and 26 whole groups,
every logic cell within 25 um, the worst 22.2 and 23.1 um. Scan: 1,255 and 5,918 flops on the chains, shift through
every chain.

Stage margins and hand-off
--------------------------

Stage margins at 833 ps (``make stage-margins``)::

    stage           worst_ps    mean_ps  lost_mean   lost_max  unmatched
    synthesis           58.7      114.8       72.9      198.3          0
    floorplan           -3.6       69.8       27.8      186.4          0
    placement           10.2       69.5       27.6      156.2          0
    clock_tree          27.7       47.1        5.2       29.7          0
    global_route        25.7       35.0       -6.9        3.1          0
    routed              29.9       41.9        0.0        0.0          0

``scan_out[1]`` has no path at synthesis and the floorplan, before the chains are stitched, and is left out there
and counted. The stage margins first failed on it on the working build, which led to that rule.
The hand-off check passed 143 of 161 items in r24, and failed the 18 above.

Global routing
--------------

The partition ends global routing with no overflow. The top ends with one gcell edge one track over its adjusted
capacity, in the spine below ``u_sf_xy`` at (124.3, 96.9) um, 14 nets on 13 tracks, as r23 did, and the detailed
router ends clean at both levels. A lower adjustment there was not tried, since it would change the top's layout
after its error clock closure.

Pictures
--------

``runs/fdeq_subfilter.png`` and ``runs/fdeq_slice.png`` (``make pictures``) show the final layouts of the working
build whose DEFs equal r24's.

What was not run
----------------

- M7 at the top is missed (-18.9% against 10%) and listed; two attempts were made.
- The top's global-route overflow of one edge was read but not fixed.
- The power by class, the windows, the boundary crossings and the breakdowns come from the working build whose DEFs
  equal r24's; the release run itself made the sign-off figures, the flat timing lines, the power corners, the RC
  checks, the stage margins and the hand-off check.
- The trial layouts on the way (the detailed router without timing, global routing by slack from r23's clock tree,
  the first tops at 833 ps with the new values) were timed and correlated but not signed off; their builds were
  not kept.
- Sign-off's mutants check runs without assertions, so no mutant on a memory gate's enable or a wrapper's test
  enable counts in its figures; the faults ``memory_gate_open`` and ``memory_test_enable_high`` stand for them.
- The memory figures rest on the memory's typical-only view, which charges every clock edge alike.
