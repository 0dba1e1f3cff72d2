include = ["signoff/mvdr.limits.toml", "signoff/mvdr_common.toml"]
design = "design.json"

[vars]
core_period = "7.398"
