# Head placement: global placement, scan chains, pins, repair and legalization
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/setup.tcl

read_kit SS $macros
load_stage [stage_path 2_floorplan] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# buffer_ports passes over an input under case analysis, so scan_enable is
# freed while the buffers go in.
unset_case_analysis [get_ports scan_enable]
buffer_ports
set_case_analysis 0 [get_ports scan_enable]

# Scan chains and pins from a first placement
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_stripe
constrain_pins
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Timing-driven placement
global_placement -timing_driven -density $place_density
save_stage 3_1_global_place

# Repair and legalization
# The func SDC holds scan_enable low, and the resizer leaves a constant net
# alone, so the case analysis is lifted while the enable tree is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_cells 3_place
report_timing_summary 3_place
save_stage 3_place
