# cde_head functional mode (ps, fF)

# core clock
create_clock -name clk_core -period 888.9 [get_ports clk]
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

# The SRAM models come at one typical corner only, so they get 10% instead of 5%.
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Scan enable is held low here. Shift and capture at the test clock are timed in shift mode.
set_case_analysis 0 [get_ports scan_enable]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every port but rst_n has a register right behind it on both sides, so we split the period evenly.
# 450 ps is (888.9 - 27 + 40) / 2, which leaves 412 ps inside and 410 ps outside after 40 ps of
# boundary skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set reset [get_ports rst_n]
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] $reset]
set_input_delay {*}$outside -max 450 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top drives rst_n from a reset flop of its own beside each head, so little of the period is
# spent outside. Inside, the reset reaches every flop of the head and gets the rest.
set_input_delay {*}$outside -max 200 $reset
set_input_delay {*}$outside -min 0 $reset
