# cde_head scan shift and capture mode (ps, fF)

# test clock
create_clock -name clk_test -period 10000 [get_ports clk]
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

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# scan_enable is left free, so both shift and capture paths are timed. The split is the one of
# functional mode at the test period, (10000 - 27 + 40) / 2 rounded to 5000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
