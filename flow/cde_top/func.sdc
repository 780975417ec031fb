# cde_top functional mode (ps, fF)

# core clock
# The PLL output pin is the source of the core tree, so the clock is created on the macro pin.
set core_period 888.9
create_clock -name clk_core -period $core_period [get_pins u_pll/clk_out]

# forwarded clocks
# The interconnect and the encoder are clocked from these ports, and their budgets count from them.
# With several corners loaded in one session, OpenSTA gives a generated clock the latency of the
# fastest corner at setup and of the slowest at hold, about 120 ps of false loss on every port path
# at the top. The flow's repair sessions load SS and FF together and set forwarded_port_reference,
# so there the budgets count from the core clock as it arrives at the port. OpenSTA takes the late
# arrival of a reference pin at setup and the early one at hold, so those sessions see the port
# paths about 30 ps (SS) and 10 ps (FF) better than a session of one corner does.
set forwarded_port_reference [expr {[info exists ::forwarded_port_reference] && $::forwarded_port_reference}]
if {!$forwarded_port_reference} {
  create_generated_clock -name m_axi_aclk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports m_axi_aclk]
  create_generated_clock -name m_axis_aclk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports m_axis_aclk]
}

# register and reference clocks
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# uncertainty and tree
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock slew
# The tree is built to 80 ps at the slow corner, which leaves the typical corner under 60 ps.
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM models come at one typical corner only, so they get 10% instead of 5%. The head SRAMs are
# present only in a flat netlist.
foreach macro {fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# test controls
# In operation the PLL bypass is off, the register tree runs on clk_reg, and the scan chains and the
# clock-gate test enables are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
# The test clock is held low in operation. Without this it would reach the core tree through the
# bypass arc of the PLL view.
set_case_analysis 0 [get_ports clk_test]

# register and core crossings
# The register handshake crosses through two-flop synchronizers with its address and data held.
# The receiving side reads the held bits two edges after the first stage has taken the request,
# so one core period bounds their skew with a cycle to spare. Hold does not apply across the crossing.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge, read data and status back to clk_reg, under the same handshake and bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# rst_core_n and rst_reg_n are asynchronous and reach only reset synchronizers. One core period keeps
# every synchronizer of a source within one cycle of the others.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# PLL lock
set lock_first_stage [get_pins {u_reg_port.u_lock_sync.stage1*/D}]
# The PLL view gives the asynchronous lock no arc. OpenSTA warns that its pin is no valid start point,
# but it still starts this bound there as an internal pin. lock reaches the first stage of the lock
# synchronizer and, through the core reset source, the clear pins of the core reset synchronizers
# (make check-lock-fanout), and one core period keeps them within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_pins u_pll/lock] $core_period
# Hold does not apply to lock at the synchronizer's first stage. No early path starts at the lock pin,
# so the cut is made at that D pin, which nothing but lock drives (make check-lock-fanout).
set_false_path -hold -to $lock_first_stage

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# read port, north edge
source /opt/signoff/sdc.tcl
if {$forwarded_port_reference} {
  set outside [list -clock clk_core -reference_pin [get_ports m_axi_aclk]]
} else {
  set outside [at_mean_arrival m_axi_aclk]
}
set read_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set read_outputs [get_ports {m_axi_aresetn m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arid[*] m_axi_rready}]
set_input_delay {*}$outside -max 400 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 400 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# stream port, east edge
if {$forwarded_port_reference} {
  set outside [list -clock clk_core -reference_pin [get_ports m_axis_aclk]]
} else {
  set outside [at_mean_arrival m_axis_aclk]
}
set stream_outputs [get_ports {m_axis_aresetn m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay {*}$outside -max 310 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 310 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# register port, south edge
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$outside -max 2500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan ports
# No tester drives them at the core rate. The SI pins are timed whatever SE holds, so the ports get
# a nominal 10% of the core period to keep those paths constrained.
# Chain 19 holds the register-clock flops, so its two ports count from clk_reg.
set core_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[19]}]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 89 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 89 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 89 [get_ports {scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside -max 89 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]
