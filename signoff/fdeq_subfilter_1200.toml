include = ["signoff/fdeq_subfilter_1200.limits.toml", "signoff/fdeq_subfilter.common.toml"]
design = "designs/fdeq_subfilter_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_subfilter_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_subfilter.shift.sdc"]
