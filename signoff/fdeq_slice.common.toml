# sign-off gives power at TT; make power-corners runs the power check again at SS and FF
[vars]
power_corner = "TT"
# the build folder, for a trial layout in another folder
build = "build"

# feed points under the bumps, copied from the power_sources.toml that flow/scripts/top_feed_points.tcl
# writes beside the floorplan database
# activity of the stream alone: 12 UPDATE blocks back to back with qualified errors, from the first
# idle-bank write of block 3, the first block whose update changes a tap
[power]
corner = "$power_corner"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 34.000, 10.410], ["M9", 34.000, 14.410], ["M9", 34.000, 18.410], ["M9", 34.000, 22.410], ["M9", 28.000, 10.410], ["M9", 28.000, 14.410], ["M9", 28.000, 18.410], ["M9", 28.000, 22.410], ["M9", 22.000, 10.410], ["M9", 22.000, 14.410], ["M9", 22.000, 18.410], ["M9", 22.000, 22.410], ["M9", 112.000, 10.410], ["M9", 112.000, 14.410], ["M9", 112.000, 18.410], ["M9", 112.000, 22.410], ["M9", 106.000, 10.410], ["M9", 106.000, 14.410], ["M9", 106.000, 18.410], ["M9", 106.000, 22.410], ["M9", 100.000, 10.410], ["M9", 100.000, 14.410], ["M9", 100.000, 18.410], ["M9", 100.000, 22.410], ["M9", 190.000, 10.410], ["M9", 190.000, 14.410], ["M9", 190.000, 18.410], ["M9", 190.000, 22.410], ["M9", 184.000, 10.410], ["M9", 184.000, 14.410], ["M9", 184.000, 18.410], ["M9", 184.000, 22.410], ["M9", 70.000, 50.410], ["M9", 70.000, 54.410], ["M9", 70.000, 58.410], ["M9", 70.000, 62.410], ["M9", 64.000, 50.410], ["M9", 64.000, 54.410], ["M9", 64.000, 58.410], ["M9", 64.000, 62.410], ["M9", 154.000, 50.410], ["M9", 154.000, 54.410], ["M9", 154.000, 58.410], ["M9", 154.000, 62.410], ["M9", 148.000, 50.410], ["M9", 148.000, 54.410], ["M9", 148.000, 58.410], ["M9", 148.000, 62.410], ["M9", 142.000, 50.410], ["M9", 142.000, 54.410], ["M9", 142.000, 58.410], ["M9", 142.000, 62.410], ["M9", 34.000, 90.410], ["M9", 34.000, 94.410], ["M9", 34.000, 98.410], ["M9", 34.000, 102.410], ["M9", 28.000, 90.410], ["M9", 28.000, 94.410], ["M9", 28.000, 98.410], ["M9", 28.000, 102.410], ["M9", 22.000, 90.410], ["M9", 22.000, 94.410], ["M9", 22.000, 98.410], ["M9", 22.000, 102.410], ["M9", 112.000, 90.410], ["M9", 112.000, 94.410], ["M9", 112.000, 98.410], ["M9", 112.000, 102.410], ["M9", 106.000, 90.410], ["M9", 106.000, 94.410], ["M9", 106.000, 98.410], ["M9", 106.000, 102.410], ["M9", 100.000, 90.410], ["M9", 100.000, 94.410], ["M9", 100.000, 98.410], ["M9", 100.000, 102.410], ["M9", 190.000, 90.410], ["M9", 190.000, 94.410], ["M9", 190.000, 98.410], ["M9", 190.000, 102.410], ["M9", 184.000, 90.410], ["M9", 184.000, 94.410], ["M9", 184.000, 98.410], ["M9", 184.000, 102.410], ["M9", 70.000, 130.410], ["M9", 70.000, 134.410], ["M9", 70.000, 138.410], ["M9", 70.000, 142.410], ["M9", 64.000, 130.410], ["M9", 64.000, 134.410], ["M9", 64.000, 138.410], ["M9", 64.000, 142.410], ["M9", 154.000, 130.410], ["M9", 154.000, 134.410], ["M9", 154.000, 138.410], ["M9", 154.000, 142.410], ["M9", 148.000, 130.410], ["M9", 148.000, 134.410], ["M9", 148.000, 138.410], ["M9", 148.000, 142.410], ["M9", 142.000, 130.410], ["M9", 142.000, 134.410], ["M9", 142.000, 138.410], ["M9", 142.000, 142.410]]
sources.VSS = [["M9", 73.000, 10.410], ["M9", 73.000, 14.410], ["M9", 73.000, 18.410], ["M9", 73.000, 22.410], ["M9", 67.000, 10.410], ["M9", 67.000, 14.410], ["M9", 67.000, 18.410], ["M9", 67.000, 22.410], ["M9", 61.000, 10.410], ["M9", 61.000, 14.410], ["M9", 61.000, 18.410], ["M9", 61.000, 22.410], ["M9", 151.000, 10.410], ["M9", 151.000, 14.410], ["M9", 151.000, 18.410], ["M9", 151.000, 22.410], ["M9", 145.000, 10.410], ["M9", 145.000, 14.410], ["M9", 145.000, 18.410], ["M9", 145.000, 22.410], ["M9", 139.000, 10.410], ["M9", 139.000, 14.410], ["M9", 139.000, 18.410], ["M9", 139.000, 22.410], ["M9", 31.000, 50.410], ["M9", 31.000, 54.410], ["M9", 31.000, 58.410], ["M9", 31.000, 62.410], ["M9", 25.000, 50.410], ["M9", 25.000, 54.410], ["M9", 25.000, 58.410], ["M9", 25.000, 62.410], ["M9", 19.000, 50.410], ["M9", 19.000, 54.410], ["M9", 19.000, 58.410], ["M9", 19.000, 62.410], ["M9", 109.000, 50.410], ["M9", 109.000, 54.410], ["M9", 109.000, 58.410], ["M9", 109.000, 62.410], ["M9", 103.000, 50.410], ["M9", 103.000, 54.410], ["M9", 103.000, 58.410], ["M9", 103.000, 62.410], ["M9", 193.000, 50.410], ["M9", 193.000, 54.410], ["M9", 193.000, 58.410], ["M9", 193.000, 62.410], ["M9", 187.000, 50.410], ["M9", 187.000, 54.410], ["M9", 187.000, 58.410], ["M9", 187.000, 62.410], ["M9", 181.000, 50.410], ["M9", 181.000, 54.410], ["M9", 181.000, 58.410], ["M9", 181.000, 62.410], ["M9", 73.000, 90.410], ["M9", 73.000, 94.410], ["M9", 73.000, 98.410], ["M9", 73.000, 102.410], ["M9", 67.000, 90.410], ["M9", 67.000, 94.410], ["M9", 67.000, 98.410], ["M9", 67.000, 102.410], ["M9", 61.000, 90.410], ["M9", 61.000, 94.410], ["M9", 61.000, 98.410], ["M9", 61.000, 102.410], ["M9", 151.000, 90.410], ["M9", 151.000, 94.410], ["M9", 151.000, 98.410], ["M9", 151.000, 102.410], ["M9", 145.000, 90.410], ["M9", 145.000, 94.410], ["M9", 145.000, 98.410], ["M9", 145.000, 102.410], ["M9", 139.000, 90.410], ["M9", 139.000, 94.410], ["M9", 139.000, 98.410], ["M9", 139.000, 102.410], ["M9", 31.000, 130.410], ["M9", 31.000, 134.410], ["M9", 31.000, 138.410], ["M9", 31.000, 142.410], ["M9", 25.000, 130.410], ["M9", 25.000, 134.410], ["M9", 25.000, 138.410], ["M9", 25.000, 142.410], ["M9", 19.000, 130.410], ["M9", 19.000, 134.410], ["M9", 19.000, 138.410], ["M9", 19.000, 142.410], ["M9", 109.000, 130.410], ["M9", 109.000, 134.410], ["M9", 109.000, 138.410], ["M9", 109.000, 142.410], ["M9", 103.000, 130.410], ["M9", 103.000, 134.410], ["M9", 103.000, 138.410], ["M9", 103.000, 142.410], ["M9", 193.000, 130.410], ["M9", 193.000, 134.410], ["M9", 193.000, 138.410], ["M9", 193.000, 142.410], ["M9", 187.000, 130.410], ["M9", 187.000, 134.410], ["M9", 187.000, 138.410], ["M9", 187.000, 142.410], ["M9", 181.000, 130.410], ["M9", 181.000, 134.410], ["M9", 181.000, 138.410], ["M9", 181.000, 142.410]]

