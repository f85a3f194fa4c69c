include = "signoff/fdeq_slice.limits.toml"
design = "designs/fdeq_slice.json"

[files]
synth = "build/fdeq_slice/synth/fdeq_slice.v"
def = "build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.def"
gds = "build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.gds"

# feed points under the bumps, copied from the power_sources.toml that flow/scripts/top_feed_points.tcl
# writes beside the floorplan database
[power]
sources.VDD = [["M9", 29.000, 10.410], ["M9", 29.000, 14.410], ["M9", 29.000, 18.410], ["M9", 29.000, 22.410], ["M9", 21.000, 10.410], ["M9", 21.000, 14.410], ["M9", 21.000, 18.410], ["M9", 21.000, 22.410], ["M9", 109.000, 10.410], ["M9", 109.000, 14.410], ["M9", 109.000, 18.410], ["M9", 109.000, 22.410], ["M9", 101.000, 10.410], ["M9", 101.000, 14.410], ["M9", 101.000, 18.410], ["M9", 101.000, 22.410], ["M9", 189.000, 10.410], ["M9", 189.000, 14.410], ["M9", 189.000, 18.410], ["M9", 189.000, 22.410], ["M9", 181.000, 10.410], ["M9", 181.000, 14.410], ["M9", 181.000, 18.410], ["M9", 181.000, 22.410], ["M9", 69.000, 50.410], ["M9", 69.000, 54.410], ["M9", 69.000, 58.410], ["M9", 69.000, 62.410], ["M9", 61.000, 50.410], ["M9", 61.000, 54.410], ["M9", 61.000, 58.410], ["M9", 61.000, 62.410], ["M9", 149.000, 50.410], ["M9", 149.000, 54.410], ["M9", 149.000, 58.410], ["M9", 149.000, 62.410], ["M9", 141.000, 50.410], ["M9", 141.000, 54.410], ["M9", 141.000, 58.410], ["M9", 141.000, 62.410], ["M9", 29.000, 90.410], ["M9", 29.000, 94.410], ["M9", 29.000, 98.410], ["M9", 29.000, 102.410], ["M9", 21.000, 90.410], ["M9", 21.000, 94.410], ["M9", 21.000, 98.410], ["M9", 21.000, 102.410], ["M9", 109.000, 90.410], ["M9", 109.000, 94.410], ["M9", 109.000, 98.410], ["M9", 109.000, 102.410], ["M9", 101.000, 90.410], ["M9", 101.000, 94.410], ["M9", 101.000, 98.410], ["M9", 101.000, 102.410], ["M9", 189.000, 90.410], ["M9", 189.000, 94.410], ["M9", 189.000, 98.410], ["M9", 189.000, 102.410], ["M9", 181.000, 90.410], ["M9", 181.000, 94.410], ["M9", 181.000, 98.410], ["M9", 181.000, 102.410], ["M9", 69.000, 130.410], ["M9", 69.000, 134.410], ["M9", 69.000, 138.410], ["M9", 69.000, 142.410], ["M9", 61.000, 130.410], ["M9", 61.000, 134.410], ["M9", 61.000, 138.410], ["M9", 61.000, 142.410], ["M9", 149.000, 130.410], ["M9", 149.000, 134.410], ["M9", 149.000, 138.410], ["M9", 149.000, 142.410], ["M9", 141.000, 130.410], ["M9", 141.000, 134.410], ["M9", 141.000, 138.410], ["M9", 141.000, 142.410]]
sources.VSS = [["M9", 73.000, 10.410], ["M9", 73.000, 14.410], ["M9", 73.000, 18.410], ["M9", 73.000, 22.410], ["M9", 65.000, 10.410], ["M9", 65.000, 14.410], ["M9", 65.000, 18.410], ["M9", 65.000, 22.410], ["M9", 153.000, 10.410], ["M9", 153.000, 14.410], ["M9", 153.000, 18.410], ["M9", 153.000, 22.410], ["M9", 145.000, 10.410], ["M9", 145.000, 14.410], ["M9", 145.000, 18.410], ["M9", 145.000, 22.410], ["M9", 33.000, 50.410], ["M9", 33.000, 54.410], ["M9", 33.000, 58.410], ["M9", 33.000, 62.410], ["M9", 25.000, 50.410], ["M9", 25.000, 54.410], ["M9", 25.000, 58.410], ["M9", 25.000, 62.410], ["M9", 113.000, 50.410], ["M9", 113.000, 54.410], ["M9", 113.000, 58.410], ["M9", 113.000, 62.410], ["M9", 105.000, 50.410], ["M9", 105.000, 54.410], ["M9", 105.000, 58.410], ["M9", 105.000, 62.410], ["M9", 193.000, 50.410], ["M9", 193.000, 54.410], ["M9", 193.000, 58.410], ["M9", 193.000, 62.410], ["M9", 185.000, 50.410], ["M9", 185.000, 54.410], ["M9", 185.000, 58.410], ["M9", 185.000, 62.410], ["M9", 73.000, 90.410], ["M9", 73.000, 94.410], ["M9", 73.000, 98.410], ["M9", 73.000, 102.410], ["M9", 65.000, 90.410], ["M9", 65.000, 94.410], ["M9", 65.000, 98.410], ["M9", 65.000, 102.410], ["M9", 153.000, 90.410], ["M9", 153.000, 94.410], ["M9", 153.000, 98.410], ["M9", 153.000, 102.410], ["M9", 145.000, 90.410], ["M9", 145.000, 94.410], ["M9", 145.000, 98.410], ["M9", 145.000, 102.410], ["M9", 33.000, 130.410], ["M9", 33.000, 134.410], ["M9", 33.000, 138.410], ["M9", 33.000, 142.410], ["M9", 25.000, 130.410], ["M9", 25.000, 134.410], ["M9", 25.000, 138.410], ["M9", 25.000, 142.410], ["M9", 113.000, 130.410], ["M9", 113.000, 134.410], ["M9", 113.000, 138.410], ["M9", 113.000, 142.410], ["M9", 105.000, 130.410], ["M9", 105.000, 134.410], ["M9", 105.000, 138.410], ["M9", 105.000, 142.410], ["M9", 193.000, 130.410], ["M9", 193.000, 134.410], ["M9", 193.000, 138.410], ["M9", 193.000, 142.410], ["M9", 185.000, 130.410], ["M9", 185.000, 134.410], ["M9", 185.000, 138.410], ["M9", 185.000, 142.410]]

