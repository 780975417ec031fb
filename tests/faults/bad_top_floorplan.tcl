# A placed top broken on purpose, which the top floorplan check must reject
source flow/lib/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip turned around, its pins away from the channel
set bank [lindex [instances_of fakeram7_2048x39] 0]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# Stream pin moved to the north edge
place_pin -pin_name m_axis_tvalid -layer M5 -location {300 413.37} -pin_size {0.024 0.048} -force_to_die_boundary

# Cell inside the PLL ring
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {55 * $dbu}] [expr {30 * $dbu}]
    break
  }
}

# Broken scan chain and an open supply pin
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(FAULT_DATABASE)
