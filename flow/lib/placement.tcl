# Legalization with fenced regions

# A cell that was put inside a fenced region after placement (tree and repair
# buffers) joins the region's group, since the legalizer keeps every other
# cell out of a fence. Where the fence fills a band between macros, the
# nearest free row outside can be out of the legalizer's reach.
proc join_region {inst} {
  set block [ord::get_db_block]
  set cell [$inst getBBox]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# Taps and end caps stay outside every group.
proc join_regions {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      join_region $inst
    }
  }
}

# Repair buffers on long wires can stand over a macro, further from a free row
# than the legalizer's stock reach, so a second pass reaches further for them.
proc legalize {} {
  join_regions
  if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    puts "detailed placement at 60 um: $message"
    detailed_placement -max_displacement {200 200}
  }
}
