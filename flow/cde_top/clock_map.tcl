# Clock sinks of the top's core tree at SS, for the clock map of a run record:
# one line per sink with its x and y (um) and its clock arrival (ps), and one
# per head with its clock pin's arrival plus the head's own insertion delay.
# CLOCK_MAP_DB names the database, CLOCK_MAP_SPEF its extracted parasitics
# (empty for the placement estimate) and CLOCK_MAP_OUT the text file.
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/balance.tcl

read_level_kit {SS}
read_db $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
read_sdc [level_sdc]
set_layers_rc
if {$::env(CLOCK_MAP_SPEF) ne ""} {
  read_spef $::env(CLOCK_MAP_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set groups [clock_groups]
report_clock_groups $groups map
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stream [open $::env(CLOCK_MAP_OUT) w]
dict for {key entry} $groups {
  lassign $entry anchor pins offset
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [box_center [$inst getBBox]] x y
    puts $stream [format "%s %.1f %.1f %.1f" [lindex $key 0] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[get_property $pin arrival_max_rise] + $offset}]]
  }
}
close $stream
