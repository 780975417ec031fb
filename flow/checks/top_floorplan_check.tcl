# Floorplan and scan check of the placed top, which exits with 1 on any FAIL
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/../cde_top/setup.tcl

read_top_kit SS
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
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

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization
# The top has no utilization target of its own. We print it, and hold each
# region's cells to its area.
set problems {}
puts [format "utilization %.1f%%" [expr {100 * [core_utilization]}]]
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set used 0.0
  foreach group [$block getGroups] {
    if {[$group getRegion] ne $region} {
      continue
    }
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "region %-14s %5.1f%% of %.0f um2 taken by its own cells" [$region getName] [expr {100 * $used / $area}] \
    [expr {$area / $dbu / $dbu}]]
  if {$used > 0.8 * $area} {
    lappend problems [format "region [$region getName] is %.0f%% full" [expr {100 * $used / $area}]]
  }
}
verdict utilization $problems

# Outline
set problems {}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "die does not start at the origin"
}
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
puts [format "outline %s x %s um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {$aspect > $max_aspect} {
  lappend problems [format "aspect ratio %.3f is over %.1f" $aspect $max_aspect]
}
verdict outline $problems

# Macros
# Every macro is fixed, inside the core, on the manufacturing grid and clear of
# the others. Heads and strips have their planned orientation, so a head's read
# edge faces the spine and its stream edge the stream band, each strip's pin
# edge faces its pair's channel, and every SRAM clock pin lies next to the band.
set problems {}
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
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
    if {[string compare [$first getName] [$second getName]] < 0 && [overlaps [box_list [$first getBBox]] [box_list [$second getBBox]]]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}

