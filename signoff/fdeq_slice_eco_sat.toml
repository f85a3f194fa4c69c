include = ["signoff/fdeq_slice_eco_sat.limits.toml", "signoff/fdeq_slice.common.toml"]
design = "designs/fdeq_slice_eco_sat.json"

[vars]
partition_run = "build/signoff/fdeq_subfilter"

# the release's synthesized netlist with the ECO's patch, and the layout of the ECO
[files]
synth = "$build/fdeq_slice_eco_sat/synth/fdeq_slice.v"
def = "$build/fdeq_slice/results/asap7/fdeq_slice/eco_sat/6_final.def"
gds = "$build/fdeq_slice/results/asap7/fdeq_slice/eco_sat/6_final.gds"

# The start is the release's top, rebuilt by the same run. Ports, pin shapes, pin order and outline are
# kept, and so is the clock tree but for the added flop, which is a new sink on a leaf net of the tree.
[frozen]
start = "$build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ctrl.hub_out_sat_q"]
reason = "OUT_SAT is a new register, so logic and netlist change. placement is not kept, because the patch removes the gates of the read-data cone that it replaces and the fill cells are placed again around the new cells; that no start cell moves is the goal cells_moved. base_layers is not kept, because the new cells sit on the base layers and their nets are routed again."

# the ECO's own targets: no start cell moved, and cells added and removed at most 2% of the top's 6,837
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added_removed"
value = "cells_added + cells_removed"
max = 136

[[goal]]
figure = "nets_changed"
value = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_slice.shift.sdc"]

# The partition's power comes from its sign-off run at this grade. make power-corners points
# partition_run at the partition's run of the same corner.
[[macro]]
name = "fdeq_subfilter"
lef = "$build/fdeq_subfilter/views/fdeq_subfilter.lef"
gds = "$build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"
report = "$partition_run/report.json"
lib = { slow = "$build/fdeq_subfilter/views/fdeq_subfilter_slow.lib", typical = "$build/fdeq_subfilter/views/fdeq_subfilter_typical.lib", fast = "$build/fdeq_subfilter/views/fdeq_subfilter_fast.lib" }
