# Top abstract for integration: LEF of the final database
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

# Supply pins
# The grid has no block pins, so the chip could not reach it through the LEF.
# Each strap on M8 and M9 becomes a pin shape of its net, in this session only.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set term [odb::dbBTerm_create $net [$net getName]]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set shapes 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr shapes
    }
  }
  if {!$shapes} {
    error "[$net getName] has no strap on [join $supply_layers { or }]"
  }
  puts "[$net getName]: $shapes pin shapes on [join $supply_layers { and }]"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