proc find_macro {name} {
  foreach inst $::macro_insts {
    if {[$inst getName] eq $name || [string match "$name.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {name orient} [concat $head_orient $bank_orient] {
  set inst [find_macro $name]
  if {$inst eq ""} {
    lappend problems "$name is missing"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], expected $orient"
  }
}

# Pin edges and the bank channels
set band_y0 0
set band_y1 [$die yMax]
foreach row {upper lower} banks {{u_bank0 u_bank1 u_bank2 u_bank3} {u_bank4 u_bank5 u_bank6 u_bank7}} {
  foreach {left right} $banks {
    set left_inst [find_macro $left]
    set right_inst [find_macro $right]
    if {$left_inst eq "" || $right_inst eq ""} {
      continue
    }
    set left_pins [expr {[$left_inst getOrient] in {MY R180} ? "east" : "west"}]
    set right_pins [expr {[$right_inst getOrient] in {MY R180} ? "east" : "west"}]
    if {$left_pins ne "east" || $right_pins ne "west"} {
      lappend problems "$left and $right face their pins $left_pins and $right_pins, not into their channel"
    }
    set channel [expr {([[$right_inst getBBox] xMin] - [[$left_inst getBBox] xMax]) / double($dbu)}]
    if {abs($channel - $bank_channel) > 0.1} {
      lappend problems [format "channel of $left and $right is %.3f um, expected %.1f um" $channel $bank_channel]
    }
  }
  foreach bank $banks {
    set inst [find_macro $bank]
    if {$inst eq ""} {
      continue
    }
    if {$row eq "upper"} {
      set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
    } else {
      set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
    }
  }
}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set inst [find_macro $bank]
  if {$inst eq ""} {
    continue
  }
  set clock [[$inst findITerm clk] getBBox]
  set distance [expr {min(abs([$clock yMin] - $band_y0), abs([$clock yMax] - $band_y1))}]
  if {$distance > 3 * $dbu} {
    lappend problems "clock pin of $bank is [microns $distance] um from the stream band"
  }
}
foreach head {u_head0 u_head1 u_head2 u_head3} {
  set inst [find_macro $head]
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  set read_edge [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
  set stream_edge [expr {[$inst getOrient] in {MX R180} ? "north" : "south"}]
  set spine_side [expr {([$box xMin] + [$box xMax]) / 2 < $die_mid_x ? "east" : "west"}]
  set band_side [expr {([$box yMin] + [$box yMax]) / 2 > ($band_y0 + $band_y1) / 2 ? "south" : "north"}]
  if {$read_edge ne $spine_side} {
    lappend problems "$head has its read edge $read_edge, away from the spine"
  }
  if {$stream_edge ne $band_side} {
    lappend problems "$head has its stream edge $stream_edge, away from the stream band"
  }
}
verdict macros $problems

# Channels
# A plain channel between two partitions, a head and a strip or the two rows
# across the stream band, is at most the limit. The bank channels hold the bank
# controllers and are checked with the macros.
set problems {}
set partitions {}
foreach inst $macro_insts {
  if {[$inst getName] ne $pll_instance} {
    lappend partitions $inst
  }
}
set channel_count 0
foreach first $partitions {
  foreach second $partitions {
    if {$first eq $second} {
      continue
    }
    lassign [box_list [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [box_list [$second getBBox]] bx0 by0 bx1 by1
    set pair_of_strips [expr {[[$first getMaster] getName] eq $bank_master && [[$second getMaster] getName] eq $bank_master}]
    if {$bx0 >= $ax1 && min($ay1, $by1) - max($ay0, $by0) > 10 * $dbu} {
      set gap [expr {$bx0 - $ax1}]
      set between 0
      foreach other $partitions {
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 >= $ax1 && $ox1 <= $bx0 && min($ay1, $oy1) - max($ay0, $oy0) > 0} {
          set between 1
        }
      }
      if {$between || ($pair_of_strips && abs($gap / double($dbu) - $bank_channel) < 0.1)} {
        continue
      }
      incr channel_count
      if {$gap > $max_channel * $dbu + 1} {
        lappend problems "[$first getName] and [$second getName] leave a [microns $gap] um channel"
      }
    }
    if {$by0 >= $ay1 && min($ax1, $bx1) - max($ax0, $bx0) > 10 * $dbu} {
      set gap [expr {$by0 - $ay1}]
      incr channel_count
      if {$gap > $max_channel * $dbu + 1} {
        lappend problems "[$first getName] and [$second getName] leave a [microns $gap] um channel"
      }
    }
  }
}
puts "channels: $channel_count plain channels between partitions"
verdict channels $problems

# Keep-out ring
# No row, cell or core supply wire lies in the ring, and routing obstructions
# cover it on M1 to the top routing layer. Only
# the PLL's M4 corridor on the east side is open. VDDA and VSSA stay inside it.
set problems {}
set pll [$block findInst $pll_instance]
if {$pll eq "NULL"} {
  lappend problems "$pll_instance is missing"
  set ring [list 0 0 [expr {round(60 * $dbu)}] [expr {round(60 * $dbu)}]]
} else {
  set box [$pll getBBox]
  set ring_dbu [expr {round($pll_ring * $dbu)}]
  set ring [list [expr {max(0, [$box xMin] - $ring_dbu)}] [expr {max(0, [$box yMin] - $ring_dbu)}] \
    [expr {[$box xMax] + $ring_dbu}] [expr {[$box yMax] + $ring_dbu}]]
  lassign $pll_origin pll_x pll_y
  if {abs([$box xMin] - $pll_x * $dbu) > 0.05 * $dbu || abs([$box yMin] - $pll_y * $dbu) > 0.05 * $dbu} {
    lappend problems "$pll_instance is at ([microns [$box xMin]], [microns [$box yMin]]), not at $pll_origin"
  }
  if {[$box yMin] % round($pll_track_y * $dbu)} {
    lappend problems "$pll_instance origin y is off the $pll_track_y um track grid"
  }
  if {[$pll getOrient] ne "R0"} {
    lappend problems "$pll_instance is [$pll getOrient], expected R0 with its pins east"
  }
}
puts "ring ([microns [lindex $ring 0]], [microns [lindex $ring 1]]) to ([microns [lindex $ring 2]], [microns [lindex $ring 3]])"

foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $ring]} {
    lappend problems "row [$row getName] enters the ring"
  }
}
foreach inst [$block getInsts] {
  if {$inst eq $pll || ![$inst isPlaced]} {
    continue
  }
  if {[overlaps [box_list [$inst getBBox]] $ring]} {
    lappend problems "[$inst getName] lies in the ring"
  }
}

