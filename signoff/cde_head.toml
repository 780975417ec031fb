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

[files]
synth = "build/cde_head/synth.v"
odb = "build/cde_head/6_final.odb"
gds = "build/cde_head/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/cde_head/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cde_head/shift.sdc"]

# One set of head port budgets holds in all four placements. rst_n is the
# synchronous reset of every flop, so it gets most of the period inside.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is stitched after placement; the RTL has the ports with outputs tied low.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and clock-gate test enables are in the synthesized netlist, but the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["read_rlast"]
reason = "the head knows the length of every burst it issued and counts its beats"

# Reads are 32-byte aligned and a burst is at most four beats, so these
# address and length bits are tied.
[[allow]]
what = "constant_output"
names = ["read_araddr[0]", "read_araddr[1]", "read_araddr[2]", "read_araddr[3]", "read_araddr[4]",
         "read_arlen[2]", "read_arlen[3]", "read_arlen[4]", "read_arlen[5]", "read_arlen[6]", "read_arlen[7]"]
reason = "reads are 32-byte aligned (ARSIZE is 32 bytes) and a burst is at most four beats, the depth of a head's read FIFO"
