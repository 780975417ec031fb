include = "signoff/cde_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "cde_pll"
lef = "views/cde_pll.lef"
lib = { slow = "views/cde_pll_ss.lib", typical = "views/cde_pll_tt.lib", fast = "views/cde_pll_ff.lib" }
model = ["tb/models/cde_pll_model.sv"]