# Obstructed area of each layer over the ring, counted on a 0.5 um grid
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set step [expr {round(0.5 * $dbu)}]
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      lappend boxes [box_list [$obstruction getBBox]]
    }
  }
  set open 0
  for {set x [expr {[lindex $ring 0] + $step / 2}]} {$x < [lindex $ring 2]} {incr x $step} {
    for {set y [expr {[lindex $ring 1] + $step / 2}]} {$y < [lindex $ring 3]} {incr y $step} {
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  set open_area [expr {$open * 0.25}]
  if {[$layer getName] eq $pll_corridor_layer} {
    # The corridor is at most 10 um long and 2 um wider than the PLL's pin column.
    if {$open_area > 10.0 * 20.0} {
      lappend problems "[$layer getName] leaves $open_area um2 of the ring open"
    }
  } elseif {$open > 0} {
    lappend problems "[$layer getName] leaves $open_area um2 of the ring open"
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  set analog [expr {$name in {VDDA VSSA}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set box [box_list $wire]
      if {$analog && ![overlaps $box $ring]} {
        lappend problems "$name has a wire outside the ring at ([microns [lindex $box 0]], [microns [lindex $box 1]])"
      } elseif {!$analog && [$net getSigType] in {POWER GROUND} && [overlaps $box $ring]} {
        lappend problems "$name has a wire in the ring at ([microns [lindex $box 0]], [microns [lindex $box 1]])"
      }
    }
  }
}
verdict keepouts $problems

# Pin sides
# The read port is on the north edge, the stream port on the east edge of the
# south band at four M4 tracks or more a pin, and every other port on the south
# edge between the ring and the spine.
set problems {}
set track [expr {round(0.048 * $dbu)}]
set stream_ys {}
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
      set where "([microns [$box xMin]], [microns [$box yMin]]) on $layer"
      if {[string match $read_ports $name]} {
        if {[$box yMax] != [$die yMax] || $layer ne $pin_layer_horizontal_edge} {
          lappend problems "$name is at $where, expected the north edge on $pin_layer_horizontal_edge"
        }
      } elseif {[string match $stream_ports $name]} {
        if {[$box xMax] != [$die xMax] || $layer ne $pin_layer_vertical_edge || [$box yMax] > $south_band * $dbu} {
          lappend problems "$name is at $where, expected the east edge of the south band on $pin_layer_vertical_edge"
        }
        lappend stream_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        if {[$box yMin] != [$die yMin] || $layer ne $pin_layer_horizontal_edge || [$box xMin] < [lindex $ring 2]} {
          lappend problems "$name is at $where, expected the south edge east of the ring on $pin_layer_horizontal_edge"
        }
      }
    }
  }
}
set stream_ys [lsort -integer $stream_ys]
for {set index 1} {$index < [llength $stream_ys]} {incr index} {
  set pitch [expr {[lindex $stream_ys $index] - [lindex $stream_ys $index-1]}]
  if {$pitch < $pin_spacing_tracks * $track} {
    lappend problems "two stream pins are [microns $pitch] um apart"
  }
}
verdict pins $problems

# Scan chains
# Chains scan_in[n] to scan_out[n] run through SI and QN, and through buffers
# that repair inserted. The register-clock flops form their own chain, the core
# flops the others, and a lockup latch stands wherever a chain changes clock
# tree. Every top scan flop is on a chain, the core chains differ by one flop at
# most, and no chain ends on a synchronizer's first stage.
set problems {}
proc net_loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
}

