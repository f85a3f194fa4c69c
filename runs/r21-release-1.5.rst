r21: release 1.5
================

Tree ``57db211`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran
with an empty home and a bare environment. It rebuilt both levels of release 1.4 from the unchanged RTL and
scripts, made the metal-only ECO on the routed top, signed all six levels off with ``--release``, ran the own
checks, power and static drop at SS and FF of both grades, the hand-off and its check, the stage margins and M7's
correlation at the top, and ended with status 0 after 172 minutes. Its only failure was ``check-rc-top``, M7 at +17.3%
as in r20, which the release reports and passes over. The rebuilt DEFs equal run r20's, and the ECO'd top's DEF equals the
one on which ``runs/signoff.csv`` was recorded for the two ECO levels::

    ee10994a3d20b1896b3d...  fdeq_subfilter/base/6_final.def
    204c6490f8630e8324f4...  fdeq_slice/base/6_final.def
    765d9f99db876c391907...  fdeq_slice/eco_polsat/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS fdeq_slice_eco_polsat: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS fdeq_slice_eco_polsat_1125: 32 passed; not applicable: antenna, faults

At both ECO levels ``frozen`` passed all seven kept items against the rebuilt 1.4 top (base layers, placement,
ports, pins, pin order, outline and clock tree) with no ``except``, and the goals ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` were 0. Sign-off counts 64 nets changed; the
ECO stage took the wires off 60 nets whose pins changed and routed them again. The other four were not traced by
name; the detailed router also moves wires beside the nets that it routes. ``equiv`` and
``rtl`` proved the ECO'd top against the patched RTL's netlist and the patched RTL, with the used spares as the
new registers and gates.

The change
----------

Points. The equivalence checker, run first on the release's and the patched RTL's synthesized tops, ended with no
answer (exit 2) and named the two added registers and one differing point; Yosys's comparison of the two RTL
versions named all four, and the ECO's plan holds the change's description to that list::

    equivalence checker (exit 2):
      points that differ: u_ctrl.u_core_access.hub_response_rdata_q[12]:data, u_ctrl.u_core_access.hub_response_rdata_q[13]:data
      registers without partner: candidate u_ctrl.hub_out_sat_y_q
      registers without partner: candidate u_ctrl.hub_out_sat_x_q
    Yosys:
    reach: 3798 output bits equal, 10 differ; 2 changed and 2 added register bits, 0 changed output bits, 0 removed registers
      changed  u_ctrl.u_core_access.hub_response_rdata_q[12]
      changed  u_ctrl.u_core_access.hub_response_rdata_q[13]
      added    u_ctrl.hub_out_sat_x_q
      added    u_ctrl.hub_out_sat_y_q

Taps. Release 1.4's netlist holds no net for one part's clamp condition: synthesis split each part's compare into a
term on bits 9 to 12 and one on bit 13, and mixed parts of both outputs in ``OUT_SAT``'s OR tree. For each output,
the ECO takes the AND of existing nets that equals "every part in range", proved by evaluating all 2^24 values of
the 24 register bits that it reads: 4 nets for out_x at the north hub and 7 for out_y at the south hub. The
control-side signals are the existing nets equal to them whose drivers lie nearest ``u_ctrl.hub_out_sat_q``.

