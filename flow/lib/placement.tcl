# Legalization with fenced regions

# A cell that was put inside a fenced region after placement (tree and repair
# buffers) joins the region's group, since the legalizer keeps every other
# cell out of a fence. Where the fence fills a band between macros, the
# nearest free row outside can be out of the legalizer's reach. A cell that
# straddles the edge between two fences joins the one that it overlaps most
# (half of it at least):
# in the full run at commit f4494b0 an ECO hold buffer across the edge of the
# center merge and the output stage joined neither, and the legalizer carried
# it 137 um out of the south band (setup -190.6 ps on m_axis_tdata[204]).
proc join_region {inst} {
  set block [ord::get_db_block]
  set cell [$inst getBBox]
  set best ""
  set best_overlap 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
      if {$width > 0 && $height > 0 && double($width) * $height > $best_overlap} {
        set best $group
        set best_overlap [expr {double($width) * $height}]
      }
    }
  }
  # A cell mostly outside every fence stays free.
  set area [expr {double([$cell xMax] - [$cell xMin]) * ([$cell yMax] - [$cell yMin])}]
  if {$best ne "" && $best_overlap >= $area / 2} {
    $best addInst $inst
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

# Repair buffers over a macro
# The resizer buffers a long wire along its route, and on the top those wires
# cross the heads on M7, so a buffer can stand in the middle of a head. Such a
# cell is moved to the nearest point beside the macro and inside the core, so
# that the legalizer need not carry it up to 178 um to a free row and the wire
# keeps its buffer at the crossing.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $macros {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set candidates {}
      foreach {new_x new_y} [list \
          [expr {[$box xMin] - $width - $margin}] $y [expr {[$box xMax] + $margin}] $y \
          $x [expr {[$box yMin] - $height - $margin}] $x [expr {[$box yMax] + $margin}]] {
        if {$new_x >= [$core xMin] && $new_x + $width <= [$core xMax] && $new_y >= [$core yMin] && $new_y + $height <= [$core yMax]} {
          lappend candidates [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
        }
      }
      if {[llength $candidates]} {
        lassign [lindex [lsort -real -index 0 $candidates] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
      }
      break
    }
  }
  puts "moved $moved cells off the macros"
}


# Hold buffers on a port's net
# The resizer placed the hold buffers of port nets up to 229 um from their
# port: at the top's tree the one between m_axis_tready and its input buffer
# stood 176 um west of both, and global route's slew repair then strung four
# wire buffers out to it and back (-194.3 ps at the output stage's clock-gate
# enables, record top-read-ingress). Where the port stands in a fence, a
# buffer moved to the port but left out of the fence's group was carried just
# as far by the legalizer. Each hold buffer on a port's net that stands more
# than 20 um from the port, or outside the group of the cell on its nets that
# stands nearest the port (the port buffer, as a rule), takes that cell's
# place and group, and the legalizer puts it beside that cell. A chain of hold
# buffers counts as one: the cells beyond its ends are its neighbours.
proc place_port_hold_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # The chain of hold buffers from the port's net, and the other cells on
    # its nets (a chain of two left the port buffer's fence in a trial)
    set chain {}
    set neighbours {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        if {![string match hold* [$cell getName]] || [$cell getPlacementStatus] ne "PLACED"} {
          lappend neighbours $cell
          continue
        }
        if {$cell in $chain} {
          continue
        }
        lappend chain $cell
        foreach other [$cell getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
    if {![llength $chain] || ![llength $neighbours]} {
      continue
    }
    set port [$bterm getBBox]
    set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
    set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
    set nearest ""
    foreach cell $neighbours {
      lassign [$cell getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cell
        set nearest_distance $distance
      }
    }
    set group [$nearest getGroup]
    lassign [$nearest getLocation] new_x new_y
    foreach inst $chain {
      lassign [$inst getLocation] x y
      if {abs($x - $port_x) + abs($y - $port_y) <= $nearest_distance + $reach && [$inst getGroup] eq $group} {
        continue
      }
      $inst setLocation $new_x $new_y
      if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        if {$group ne "NULL"} {
          $group addInst $inst
        }
      }
      incr moved
    }
  }
  puts "moved $moved hold buffers of port nets beside their port buffers"
}
