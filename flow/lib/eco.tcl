# Timing ECO on the routed database of a level
#
# The routed database is extracted (the kit has one set of RC rules for every
# corner) and repaired: setup at SS, then hold at SS and FF.
# Timing rests on the extracted wires, and the resizer estimates only the nets
# that it changes. New and resized cells are legalized, which may move some
# neighbours (locked neighbours left a resized flop of the full stream region
# without a site), and every net on a new, resized or moved cell loses its
# wires and is routed again.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/placement.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

read_level_kit {SS FF}
load_stage [stage_path 5_route] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary 5_3_eco_before

# Snapshot of every instance, to find what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The port buffer of scan_enable is put in here by hand, because buffer_ports
# passes over an input under case analysis. Slew is repaired with the case
# analysis lifted, so that the enable's tree is buffered too, which also adds
# the delay that shift mode's hold at the SE pins asks for.
remove_fillers
global_route -start_incremental
set port_buffer BUFx4_ASAP7_75t_L
set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {[llength [$scan_enable_net getITerms]] > 1} {
  insert_buffer -buffer_cell $port_buffer -net [$scan_enable_net getName] \
    -buffer_name input_scan_enable -net_name scan_enable_buffered
}
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use $hold_buffers
legalize

# Nets to reroute: those on a new, resized or moved instance
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [report_file 5_3_eco drc] -droute_end_iter 64 -verbose 1

report_cells 5_3_eco
save_stage 5_3_eco
