# cde_top scan shift and capture mode (ps, fF)

# test clock
# It reaches the core tree through the PLL bypass arc and the register tree through the test-mode
# clock mux, so every register runs on it.
create_clock -name clk_test -period 10000 [get_ports clk_test]

# forwarded clocks
# The core tree forwards the test clock to the interconnect and the encoder. Their ports are timed
# against clk_test below, so these clocks only mark the two clock outputs.
create_generated_clock -name m_axi_aclk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports m_axi_aclk]
create_generated_clock -name m_axis_aclk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports m_axis_aclk]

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
# test_mode forces the PLL bypass and turns the register tree onto the core root. scan_enable stays
# free, so shift paths and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# asynchronous resets
# rst_core_n and rst_reg_n are asynchronous and reach only reset synchronizers. We keep the functional
# bound of one core period.
set core_period 888.9
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# PLL lock
set lock_first_stage [get_pins {u_reg_port.u_lock_sync.stage1*/D}]
# The PLL view gives the asynchronous lock no arc. OpenSTA warns that its pin is no valid start point,
# but it still starts this bound there as an internal pin. test_mode holds the core reset source, so
# in this mode lock reaches only the first stage of the two-flop lock synchronizer (make check-lock-fanout).
set_max_delay -ignore_clock_latency -from [get_pins u_pll/lock] -to $lock_first_stage $core_period
# Hold does not apply to lock at the synchronizer's first stage. No early path starts at the lock pin,
# so the cut is made at that D pin, which nothing but lock drives (make check-lock-fanout).
set_false_path -hold -to $lock_first_stage

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The tester drives and samples every functional and scan port against clk_test, with half the
# period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]
set test_inputs [get_ports {scan_enable scan_in[*] m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*]
  m_axi_rresp[*] m_axi_rlast m_axis_tready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set test_outputs [get_ports {scan_out[*] m_axi_aresetn m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arid[*]
  m_axi_rready m_axis_aresetn m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]
  reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 5000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
