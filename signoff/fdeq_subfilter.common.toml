# sign-off gives power at TT; make power-corners runs the power check again at SS and FF
[vars]
power_corner = "TT"
# the build folder, for a trial layout in another folder
build = "build"

# activity of the stream alone: 12 UPDATE blocks back to back with qualified errors, from the first
# idle-bank write of block 3, the first block whose update changes a tap
# Power takes the first mode unless told, so the mode is named.
[power]
mode = "func"
corner = "$power_corner"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[files]
synth = "$build/fdeq_subfilter/synth/fdeq_subfilter.v"
def = "$build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.def"
gds = "$build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"

# the partition's own budgets: the hub register and the channel outside take 65% of the period
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# interface view of release 1.3
[[rebuilt]]
committed = "views/fdeq_subfilter.lef"
built = "$build/interface/fdeq_subfilter.lef"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

