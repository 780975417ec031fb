# Global route of a level, with repair on its parasitics
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/placement.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl
set balance_script [file dirname [info script]]/../$::env(LEVEL)/balance.tcl
if {[file exists $balance_script]} {
  source $balance_script
}

read_level_kit {SS FF}
load_stage [stage_path 4_cts] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
# A level may let the router finish with overflow after fewer passes
# (global_route_options), so that the congestion map and a routed database
# exist to judge it by.
if {![info exists global_route_options]} {
  set global_route_options {-congestion_iterations 30}
}
global_route -guide_file $::env(BUILD_DIR)/5_1_route.guide \
  -congestion_report_file [report_file 5_1_route congestion] {*}$global_route_options
estimate_parasitics -global_routing
report_timing_summary 5_1_global_route

# A level with a clock balance of its own balances again on the global
# router's parasitics, in an incremental route of its own, before the repair:
# the clock roots against each other, the port registers' clock gates against
# the mean of all port registers, and the forwarded clocks after their port
# registers.
if {[info procs rebalance_clock_roots] ne ""} {
  global_route -start_incremental
  rebalance_clock_roots $balance_tolerance
  # The resizer's buffer insertion below crashed in legalization (a signal 8
  # in the detailed placer) unless the placer had run in the session.
  legalize
  if {[info procs balance_port_registers] ne ""} {
    balance_port_registers $balance_tolerance {estimate_parasitics -global_routing}
    legalize
  }
  balance_forwarded_clocks $balance_tolerance {estimate_parasitics -global_routing}
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_timing_summary 5_1_global_route_balanced
}

# Repair on global-route parasitics
# A level whose global route still overflows skips it (global_route_repair 0):
# the detours make slew and delay that the repair cannot mend, and it ran for
# over ten minutes on the first top without an end in sight.
if {![info exists global_route_repair] || $global_route_repair} {
  # scan_enable is freed from its case analysis throughout, so that its tree
  # gets slew repair and its paths hold buffers as in shift mode. The hold
  # buffers load that tree, so slew is repaired once more after them.
  # Slew and capacitance keep a margin of 20%, because the extracted wires of
  # the routed head drove one 153-load net to 370 ps against 320 where the
  # global-route estimate had passed it (run head-route-7bc2945).
  # The setup repair updates the routes as it goes, and each update first
  # legalizes with the stock reach. On the top that stopped on the slew
  # repair's buffers over the heads (DPL-0036). A level that sets
  # legalize_before_repair moves them beside the heads and legalizes them
  # first, keeps its buffers, as the ECO does, and lets the final route end
  # congested, so that its map can be judged.
  set guarded [expr {[info exists legalize_before_repair] && $legalize_before_repair}]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_enable]
  if {$guarded} {
    move_off_macros
    legalize
    # The legalizer's moves leave their nets' routes short of the moved pins.
    # The setup repair saves routes before each move and restores them when it
    # takes the move back, and restored routes then missed those pins
    # (GRT-0304, then RSZ-0074 in the next slew repair). Routing the moved
    # nets here gives it routes that reach every pin.
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}[expr {$guarded ? "-skip_buffer_removal" : ""}]
  unset_dont_use $hold_buffers
  unset_case_analysis [get_ports scan_enable]
  repair_hold -hold_margin $hold_margin -setup_margin 0
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_enable]
  set_dont_use $hold_buffers
  if {$guarded} {
    place_port_hold_buffers
    move_off_macros
  }
  legalize
  global_route -end_incremental -congestion_report_file [report_file 5_1_route congestion_repair] \
    {*}[expr {$guarded ? "-allow_congestion" : ""}]
  estimate_parasitics -global_routing
  report_timing_summary 5_1_route
}
save_stage 5_1_global_route
