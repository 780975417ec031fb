include = ["signoff/cde_top.limits.toml", "flow/cde_top/bumps.toml"]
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

[files]
synth = "build/cde_top/synth.v"
odb = "build/cde_top/6_final.odb"
gds = "build/cde_top/6_final.gds"

# The head is a hardened block: its views come from the routed head.
[[macro]]
name = "cde_head"
lef = "build/cde_head/cde_head.lef"
gds = "build/cde_head/6_final.gds"
lib = { slow = "build/cde_head/cde_head_ss.lib", typical = "build/cde_head/cde_head_tt.lib", fast = "build/cde_head/cde_head_ff.lib" }

# modes
[[mode]]
name = "func"
sdc = ["flow/cde_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cde_top/shift.sdc"]

# The scan input of an ASAP7 scan flop is timed whatever SE holds, so the scan
# ports keep a budget in func mode too: 10% of the core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and clock-gate test enables are in the synthesized netlist, but the chains are stitched after placement"
