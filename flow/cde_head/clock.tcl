# Head clock tree, then setup and hold repair at SS and FF
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../lib/placement.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/setup.tcl

read_kit {SS FF} $macros
load_stage [stage_path 3_place] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# Clock wires are estimated on M5, which carries the upper levels of the tree,
# instead of the platform's average clock resistance.
set detached [detach_sram_clocks $macros]
set_wire_rc -clock -layer M5
set placed_before [instance_names]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$clock_options
recenter_clock_buffers $clock_buffer_reach $placed_before
attach_sram_clocks $detached
detailed_placement
set_propagated_clock [all_clocks]

# Timing with the tree
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again once the tree is there.
set ::clock_tree_built 1
read_sdc [level_sdc]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold at both corners
# The platform bars the fractional cells, the hold buffers among them. They
# are allowed here because each takes the place of two or three full buffers.
# scan_enable is freed from its case analysis, so that its paths to the scan
# flops and the scan paths between flops, which shift mode times, get hold
# buffers too.
unset_dont_use $hold_buffers
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts skew]
report_clock_latency -include_internal_latency >> [report_file 4_cts skew]
report_cells 4_cts
report_timing_summary 4_cts
save_stage 4_cts
