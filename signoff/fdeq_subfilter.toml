include = ["signoff/fdeq_subfilter.limits.toml", "signoff/fdeq_subfilter.common.toml"]
design = "designs/fdeq_subfilter.json"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_subfilter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_subfilter.shift.sdc"]
