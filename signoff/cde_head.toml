include = "signoff/cde_head.limits.toml"
design = "designs/cde_head.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The head is tested inside the top bench, which needs the top's macros too.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "cde_pll"
model = ["tb/models/cde_pll_model.sv"]
