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

# register handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request"]
to = ["u_reg_cdc.u_request_sync.stage1"]
stages = 2
reason = "request of the register handshake into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.acknowledge"]
to = ["u_reg_cdc.u_acknowledge_sync.stage1"]
stages = 2
reason = "acknowledge of the register handshake back into clk_reg"

# Core ready is the AND of the ready flop and the core reset, both in clk_core. Ready is
# low through the whole reset, so the two never change in opposite directions in one cycle.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ready", "core_rst_n"]
to = ["u_reg_cdc.u_ready_sync.stage1"]
stages = 2
reason = "core ready into clk_reg, where core-side accesses wait for it"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_reg_port.u_lock_sync.stage1"]
stages = 2
reason = "PLL lock, an asynchronous macro output, read in clk_reg through PLL_STATUS"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "pll_enable", "u_pll.lock"]
stages = 2
reason = "either reset port, and outside test mode a disabled PLL or one without lock, clears the reset synchronizers at once and is released through them"

# held address, data and response
[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_wdata", "u_core_regs.head_space"]
gated_by = ["u_reg_cdc.request_sync"]
reason = "held in clk_reg flops from the request until the acknowledge has returned, and read in clk_core only in the access state, which the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata", "u_reg_cdc.core_error"]
gated_by = ["u_reg_cdc.acknowledge_sync"]
reason = "held in clk_core flops while the acknowledge is high, and selected in clk_reg by the synchronized acknowledge"

# The head ties these outputs low (32-byte beats, at most 4 beats a burst), and its
# timing model gives a tied output no arc, so sign-off takes them as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_head*.read_araddr[0]", "u_head*.read_araddr[1]", "u_head*.read_araddr[2]", "u_head*.read_araddr[3]",
  "u_head*.read_araddr[4]", "u_head*.read_arlen[2]", "u_head*.read_arlen[3]", "u_head*.read_arlen[4]",
  "u_head*.read_arlen[5]", "u_head*.read_arlen[6]", "u_head*.read_arlen[7]"]
reason = "constant bits of the heads' read address and length, tied low inside each head"