Assignment, as ``make eco-fdeq_slice`` reports it::

    assignment
      u_ctrl.hub_out_sat_x_q: spare_g17_sdfh_1 (SDFHx1_ASAP7_75t_R) at (117.612, 53.460)
      u_ctrl.hub_out_sat_y_q: spare_g17_sdfh_2 (SDFHx1_ASAP7_75t_R) at (117.612, 53.730)
      hub_x (clamp_any_x):
        spare_g14_nand2_1 (NAND2x1_ASAP7_75t_R) at (141.70, 99.09)
        spare_g14_nor2_2 (NOR2x1_ASAP7_75t_R) at (142.56, 98.01)
        spare_g14_nand2_2 (NAND2x1_ASAP7_75t_R) at (142.07, 98.55)
      hub_y (clamp_any_y):
        spare_g13_inv_2 (INVx2_ASAP7_75t_R) at (141.48, 53.46)
        spare_g17_nand2_1 (NAND2x1_ASAP7_75t_R) at (118.96, 53.46)
        spare_g13_inv_1 (INVx2_ASAP7_75t_R) at (142.61, 54.54)
        spare_g17_nor2_1 (NOR2x1_ASAP7_75t_R) at (118.58, 54.00)
        spare_g13_nand2_2 (NAND2x1_ASAP7_75t_R) at (142.07, 54.00)
        spare_g13_nor2_2 (NOR2x1_ASAP7_75t_R) at (143.37, 53.73)
        spare_g13_nor2_1 (NOR2x1_ASAP7_75t_R) at (143.05, 54.00)
        spare_g13_nand2_1 (NAND2x1_ASAP7_75t_R) at (141.70, 53.46)
      ctrl (d_x, d_y, rdata_12, rdata_13):
        spare_g07_inv_1 (INVx2_ASAP7_75t_R) at (125.23, 76.14)
        spare_g11_nand2_2 (NAND2x1_ASAP7_75t_R) at (106.76, 53.46)
        spare_g17_inv_2 (INVx2_ASAP7_75t_R) at (119.29, 53.46)
        spare_g07_aoi22_1 (AOI22x1_ASAP7_75t_R) at (124.31, 76.68)
        spare_g07_nor2_1 (NOR2x1_ASAP7_75t_R) at (124.85, 76.68)
        spare_g17_inv_1 (INVx2_ASAP7_75t_R) at (118.15, 54.54)
        spare_g17_nand2_2 (NAND2x1_ASAP7_75t_R) at (117.61, 54.00)
        spare_g17_aoi22_1 (AOI22x1_ASAP7_75t_R) at (117.99, 54.27)
        spare_g07_nor2_2 (NOR2x1_ASAP7_75t_R) at (123.93, 75.87)
        spare_g17_nor2_2 (NOR2x1_ASAP7_75t_R) at (117.29, 53.73)
        spare_g11_nor2_2 (NOR2x1_ASAP7_75t_R) at (107.08, 53.19)
        spare_g11_inv_1 (INVx2_ASAP7_75t_R) at (106.33, 54.00)
        spare_g16_nor2_1 (NOR2x1_ASAP7_75t_R) at (94.82, 54.00)
        spare_g11_nor2_1 (NOR2x1_ASAP7_75t_R) at (106.27, 52.38)
        spare_g11_inv_2 (INVx2_ASAP7_75t_R) at (105.95, 52.65)
      leg of polsat_clamp_any_x: spare_g14_buf_1
      leg of _3739_: spare_g13_buf_1
      leg of polsat_clamp_any_y: spare_g17_buf_1
      leg of polsat_ctrl__02_: spare_g11_buf_1
      leg of polsat_d_y: spare_g07_buf_1
    taps
      in_range_x: ~_3720_ from _5895_ (OR4x1_ASAP7_75t_R) at (147.15, 97.2)
      in_range_x: _3732_ from _5907_ (AO32x1_ASAP7_75t_R) at (139.428, 95.58)
      in_range_x: _3734_ from _5909_ (AO32x1_ASAP7_75t_R) at (149.04, 96.66)
      in_range_x: _3744_ from _5919_ (AND4x1_ASAP7_75t_R) at (144.666, 95.31)
      in_range_y: ~_3723_ from _5898_ (OA33x2_ASAP7_75t_R) at (148.554, 55.35)
      in_range_y: _3739_ from _5914_ (AND4x1_ASAP7_75t_R) at (146.718, 56.43)
      in_range_y: ~_3749_ from _5924_ (OA33x2_ASAP7_75t_R) at (134.892, 56.16)
      in_range_y: ~_3726_ from _5901_ (OA33x2_ASAP7_75t_R) at (148.77, 56.16)
      in_range_y: ~_3729_ from _5904_ (OA33x2_ASAP7_75t_R) at (147.906, 56.7)
      in_range_y: ~_3752_ from _5927_ (OA33x2_ASAP7_75t_R) at (133.812, 56.7)
      in_range_y: ~_3755_ from _5930_ (OA33x2_ASAP7_75t_R) at (133.056, 56.97)
      east_valid: _2845_ from _5131_ (INVx2_ASAP7_75t_R) at (128.466, 61.56)
      core_reset_n: net3822 from load_slew3824 (BUFx3_ASAP7_75t_R) at (128.088, 60.75)
      status_write: _2549_ from _4835_ (AND2x4_ASAP7_75t_R) at (105.084, 59.67)
      status_read: ~net3997 from load_slew3999 (BUFx2_ASAP7_75t_R) at (108.0, 59.94)
      wdata_x: net3909 from load_slew3911 (BUFx2_ASAP7_75t_R) at (129.492, 59.13)
      wdata_y: net1705 from rebuffer1704 (BUFx3_ASAP7_75t_R) at (124.848, 58.32)
    leg polsat_clamp_any_x: 68.4 um from spare_g14_nand2_2 to its farthest load, driven by spare_g14_buf_1 at (143.37, 98.82), 1.6 um from the driver
    leg _3739_: 30.7 um from _5914_ to its farthest load, driven by spare_g13_buf_1 at (141.75, 53.73), 7.7 um from the driver
    leg polsat_clamp_any_y: 40.6 um from spare_g13_nand2_1 to its farthest load, driven by spare_g17_buf_1 at (118.96, 53.73), 23.0 um from the driver
    leg polsat_ctrl__02_: 40.8 um from spare_g11_nand2_2 to its farthest load, driven by spare_g11_buf_1 at (105.46, 53.19), 1.6 um from the driver
    leg polsat_d_y: 30.2 um from spare_g07_nor2_1 to its farthest load, driven by spare_g07_buf_1 at (124.90, 75.87), 0.9 um from the driver
    chain of scan_in[8]: 806 flops, the new flops go ahead of u_ctrl.hub_block_step_q[14]$_DFFE_PP_ at (113.72, 55.89), 6.2 um from them; SE from net1580
    spares used aoi22 2 buf 5 inv 7 nand2 7 nor2 10 sdfh 2 total 33
    pool left aoi22 23 buf 20 inv 43 nand2 43 nor2 40 oai22 25 sdfh 48 xor2 25

