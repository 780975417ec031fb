# A placed head broken on purpose, which the floorplan check must reject
source flow/lib/setup.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro turned around: its pins leave the channel
set tile [lindex [instances_of fakeram7_64x256] 0]
$tile setPlacementStatus PLACED
$tile setOrient R180
$tile setPlacementStatus FIRM

# Stream port on the read edge
place_pin -pin_name stream_tvalid -layer M4 -location {0 40} -pin_size {0.048 0.024}

# Cell inside a macro halo
set descriptor [lindex [instances_of fakeram7_128x64] 0]
set box [$descriptor getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]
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
