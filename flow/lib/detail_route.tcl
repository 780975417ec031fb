# Fill and detailed route of a level
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

read_level_kit SS
load_stage [stage_path 5_1_global_route] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill before detailed routing, so the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
if {![info exists detail_route_iterations]} {
  set detail_route_iterations 64
}
detailed_route -output_drc [report_file 5_2_route drc] \
  -droute_end_iter $detail_route_iterations -verbose 1
report_cells 5_route
save_stage 5_route