proc chain_next {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] || ($master eq $::lockup_master && $pin eq "D")} {
      set output [[$inst findITerm [expr {$master eq $::lockup_master ? "Q" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        foreach next [chain_next $output] {
          if {$master eq $::lockup_master} {
            lappend found [list latched {*}[lrange $next 1 end]]
          } else {
            lappend found $next
          }
        }
      }
    }
  }
  return $found
}

proc drives_port {net port depth} {
  if {$depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [drives_port $output $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc comes_from_port {net port depth} {
  if {$depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {$input ne "NULL" && [comes_from_port $input $port [expr {$depth + 1}]]}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICGx* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![comes_from_port $enable scan_enable 0]} {
      lappend problems "SE of [$inst getName] does not come from scan_enable"
    }
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}

set on_chain [dict create]
set core_lengths {}
foreach port [concat $scan_chains [list $register_chain]] {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    lappend problems "chain $port has no scan_in or scan_out net"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set roots {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $port forks after $length flops at net [$net getName]"
      break
    }
    lassign [lindex $next 0] link flop
    set root [clock_root $flop]
    if {$last ne "" && $root ne [clock_root $last] && $link ne "latched"} {
      lappend problems "chain $port goes from [$last getName] to [$flop getName] across clock trees without a lockup latch"
    }
    if {[dict exists $on_chain [$flop getName]]} {
      lappend problems "[$flop getName] is on more than one chain, or the chain loops"
      break
    }
    dict set on_chain [$flop getName] $port
    dict set roots $root 1
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "QN of [$flop getName] is open"
      break
    }
  }
  if {$last eq ""} {
    lappend problems "chain $port is empty"
    continue
  }
  if {![drives_port [[$last findITerm QN] getNet] "scan_out\[$port\]" 0]} {
    lappend problems "chain $port ends at [$last getName], which does not drive scan_out\[$port\]"
  }
  if {[string match $synchronizer_first_stage [$last getName]]} {
    lappend problems "chain $port ends on the synchronizer stage [$last getName]"
  }
  if {$port == $register_chain} {
    if {[dict keys $roots] ne [list $register_clock_root]} {
      lappend problems "chain $port holds flops of [join [dict keys $roots] {, }], expected $register_clock_root only"
    }
  } else {
    if {[dict exists $roots $register_clock_root]} {
      lappend problems "core chain $port holds register-clock flops"
    }
    lappend core_lengths $length
  }
  puts "scan chain $port: $length flops"
}
if {[llength $core_lengths] == [llength $scan_chains]} {
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "core chain lengths $core_lengths differ by more than one"
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$unchained != 0} {
  lappend problems "$unchained scan flops are on no chain"
}
verdict chains $problems

# Supplies
# VDD and VSS reach every instance's supply pins, VDDA and VSSA the PLL's, and
# every bump's feed points lie on an M9 wire of its own net.
set problems {}
foreach supply {VDD VSS VDDA VSSA} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend problems "$supply is missing or not special"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set bump_stream [open [file dirname [info script]]/../cde_top/bumps.toml]
set net ""
set points 0
foreach line [split [read $bump_stream] \n] {
  regexp {^sources\.(\w+) = \[} $line -> net
  foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line] {
    incr points
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set supply [$block findNet $net]
    set found 0
    if {$supply ne "NULL"} {
      foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && $px >= [$wire xMin] && $px <= [$wire xMax] \
            && $py >= [$wire yMin] && $py <= [$wire yMax]} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      lappend problems "$net bump point ($x, $y) is on no $layer wire of $net"
    }
  }
}
close $bump_stream
puts "bump points: $points"
verdict supplies $problems

# Routing layers
# Signals and clocks stay on M7 and below, the power grid has wires on M8 and
# M9 and nothing above, and no port has a pin above M7.
set problems {}
foreach range [list $signal_layers $clock_layers] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
    lappend problems "flow setting $range goes above $top_routing_layer"
  }
}
set supply_levels [lmap layer $supply_layers {[$tech findLayer $layer] getRoutingLevel}]
set used [dict create]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set used [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $used $layer]} {
    lappend problems "the VDD and VSS mesh has no wire on $layer"
  }
}
dict for {layer value} $used {
  if {[[$tech findLayer $layer] getRoutingLevel] > [tcl::mathfunc::max {*}$supply_levels]} {
    lappend problems "a supply wire lies on $layer"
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
