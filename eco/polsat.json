{
 "signals": {
  "in_range_x": "AND(AND(NOT(XOR(q('u_combiner.hub_sum_q[9]'), q('u_combiner.hub_sum_q[14]'))), NOT(XOR(q('u_combiner.hub_sum_q[10]'), q('u_combiner.hub_sum_q[14]'))), NOT(XOR(q('u_combiner.hub_sum_q[11]'), q('u_combiner.hub_sum_q[14]'))), NOT(XOR(q('u_combiner.hub_sum_q[12]'), q('u_combiner.hub_sum_q[14]'))), NOT(XOR(q('u_combiner.hub_sum_q[13]'), q('u_combiner.hub_sum_q[14]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[24]'), q('u_combiner.hub_sum_q[29]'))), NOT(XOR(q('u_combiner.hub_sum_q[25]'), q('u_combiner.hub_sum_q[29]'))), NOT(XOR(q('u_combiner.hub_sum_q[26]'), q('u_combiner.hub_sum_q[29]'))), NOT(XOR(q('u_combiner.hub_sum_q[27]'), q('u_combiner.hub_sum_q[29]'))), NOT(XOR(q('u_combiner.hub_sum_q[28]'), q('u_combiner.hub_sum_q[29]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[39]'), q('u_combiner.hub_sum_q[44]'))), NOT(XOR(q('u_combiner.hub_sum_q[40]'), q('u_combiner.hub_sum_q[44]'))), NOT(XOR(q('u_combiner.hub_sum_q[41]'), q('u_combiner.hub_sum_q[44]'))), NOT(XOR(q('u_combiner.hub_sum_q[42]'), q('u_combiner.hub_sum_q[44]'))), NOT(XOR(q('u_combiner.hub_sum_q[43]'), q('u_combiner.hub_sum_q[44]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[54]'), q('u_combiner.hub_sum_q[59]'))), NOT(XOR(q('u_combiner.hub_sum_q[55]'), q('u_combiner.hub_sum_q[59]'))), NOT(XOR(q('u_combiner.hub_sum_q[56]'), q('u_combiner.hub_sum_q[59]'))), NOT(XOR(q('u_combiner.hub_sum_q[57]'), q('u_combiner.hub_sum_q[59]'))), NOT(XOR(q('u_combiner.hub_sum_q[58]'), q('u_combiner.hub_sum_q[59]')))))",
  "in_range_y": "AND(AND(NOT(XOR(q('u_combiner.hub_sum_q[69]'), q('u_combiner.hub_sum_q[74]'))), NOT(XOR(q('u_combiner.hub_sum_q[70]'), q('u_combiner.hub_sum_q[74]'))), NOT(XOR(q('u_combiner.hub_sum_q[71]'), q('u_combiner.hub_sum_q[74]'))), NOT(XOR(q('u_combiner.hub_sum_q[72]'), q('u_combiner.hub_sum_q[74]'))), NOT(XOR(q('u_combiner.hub_sum_q[73]'), q('u_combiner.hub_sum_q[74]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[84]'), q('u_combiner.hub_sum_q[89]'))), NOT(XOR(q('u_combiner.hub_sum_q[85]'), q('u_combiner.hub_sum_q[89]'))), NOT(XOR(q('u_combiner.hub_sum_q[86]'), q('u_combiner.hub_sum_q[89]'))), NOT(XOR(q('u_combiner.hub_sum_q[87]'), q('u_combiner.hub_sum_q[89]'))), NOT(XOR(q('u_combiner.hub_sum_q[88]'), q('u_combiner.hub_sum_q[89]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[99]'), q('u_combiner.hub_sum_q[104]'))), NOT(XOR(q('u_combiner.hub_sum_q[100]'), q('u_combiner.hub_sum_q[104]'))), NOT(XOR(q('u_combiner.hub_sum_q[101]'), q('u_combiner.hub_sum_q[104]'))), NOT(XOR(q('u_combiner.hub_sum_q[102]'), q('u_combiner.hub_sum_q[104]'))), NOT(XOR(q('u_combiner.hub_sum_q[103]'), q('u_combiner.hub_sum_q[104]')))), AND(NOT(XOR(q('u_combiner.hub_sum_q[114]'), q('u_combiner.hub_sum_q[119]'))), NOT(XOR(q('u_combiner.hub_sum_q[115]'), q('u_combiner.hub_sum_q[119]'))), NOT(XOR(q('u_combiner.hub_sum_q[116]'), q('u_combiner.hub_sum_q[119]'))), NOT(XOR(q('u_combiner.hub_sum_q[117]'), q('u_combiner.hub_sum_q[119]'))), NOT(XOR(q('u_combiner.hub_sum_q[118]'), q('u_combiner.hub_sum_q[119]')))))",
  "east_valid": "AND(q('u_core_reset_sync.sync_stage2_q'), q('u_combiner.hub_frame_valid_q[8]'))",
  "core_reset_n": "q('u_core_reset_sync.sync_stage2_q')",
  "status_write": "AND(AND(NOT(q('u_ctrl.u_core_access.hub_state_q[2]')), NOT(q('u_ctrl.u_core_access.hub_state_q[1]')), q('u_ctrl.u_core_access.hub_state_q[0]')), q('u_ctrl.u_core_access.hub_seen_low_q'), AND(NOT(q('u_ctrl.u_core_access.hub_target_q[1]')), NOT(q('u_ctrl.u_core_access.hub_target_q[0]'))), q('u_ctrl.u_core_access.hub_write_q'))",
  "status_read": "AND(q('u_core_reset_sync.sync_stage2_q'), AND(NOT(q('u_ctrl.u_core_access.hub_state_q[2]')), NOT(q('u_ctrl.u_core_access.hub_state_q[1]')), q('u_ctrl.u_core_access.hub_state_q[0]')), q('u_ctrl.u_core_access.hub_seen_low_q'), AND(NOT(q('u_ctrl.u_core_access.hub_target_q[1]')), NOT(q('u_ctrl.u_core_access.hub_target_q[0]'))), NOT(q('u_ctrl.u_core_access.hub_write_q')))",
  "wdata_x": "q('u_ctrl.u_core_access.hub_wdata_q[12]')",
  "wdata_y": "q('u_ctrl.u_core_access.hub_wdata_q[13]')"
 },
 "logic": {
  "hub_x": {
   "clamp_any_x": "NOT(in_range_x)"
  },
  "hub_y": {
   "clamp_any_y": "NOT(in_range_y)"
  },
  "ctrl": {
   "d_x": "AND(core_reset_n, OR(AND(east_valid, clamp_any_x), AND(q_x, NOT(AND(status_write, wdata_x)))))",
   "d_y": "AND(core_reset_n, OR(AND(east_valid, clamp_any_y), AND(q_y, NOT(AND(status_write, wdata_y)))))",
   "rdata_12": "OR(rdata_12_old, AND(status_read, q_x))",
   "rdata_13": "OR(rdata_13_old, AND(status_read, q_y))"
  }
 },
 "registers": {
  "q_x": {
   "d": "d_x",
   "rtl": "u_ctrl.hub_out_sat_x_q",
   "clock": "clk"
  },
  "q_y": {
   "d": "d_y",
   "rtl": "u_ctrl.hub_out_sat_y_q",
   "clock": "clk"
  }
 },
 "rewired": {
  "rdata_12_old": {
   "register": "u_ctrl.u_core_access.hub_response_rdata_q[12]",
   "pin": "D",
   "to": "rdata_12"
  },
  "rdata_13_old": {
   "register": "u_ctrl.u_core_access.hub_response_rdata_q[13]",
   "pin": "D",
   "to": "rdata_13"
  }
 },
 "scan": {
  "chain_port": "scan_in[8]",
  "enable": "scan_en"
 },
 "spares": {
  "kinds": {
   "nand2": "NAND2x1_ASAP7_75t_R",
   "nor2": "NOR2x1_ASAP7_75t_R",
   "inv": "INVx2_ASAP7_75t_R",
   "aoi22": "AOI22x1_ASAP7_75t_R",
   "oai22": "OAI22x1_ASAP7_75t_R",
   "xor2": "XOR2x1_ASAP7_75t_R",
   "buf": "BUFx2_ASAP7_75t_R",
   "sdfh": "SDFHx1_ASAP7_75t_R",
   "tielo": "TIELOx1_ASAP7_75t_R"
  },
  "leg_um": 30,
  "net_prefix": "polsat"
 },
 "placed_by_inputs": [
  "hub_x",
  "hub_y",
  "ctrl"
 ],
 "near": {
  "east_valid": "u_ctrl.hub_out_sat_q",
  "core_reset_n": "u_ctrl.hub_out_sat_q",
  "status_write": "u_ctrl.hub_out_sat_q",
  "status_read": "u_ctrl.hub_out_sat_q",
  "wdata_x": "u_ctrl.hub_out_sat_q",
  "wdata_y": "u_ctrl.hub_out_sat_q"
 },
 "placement_order": [
  "hub_x",
  "hub_y",
  "reg",
  "ctrl"
 ]
}