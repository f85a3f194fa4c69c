include = ["signoff/fdeq_slice_1200.limits.toml", "signoff/fdeq_slice.common.toml"]
design = "designs/fdeq_slice_1200.json"

[vars]
partition_run = "build/signoff/fdeq_subfilter_1200"

[files]
synth = "$build/fdeq_slice/synth/fdeq_slice.v"
def = "$build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.def"
gds = "$build/fdeq_slice/results/asap7/fdeq_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_slice_1200.shift.sdc"]

# The partition's power comes from its sign-off run at this grade. make power-corners points
# partition_run at the partition's run of the same corner.
[[macro]]
name = "fdeq_subfilter"
lef = "$build/fdeq_subfilter/views/fdeq_subfilter.lef"
gds = "$build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"
report = "$partition_run/report.json"
lib = { slow = "$build/fdeq_subfilter/views/fdeq_subfilter_slow.lib", typical = "$build/fdeq_subfilter/views/fdeq_subfilter_typical.lib", fast = "$build/fdeq_subfilter/views/fdeq_subfilter_fast.lib" }

# the 1.2 GHz grade's stream power is reported with no goal
