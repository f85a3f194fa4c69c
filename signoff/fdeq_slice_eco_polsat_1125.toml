include = ["signoff/fdeq_slice_eco_polsat_1125.limits.toml", "signoff/fdeq_slice.common.toml"]
design = "designs/fdeq_slice_eco_polsat_1125.json"

[vars]
partition_run = "build/signoff/fdeq_subfilter_1125"

# the patched RTL, synthesized as the release's top is, and the layout after the metal-only change
[files]
synth = "$build/fdeq_slice_eco_polsat/synth/fdeq_slice.v"
def = "$build/fdeq_slice/results/asap7/fdeq_slice/eco_polsat/6_final.def"
gds = "$build/fdeq_slice/results/asap7/fdeq_slice/eco_polsat/6_final.gds"

# The start is release 1.4's top, rebuilt by the same run. The change is made in metal and vias on spare cells
# that 1.4 placed, so every cell keeps its master and place, and the clock tree, the pins and the outline stay.
[frozen]
start = "$build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the spare cells of release 1.4's top"

# no cell added, removed, resized or moved; the nets routed again are reported
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_changed"
value = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_slice_1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_slice_1125.shift.sdc"]

# The partition's power comes from its sign-off run at this grade. make power-corners points
# partition_run at the partition's run of the same corner.
[[macro]]
name = "fdeq_subfilter"
lef = "$build/fdeq_subfilter/views/fdeq_subfilter.lef"
gds = "$build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"
report = "$partition_run/report.json"
lib = { slow = "$build/fdeq_subfilter/views/fdeq_subfilter_slow.lib", typical = "$build/fdeq_subfilter/views/fdeq_subfilter_typical.lib", fast = "$build/fdeq_subfilter/views/fdeq_subfilter_fast.lib" }
