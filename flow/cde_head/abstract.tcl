# Head abstract for the top: LEF and a Liberty timing model of one corner.
# Each corner needs a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
read_kit $corner $macros

# The clock port gets no driving cell here. write_timing_model would count its
# delay (about 25 ps) into every arc, and the top would read hold at the head's
# ports that much better than flat timing does.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set stage $::env(ABSTRACT_STAGE)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_stage [stage_path $stage] [level_sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A routed stage is extracted, a placed one estimated. extract_parasitics
# annotates no timing by itself (every net read 0 fF of wire), so its SPEF is
# written and read back.
if {[string match {[56]_*} $stage]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $::env(BUILD_DIR)/abstract_[string tolower $corner].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name $::env(BUILD_DIR)/$view_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
}