Slack before and after at the endpoints that a tapped net or a used spare feeds, on the connected database before
routing, with placement parasitics at 888 ps (``make eco-timing-fdeq_slice``)::

    setup, SS: 47 endpoints; worst after 149.3 ps at u_ctrl.u_core_access.hub_response_rdata_q\[12\]$_DFF_P_/D
      u_ctrl.u_core_access.hub_response_rdata_q\[12\]$_DFF_P_/D                 208.5    149.3   -59.2
      u_ctrl.u_core_access.hub_response_rdata_q\[13\]$_DFF_P_/D                 206.7    154.1   -52.6
      u_ctrl.u_core_access.hub_response_rdata_q\[11\]$_DFF_P_/D                 189.4    189.4    +0.0
      spare_g17_sdfh_1/D                                                          new    209.1        
      spare_g17_sdfh_2/D                                                          new    212.8        
      u_ctrl.hub_out_sat_q$_SDFF_PP0_/D                                         260.0    239.7   -20.3
      u_sf_xy/rst_n                                                             299.6    284.2   -15.4
    hold, FF, func: 47 endpoints; worst after 21.0 ps at spare_g17_sdfh_1/SI
      spare_g17_sdfh_1/SI                                                         new     21.0        
      u_ctrl.hub_block_step_q\[14\]$_DFFE_PP_/SI                                 21.9     27.8    +5.9
      spare_g17_sdfh_2/SI                                                         new     40.5        
      u_ctrl.hub_core_reset_q$_SDFF_PP1_/D                                       45.3     45.3    +0.0
      u_ctrl.hub_err_frame_q$_SDFF_PP0_/D                                        45.8     45.8    +0.0
      u_ctrl.hub_block_step_q\[15\]$_DFFE_PP_/D                                  52.3     52.3    +0.0
      u_ctrl.u_core_access.hub_response_rdata_q\[13\]$_DFF_P_/D                  56.6     53.2    -3.4
    hold, FF, shift: 47 endpoints; worst after 21.0 ps at spare_g17_sdfh_1/SI
      spare_g17_sdfh_1/SI                                                         new     21.0        
      u_ctrl.hub_block_step_q\[14\]$_DFFE_PP_/SI                                 21.9     27.8    +5.9
      spare_g17_sdfh_2/SI                                                         new     40.5        
      u_ctrl.hub_core_reset_q$_SDFF_PP1_/D                                       45.3     45.3    +0.0
      u_ctrl.hub_err_frame_q$_SDFF_PP0_/D                                        45.8     45.8    +0.0
      u_ctrl.hub_block_step_q\[15\]$_DFFE_PP_/D                                  52.3     52.3    +0.0
      u_ctrl.u_core_access.hub_response_rdata_q\[13\]$_DFF_P_/D                  56.6     53.2    -3.4

