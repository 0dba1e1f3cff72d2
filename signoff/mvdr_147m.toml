include = ["signoff/mvdr_147m.limits.toml", "signoff/mvdr_common.toml"]
design = "designs/mvdr_147m.json"

[vars]
core_period = "6.781"