[[mode]]
name = "func"
sdc = ["constraints/fdeq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fdeq_subfilter"
lef = "build/fdeq_subfilter/views/fdeq_subfilter.lef"
gds = "build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"
lib = { slow = "build/fdeq_subfilter/views/fdeq_subfilter_slow.lib", typical = "build/fdeq_subfilter/views/fdeq_subfilter_typical.lib", fast = "build/fdeq_subfilter/views/fdeq_subfilter_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own clock"

# register handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.south_freeze_q", "u_apb_regs.south_request_q", "u_ctrl.u_core_access.hub_ack_q", "u_core_reset_sync.sync_stage2_q"]
reason = "FREEZE, the request and acknowledge levels of the four-phase handshake, and the core's reset state, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.south_write_q", "u_apb_regs.south_target_q", "u_apb_regs.south_subfilter_q", "u_apb_regs.south_bin_q", "u_apb_regs.south_wdata_q"]
reason = "request operands, held stable while the request level is high and captured in the core after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_core_access.hub_response_rdata_q", "u_ctrl.u_core_access.hub_response_error_q"]
reason = "response data and error, held stable while the acknowledge level is high and read in the APB clock after its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the interface ignores the two low address bits"

# the outline at RTL freeze: 212.76 x 152.82 um, four partitions, the 50.22 um spine and 11.88 um channels
[[goal]]
figure = "die_area_um2"
max = 32515
