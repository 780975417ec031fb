# Floorplan and scan check of a placed database, which exits with 1 on any FAIL
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

read_kit SS $macros
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item problems} {
  if {[llength $problems] == 0} {
    puts "PASS $item"
    return
  }
  incr ::failures
  puts "FAIL $item: [llength $problems] problem(s)"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Utilization
# The floorplan is sized for 53% on the routed head, with the synthesized
# cells grown by the measured factor. The placed head stands 1 to 3 points
# below that, since the clock tree and hold buffers come later.
set problems {}
if {abs($target_utilization - 0.53) > 1e-6} {
  lappend problems "flow setting target_utilization is $target_utilization, not 0.53"
}
set utilization [core_utilization]
if {$utilization < 0.50 || $utilization > 0.54} {
  lappend problems [format "placed utilization %.1f%% is outside 50%% to 54%%" [expr {100 * $utilization}]]
}
verdict utilization $problems

# Outline
set problems {}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "die does not start at the origin"
}
if {abs([$die dy] / double($dbu) - $die_height) > 0.001} {
  lappend problems "die height [microns [$die dy]] um, expected $die_height um"
}
verdict outline $problems

# Macros
# Every macro is placed, fixed, inside the core and on the manufacturing grid.
# The tile SRAMs stand in two columns with their pin edges (the west edge in
# R0) facing one channel, and the descriptor SRAM faces east.
set problems {}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_insts $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $macro_insts {
  foreach second $macro_insts {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}

set tiles [instances_of $tile_master]
if {[llength $tiles] != 4} {
  lappend problems "[llength $tiles] $tile_master found, expected 4"
} else {
  set pin_edges {}
  set block_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
  if {$block_bottom - [$core yMin] > round(($stream_strip + 2.16) * $dbu)} {
    lappend problems "the tile block is [microns [expr {$block_bottom - [$core yMin]}]] um from the stream edge"
  }
  foreach tile $tiles {
    set box [$tile getBBox]
    switch [$tile getOrient] {
      R0 { lappend pin_edges [list [$tile getName] [$box xMin] west] }
      MY { lappend pin_edges [list [$tile getName] [$box xMax] east] }
      default { lappend problems "[$tile getName] is [$tile getOrient], expected R0 or MY" }
    }
  }
  set east_facing [lsearch -all -inline -index 2 $pin_edges east]
  set west_facing [lsearch -all -inline -index 2 $pin_edges west]
  if {[llength $east_facing] != 2 || [llength $west_facing] != 2} {
    lappend problems "tile pin edges: [llength $east_facing] face east and [llength $west_facing] west, expected 2 and 2"
  } else {
    set channel_west [lindex [lsort -integer -index 1 $east_facing] end 1]
    set channel_east [lindex [lsort -integer -index 1 $west_facing] 0 1]
    set channel [expr {($channel_east - $channel_west) / double($dbu)}]
    if {$channel < $tile_channel - 1.0 || $channel > $tile_channel + 1.0} {
      lappend problems [format "tile channel %.2f um wide, expected %.1f um" $channel $tile_channel]
    }
  }
}
foreach descriptor [instances_of $descriptor_master] {
  if {[$descriptor getOrient] ne "MY"} {
    lappend problems "[$descriptor getName] is [$descriptor getOrient], expected MY with its pins to the east"
  }
  set offset [expr {([[$descriptor getBBox] xMin] - [$core xMin]) / double($dbu)}]
  if {$offset > $descriptor_margin + 1.0} {
    lappend problems [format "[$descriptor getName] is %.2f um from the read edge" $offset]
  }
}
verdict macros $problems

# Keep-outs
# No standard cell lies within the halo of a macro, and every cell is placed
# inside the core.
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] is outside the core"
  }
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] is inside the halo of $macro"
    }
  }
}
verdict keepouts $problems

# Pin sides
# Stream ports on the south edge on M5, every other port on the west edge on
# M4, and the clock within one micron of the middle of the west edge.
set problems {}
set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string match $stream_ports $name]} {
        if {[$box yMin] != [$die yMin] || $layer ne $pin_layer_south} {
          lappend problems "$name is at ([microns [$box xMin]], [microns [$box yMin]]) on $layer, expected the south edge on $pin_layer_south"
        }
      } else {
        if {[$box xMin] != [$die xMin] || $layer ne $pin_layer_west} {
          lappend problems "$name is at ([microns [$box xMin]], [microns [$box yMin]]) on $layer, expected the west edge on $pin_layer_west"
        }
      }
      if {$name eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - $die_mid) > $dbu} {
        lappend problems "clk is at y [microns [$box yMin]] um, expected the middle of the west edge"
      }
    }
  }
}
verdict pins $problems

# Scan chains
# Each chain runs from scan_in[n] to scan_out[n] through SI and QN, and may pass
# through buffers that repair inserted. Every scan flop is on one chain, the
# chains differ by one flop at most, and no chain ends on a synchronizer's
# first stage. SE of every scan flop and clock gate comes from scan_enable.
set problems {}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc chain_successors {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_successors [$output getNet]]
      }
    }
  }
  return $found
}

proc reaches_port {net port depth} {
  if {$depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} {
      return 0
    }
    return [reaches_port [$input getNet] $port [expr {$depth + 1}]]
  }
  return 0
}

proc chain_output_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[chain_output_nets $output]
      }
    }
  }
  return $nets
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICGx* $master]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || ![reaches_port [$enable getNet] scan_enable 0]} {
      lappend problems "SE of [$inst getName] does not come from scan_enable"
    }
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out net"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after [llength $lengths] flops at net [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend problems "[$flop getName] is on more than one chain, or the chain loops"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "QN of [$flop getName] is open"
      break
    }
  }
  if {$last eq ""} {
    lappend problems "chain $chain is empty"
    continue
  }
  set output_nets [chain_output_nets [[$last findITerm QN] getNet]]
  set reached [expr {[lsearch -exact $output_nets [[$scan_out getNet] getName]] >= 0}]
  if {!$reached} {
    lappend problems "chain $chain ends at [$last getName], which does not drive scan_out\[$chain\]"
  }
  if {[string match $synchronizer_first_stage [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

if {[llength $lengths] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend problems "chain lengths $lengths differ by more than one"
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$unchained != 0} {
  lappend problems "$unchained scan flops are on no chain"
}
puts "scan chains: $lengths flops"
verdict chains $problems

# Supplies
# VDD and VSS are special nets with pins on the top supply layer, and every
# instance has its supply pins on them.
set problems {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend problems "$supply is missing or not special"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsearch -exact $pin_layers $supply_pin_layer] < 0} {
    lappend problems "$supply has no pin on $supply_pin_layer"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
verdict supplies $problems

# Routing layers
# Signal and clock routing stops at the level's top layer, and no supply wire
# or pin lies above it.
set problems {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
    lappend problems "flow setting $range goes above $top_routing_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers $problems

if {$failures} {
  puts "floorplan check: $failures item(s) failed"
  exit 1
}
puts "floorplan check: every item passed"