The read-data OR costs 59 ps at ``hub_response_rdata_q[12]`` against the 50 to 70 ps planned. The taps slow
``hub_out_sat_q`` by 20.3 ps and leave ``east_data_q`` as it was. No tap goes through an isolating buffer: the groups
beside the hub drivers hold one BUFx2 each, which the legs take.

Worst paths through the used spares on the routed and extracted ECO'd top at 888 ps (``make eco-paths-fdeq_slice``,
run with tree ``60d61de`` on the working build, whose ECO'd DEF
equals r21's)::

    setup, SS, func:  u_combiner.hub_sum_q[119] -> spare_g17_sdfh_2 (OUT_SAT_Y)    +121.2 ps
    hold, FF, func:   spare_g17_sdfh_2 -> u_ctrl.hub_block_step_q[14] (SI)          +30.4 ps
    hold, FF, shift:  spare_g17_sdfh_2 -> u_ctrl.hub_block_step_q[14] (SI)          +30.4 ps

Shift hold into the two new flops is +21.0 ps before routing and the worst routed hold through the spares +30.4 ps,
so no hold buffer was needed.

Masks. ``make check-masks`` compared the two tops' GDS layer by layer::

    CHANGED 20/0 M2 drawing: 793 polygons, 4.5536 um2, 0 labels, metal or via
    CHANGED 21/0 V1 drawing: 156 polygons, 0.0505 um2, 0 labels, metal or via
    CHANGED 25/0 V2 drawing: 439 polygons, 0.1422 um2, 0 labels, metal or via
    CHANGED 30/0 M3 drawing: 997 polygons, 3.7944 um2, 0 labels, metal or via
    CHANGED 35/0 V3 drawing: 208 polygons, 0.0899 um2, 0 labels, metal or via
    CHANGED 40/0 M4 drawing: 388 polygons, 7.9408 um2, 0 labels, metal or via
    CHANGED 45/0 V4 drawing: 55 polygons, 0.0317 um2, 0 labels, metal or via
    CHANGED 50/0 M5 drawing: 174 polygons, 4.6246 um2, 0 labels, metal or via
    CHANGED 55/0 V5 drawing: 38 polygons, 0.0292 um2, 0 labels, metal or via
    CHANGED 60/0 M6 drawing: 63 polygons, 2.4906 um2, 0 labels, metal or via
    CHANGED 65/0 V6 drawing: 4 polygons, 0.0041 um2, 0 labels, metal or via
    CHANGED 70/0 M7 drawing: 6 polygons, 0.2246 um2, 0 labels, metal or via
    MASK CHECK PASS: 12 layers changed, masks M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Scan and spares::

    base top:  896 flops, 896 of the logic and 0 used spares, 50 free spares left out; chain 8: 806 flops
    ECO'd top: 898 flops, 896 of the logic and 2 used spares (spare_g17_sdfh_1, spare_g17_sdfh_2); chain 8: 808 flops
               chain 8: 806 before the ECO, 808 after, 2 expected added; every other chain unchanged; SCAN PASS
    PASS used_spares: 33 used, each with its inputs on nets and its output loaded
    PASS pool: 292 free of 325 spares (sdfh 48, inv 43, nand2 43, nor2 40, aoi22 23, oai22 25, xor2 25, buf 20,
               tielo 25), 19 whole groups, 1842 logic cells beyond 25 um of a whole group
    PASS reach: hub 5 whole groups, 79 gates, 20 flops (18 on clk); east 2 whole groups, 20 gates, 4 flops (4 on clk)
    PASS dont_touch: 317 free spares and tie nets marked
    spare mark fault: FAIL dont_touch: 1 without the mark: spare_g01_nand2_1 (as it must)
    mask fault (one INVx1 moved by a site): MASK CHECK FAIL: 13 layers outside metal and via changed (as it must)