# interface view of release 1.3
[[rebuilt]]
committed = "views/fdeq_slice.lef"
built = "$build/interface/fdeq_slice.lef"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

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


# every memory clock gate held open, which the bench sees only through the wrapper's assertion
[[fault]]
name = "memory_gate_open"
patch = "tests/faults/memory_gate_open.patch"
fails = "bench"

# one history bank's test enable tied high, which disables the wrapper's assertion and leaves only the top's
[[fault]]
name = "memory_test_enable_high"
patch = "tests/faults/memory_test_enable_high.patch"
fails = "bench"

# the drain trials: tap accesses and a STATUS read on the one edge that serves them after a COPY block ends
[[extra_bench]]
top = "fdeq_drain_tb"
files = ["tests/fdeq_drain_tb.sv"]
plusargs = ["+block=complete", "+block=interrupted"]

# an interrupted block in progress for 4 edges after its last word instead of 8, which the drain trials see in
# FROZEN and in tap accesses after an interrupted COPY block
[[fault]]
name = "drain_interrupt_narrow"
patch = "tests/faults/drain_interrupt_narrow.patch"
command = "make check-drain"
says = "tap read served 6 edges after the last word of the interrupted COPY block: pslverr 0, expected 1"

# tap accesses not refused while a COPY block that has set FROZEN is still in progress
[[fault]]
name = "write_busy_and"
patch = "tests/faults/write_busy_and.patch"
command = "make check-drain"
says = "tap write served 2 edges after the last word of the complete COPY block: pslverr 0, expected 1"
