include = ["signoff/fdeq_subfilter_1125.limits.toml", "signoff/fdeq_subfilter.common.toml"]
design = "designs/fdeq_subfilter_1125.json"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_subfilter_1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_subfilter.shift.sdc"]