Figures against release 1.4
---------------------------

.. list-table:: Sign-off and own figures, ps, mW and cells
   :header-rows: 1

   * - Figure
     - r20 (release 1.4)
     - r21 (release 1.5)
   * - Partition setup at SS, 941 / 888 ps
     - +59.8 / +41.2
     - +59.8 / +41.2
   * - Partition hold at FF
     - +9.1
     - +9.1
   * - Top setup at SS, 941 / 888 ps (r21: the ECO'd top)
     - +72.0 / +19.0
     - +72.0 / +19.0
   * - Top hold at FF
     - +9.0
     - +8.9
   * - Flat setup, 941 / 888 ps
     - +76.6 / +36.6
     - +77.1 / +37.8
   * - Flat hold at FF, both grades
     - +2.1
     - +0.9
   * - Power SS / TT / FF, 941 ps (mW)
     - 91.31 / 95.94 / 104.92
     - 91.32 / 95.95 / 104.94
   * - Power SS / TT / FF, 888 ps (mW)
     - 94.87 / 99.82 / 109.35
     - 94.88 / 99.83 / 109.36
   * - Both levels' drop added, worst, 941 / 888 ps
     - 1.30% / 1.37%
     - 1.30% / 1.37%
   * - Top cells and standard-cell area
     - 7,401, 925.51 um2
     - 7,401, 925.51 um2
   * - Spares used at the top
     - 0
     - 33
   * - Chain 8
     - 806
     - 808
   * - Mutants, ECO'd top, all and control
     - 96.7% / 95.0% (top)
     - 96.7% / 95.0%
   * - Hand-off check
     - 110 items
     - 178 items, three levels

The partition and release 1.4's top were rebuilt to r20's DEFs and give r20's figures again. The ECO'd top's
setup and power move by at most 0.02 ps and 0.02 mW at sign-off. Flat hold at the error input register
``north_data_q[20]`` moved from +2.1 to +0.9 ps: clock and required times are equal, and the data from the pin
arrives 1.2 ps earlier. That path holds no net that the ECO connected; the detailed router also moves wires beside
the nets that it routes again, and the path's extracted load changed with them.

What was not run
----------------

- The bench's new run cannot stand as a thirteenth run, since the design check allows twelve; it runs chained
  after ``out_sat`` in one run (``+test=out_sat+pol_sat``).
- Review row M4's failing case as written, real crossed taps of 8192, does not clamp, because such a tap is a gain
  of exactly 1. The bench uses crossed taps of 8192 + 8192j and checks that real taps of 8192 with a full-scale Y
  input set nothing.
- No tap is isolated through a buffer (above), and the ECO inserts no shift hold buffer on its own: it reports the
  shift hold and would need a new run to add one.
- M7 was correlated on release 1.4's top alone (``check-rc-top``, +17.3%, missed as in r20), not on the ECO'd top.
- The stage margins (142 / 141 / 115 / 48 / 6 ps) belong to the partition, which the change leaves as it was.
- The taps were chosen and the new logic placed by the rules in the ECO's description; no other assignment was
  tried.

