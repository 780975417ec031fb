# Head clock tree
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

read_kit SS $macros
load_stage [stage_path 3_place] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# Clock wires are estimated on M5, which the tree uses, instead of the
# platform's average clock resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Timing with the tree
set ::clock_tree_built 1
read_sdc [level_sdc]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts skew]
report_cells 4_cts
report_timing_summary 4_cts
save_stage 4_cts
