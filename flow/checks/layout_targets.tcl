# Layout targets of the specification on a final database, one level a session
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl

# Targets
set max_aspect 1.3
set utilization_range {0.520 0.540}
set max_channel 12.0
set max_slvt_share 0.32
set pll_ring 10.0
set supply_voltage 0.63
set pll_current 0.004
set max_supply_drop 0.02

set head_master cde_head
set bank_master fakeram7_2048x39
set pll_master cde_pll
set level $::env(LEVEL)
set items [dict create cde_head {partition_utilization slvt_share} \
  cde_top {aspect_ratio channel_width slvt_share keep_out vdda_drop}]

set passed 0
set failed 0

proc result {item ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $item $text"
  } else {
    incr ::failed
    puts "FAIL $item $text"
  }
}

proc finish {} {
  puts "layout targets of $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc point {x y} {
  return "([microns $x], [microns $y])"
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# At most five offenders on the FAIL line, and the count
proc listing {problems} {
  set text [join [lrange $problems 0 4] "; "]
  if {[llength $problems] > 5} {
    append text "; and [expr {[llength $problems] - 5}] more"
  }
  return $text
}

# Standard cells and SLVT cells of a block, with taps, fill, decaps and macros left out
proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc slvt_result {name slvt cells} {
  if {$cells == 0} {
    result slvt_share 0 "$name has no standard cells"
    return
  }
  set share [expr {double($slvt) / $cells}]
  result slvt_share [expr {$share <= $::max_slvt_share}] [format "%s %.1f%% (%d of %d cells), limit %.0f%%" \
    $name [expr {100 * $share}] $slvt $cells [expr {100 * $::max_slvt_share}]]
}

# Every wire, special wire and via of a net as {layers box}. A via is given on
# its bottom and top layers.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc net_shapes {net} {
  global path_iterator wire_path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [via_layers [expr {$via eq "NULL" ? [$shape getVia] : $via}]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        lappend shapes [list $layers [box_of $shape]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layers [via_layers [expr {$via eq "NULL" ? [$box getBlockVia] : $via}]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes [list $layers [box_of $box]]
    }
  }
  return $shapes
}

# Load
set database $::env(DATABASE)
if {![file exists $database]} {
  foreach item [dict get $items $level] {
    result $item 0 "no database at $database"
  }
  finish
}
if {$level eq "cde_top"} {
  # Liberty sets the units that the power grid analysis needs. The PLL's own
  # Liberty is left out on purpose, because with it analyze_power_grid adds the
  # Liberty power to the figure set below and doubles the PLL current.
  read_kit SS $bank_master
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Head: utilization and SLVT share
if {$level eq "cde_head"} {
  set utilization [core_utilization]
  lassign $utilization_range low high
  result partition_utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% (cells, taps and macros over the core), target %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

  slvt_result cde_head {*}[slvt_count $block]
  finish
}

# Outline
set die [$block getDieArea]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
result aspect_ratio [expr {$aspect <= $max_aspect}] [format "%.3f (%s x %s um), limit %.1f" \
  $aspect [microns [$die dx]] [microns [$die dy]] $max_aspect]

# Macros
set channel_macros {}
set macros {}
set pll ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {$master in [list $head_master $bank_master]} {
    lappend channel_macros $inst
  } elseif {$master eq $pll_master} {
    lappend pll $inst
  }
}

# Channels
# A channel is a gap between two facing macro edges, a head or a table strip,
# whose spans overlap with no other macro between them, or between such an
# edge and the die edge. Plain channels lie between partitions and carry no
# logic of the top: head to head, head to strip, a head's margin to the die
# edge, and the stream band between the rows. The band holds the pairwise
# stream merges, but the specification holds it to the plain channel limit.
# The bank channels between strips hold the bank controllers and are sized by
# the floorplan, and a die-edge gap with rows in it is a band for the top's
# logic (north ingress, south band), so both are listed and not judged.
proc head {inst} {
  return [expr {[[$inst getMaster] getName] eq $::head_master}]
}

proc has_rows {box} {
  foreach row [$::block getRows] {
    if {[overlaps [box_of [$row getBBox]] $box]} {
      return 1
    }
  }
  return 0
}

proc clear_gap {box ends} {
  foreach other $::macros {
    if {$other ni $ends && [overlaps [box_of [$other getBBox]] $box]} {
      return 0
    }
  }
  return 1
}

set heads {}
set strips {}
foreach inst $channel_macros {
  if {[head $inst]} {
    lappend heads $inst
  } else {
    lappend strips $inst
  }
}

# Each channel is {name width kind box}
set channels {}
set band_pairs 0
foreach first $channel_macros {
  lassign [box_of [$first getBBox]] ax0 ay0 ax1 ay1
  set name [$first getName]
  foreach second $channel_macros {
    lassign [box_of [$second getBBox]] bx0 by0 bx1 by1
    set pair "$name/[$second getName]"
    set heads_on_pair [expr {[head $first] + [head $second]}]
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      if {[clear_gap $gap [list $first $second]]} {
        lappend channels [list $pair [expr {$bx0 - $ax1}] [expr {$heads_on_pair ? "plain" : "bank channel"}] $gap]
      }
    }
    if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      if {[clear_gap $gap [list $first $second]]} {
        lappend channels [list $pair [expr {$by0 - $ay1}] "plain, stream band" $gap]
        if {$heads_on_pair == 2} {
          incr band_pairs
        }
      }
    }
  }

  lassign [box_of $die] dx0 dy0 dx1 dy1
  foreach side {west east south north} gap [list [list $dx0 $ay0 $ax0 $ay1] [list $ax1 $ay0 $dx1 $ay1] \
    [list $ax0 $dy0 $ax1 $ay0] [list $ax0 $ay1 $ax1 $dy1]] {
    lassign $gap gx0 gy0 gx1 gy1
    if {[clear_gap $gap [list $first]]} {
      set kind [expr {[head $first] && ![has_rows $gap] ? "plain" : "logic band"}]
      set width [expr {$side in {west east} ? $gx1 - $gx0 : $gy1 - $gy0}]
      lappend channels [list "$name/$side die edge" $width $kind $gap]
    }
  }
}

set plain 0
set widest 0
set problems {}
foreach channel $channels {
  lassign $channel name width kind gap
  lassign $gap gx0 gy0 gx1 gy1
  puts [format "channel %-32s %8s um  %-18s %s to %s" $name [microns $width] $kind [point $gx0 $gy0] [point $gx1 $gy1]]
  if {[string match plain* $kind]} {
    incr plain
    set widest [expr {max($widest, $width)}]
    if {$width > round($max_channel * $dbu)} {
      lappend problems "$name [microns $width] um"
    }
  }
}
if {[llength $heads] != 4 || [llength $strips] != 8} {
  result channel_width 0 "found [llength $heads] heads and [llength $strips] table strips, expected 4 and 8"
} elseif {$band_pairs != 2} {
  result channel_width 0 "found the stream band between $band_pairs pairs of upper and lower heads, expected 2"
} elseif {[llength $problems]} {
  result channel_width 0 "[llength $problems] of $plain plain channels over $max_channel um: [listing $problems]"
} else {
  result channel_width 1 "widest of $plain plain channels [microns $widest] um, limit $max_channel um"
}

# SLVT share
# The design counts every head instance with the cells of the head database.
lassign [slvt_count $block] top_slvt top_cells
slvt_result cde_top $top_slvt $top_cells
set head_database ""
if {[info exists ::env(HEAD_DATABASE)]} {
  set head_database $::env(HEAD_DATABASE)
}
if {![file exists $head_database]} {
  result slvt_share 0 "design: no head database at '$head_database'"
} else {
  set head_db [odb::dbDatabase_create]
  odb::read_db $head_db $head_database
  lassign [slvt_count [[$head_db getChip] getBlock]] head_slvt head_cells
  set copies [llength $heads]
  slvt_result "design (top and $copies heads)" [expr {$top_slvt + $copies * $head_slvt}] \
    [expr {$top_cells + $copies * $head_cells}]
}

# PLL keep-out
# The ring is the PLL's box grown by the ring width. Where the die edge cuts it
# nothing can stand anyway, so it is clipped to the die.
if {[llength $pll] != 1} {
  foreach part {cells signal_wires pll_nets core_supply analog_supply} {
    result keep_out 0 "$part: found [llength $pll] instances of $pll_master, expected 1"
  }
  result vdda_drop 0 "VDDA: no single $pll_master instance"
  result vdda_drop 0 "VSSA: no single $pll_master instance"
  finish
}
set pll_box [box_of [$pll getBBox]]
set ring_width [expr {round($pll_ring * $dbu)}]
lassign $pll_box px0 py0 px1 py1
lassign [box_of $die] dx0 dy0 dx1 dy1
set ring [list [expr {max($dx0, $px0 - $ring_width)}] [expr {max($dy0, $py0 - $ring_width)}] \
  [expr {min($dx1, $px1 + $ring_width)}] [expr {min($dy1, $py1 + $ring_width)}]]
lassign $ring rx0 ry0 rx1 ry1
puts "keep-out: [$pll getName] [point $px0 $py0] to [point $px1 $py1], ring [point $rx0 $ry0] to [point $rx1 $ry1]"

set problems {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [box_of [$inst getBBox]] $ring]} {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) at [point {*}[lrange [box_of [$inst getBBox]] 0 1]]"
  }
}
result keep_out [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
  "cells: [llength $problems] in the ring: [listing $problems]" : "cells: no instance in the ring"}]

# PLL nets, supplies and everything else
set pll_nets [dict create]
set analog_nets {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend analog_nets $net
  } else {
    dict lappend pll_nets $net $iterm
  }
}

set signal_problems {}
set core_problems {}
set core_shapes 0
foreach net [$block getNets] {
  if {$net in $analog_nets || [dict exists $pll_nets $net]} {
    continue
  }
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach shape [net_shapes $net] {
    lassign $shape layers box
    if {$supply} {
      incr core_shapes
    }
    if {![overlaps $box $ring]} {
      continue
    }
    set text "[$net getName] on [join $layers /] [point {*}[lrange $box 0 1]] to [point {*}[lrange $box 2 3]]"
    if {$supply} {
      lappend core_problems $text
    } else {
      lappend signal_problems $text
    }
  }
}
result keep_out [expr {[llength $signal_problems] == 0}] [expr {[llength $signal_problems] ? \
  "signal_wires: [llength $signal_problems] shapes of other nets over the PLL or the ring: [listing $signal_problems]" : \
  "signal_wires: none but the PLL's own nets over the PLL and the ring"}]
if {$core_shapes == 0} {
  lappend core_problems "no VDD or VSS wire in the layout"
}
result keep_out [expr {[llength $core_problems] == 0}] [expr {[llength $core_problems] ? \
  "core_supply: [listing $core_problems]" : "core_supply: no wire of VDD or VSS in the ring, of $core_shapes"}]

# A PLL net crosses the ring once on one straight track, from outside the ring
# to its pin, and runs no further over the macro than the pin. Pieces of the
# run may overlap (router patches), but they stay on one layer and one track.
proc pll_net_problem {net pin} {
  global ring pll_box dbu
  lassign $pin qx0 qy0 qx1 qy1
  lassign $pll_box px0 py0 px1 py1
  lassign $ring rx0 ry0 rx1 ry1
  set reach [expr {round(0.1 * $dbu)}]

  # Run along x for a pin on the east or west edge, along y otherwise
  if {$qx1 == $px1} {
    lassign [list 0 1 $qx0 $qx1 $qy0 $qy1 $rx1] axis outward pin0 pin1 side0 side1 ring_edge
  } elseif {$qx0 == $px0} {
    lassign [list 0 -1 $qx0 $qx1 $qy0 $qy1 $rx0] axis outward pin0 pin1 side0 side1 ring_edge
  } elseif {$qy1 == $py1} {
    lassign [list 1 1 $qy0 $qy1 $qx0 $qx1 $ry1] axis outward pin0 pin1 side0 side1 ring_edge
  } elseif {$qy0 == $py0} {
    lassign [list 1 -1 $qy0 $qy1 $qx0 $qx1 $ry0] axis outward pin0 pin1 side0 side1 ring_edge
  } else {
    return "has its pin inside the macro, on no edge"
  }

  set track {}
  set spans {}
  foreach shape [net_shapes $net] {
    lassign $shape layers box
    if {![overlaps $box $ring]} {
      continue
    }
    lassign $box sx0 sy0 sx1 sy1
    if {[llength $layers] > 1} {
      set cx [expr {($sx0 + $sx1) / 2}]
      set cy [expr {($sy0 + $sy1) / 2}]
      if {$cx > $rx0 && $cx < $rx1 && $cy > $ry0 && $cy < $ry1 && ![overlaps $box $pin]} {
        return "has a via at [point $cx $cy] in the ring"
      }
      continue
    }
    lassign [expr {$axis ? [list $sx0 $sx1 $sy0 $sy1] : [list $sy0 $sy1 $sx0 $sx1]}] a0 a1 s0 s1
    if {$track eq ""} {
      set track [list [lindex $layers 0] $a0 $a1]
    }
    lassign $track layer t0 t1
    if {[lindex $layers 0] ne $layer || $a0 >= $t1 || $a1 <= $t0} {
      return "leaves its track in the ring at [point $sx0 $sy0] on [lindex $layers 0]"
    }
    set track [list $layer [expr {max($t0, $a0)}] [expr {min($t1, $a1)}]]
    lappend spans [list $s0 $s1]
  }
  if {$track eq ""} {
    return "has no wire in the ring"
  }
  lassign $track layer t0 t1
  if {$t1 <= $side0 || $t0 >= $side1} {
    return "runs on a track beside its pin"
  }

  # Pieces along the track joined into one run
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] run0 run1
  foreach span [lrange $spans 1 end] {
    lassign $span s0 s1
    if {$s0 > $run1} {
      return "has a gap in its run at [microns $run1] um on $layer"
    }
    set run1 [expr {max($run1, $s1)}]
  }
  set run "run [microns $run0] to [microns $run1] um on $layer"
  if {$outward > 0 && ($run1 < $ring_edge || $run0 < $pin0 - $reach || $run0 > $pin1)} {
    return "does not run straight from its pin out of the ring ($run)"
  }
  if {$outward < 0 && ($run0 > $ring_edge || $run1 > $pin1 + $reach || $run1 < $pin0)} {
    return "does not run straight from its pin out of the ring ($run)"
  }
  return ""
}

set problems {}
dict for {net iterms} $pll_nets {
  if {[llength $iterms] > 1} {
    lappend problems "[$net getName] reaches [llength $iterms] PLL pins"
    continue
  }
  set problem [pll_net_problem $net [box_of [[lindex $iterms 0] getBBox]]]
  if {$problem ne ""} {
    lappend problems "[$net getName] $problem"
  }
}
if {[dict size $pll_nets] == 0} {
  lappend problems "no net reaches a PLL signal pin"
}
result keep_out [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
  "pll_nets: [llength $problems] of [dict size $pll_nets] PLL nets: [listing $problems]" : \
  "pll_nets: each of [dict size $pll_nets] PLL nets crosses the ring once, straight to its pin"}]

# VDDA and VSSA stay inside the keep-out
set problems {}
foreach net $analog_nets {
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    lappend problems "[$net getName] has no wire"
  }
  foreach shape $shapes {
    lassign $shape layers box
    if {![inside $box $ring]} {
      lappend problems "[$net getName] on [join $layers /] [point {*}[lrange $box 0 1]] to [point {*}[lrange $box 2 3]] leaves the ring"
    }
  }
}
if {[llength $analog_nets] != 2} {
  lappend problems "[llength $analog_nets] supply nets on the PLL, expected VDDA and VSSA"
}
result keep_out [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
  "analog_supply: [listing $problems]" : "analog_supply: [join [lmap net $analog_nets {$net getName}] { and }] stay inside the ring"}]

# VDDA and VSSA drop
# The PLL draws its current from its supply pins, and each supply is fed at the
# points of its bump in the bump map, every point a square as wide as the strap
# under it. The points must lie on the net's wires, because the analysis would
# otherwise join them to the nearest node.
set_layers_rc
set out_dir [file dirname $database]/layout_targets
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}
file mkdir $out_dir
set bump_file [file dirname [info script]]/../cde_top/bumps.toml
if {[info exists ::env(BUMPS)]} {
  set bump_file $::env(BUMPS)
}
set bump_points [dict create]
if {[file exists $bump_file]} {
  set stream [open $bump_file]
  set net_name ""
  foreach line [split [read $stream] \n] {
    regexp {^sources\.(\w+) = \[} $line -> net_name
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line] {
      dict lappend bump_points $net_name [list $layer $x $y]
    }
  }
  close $stream
}
set_pdnsim_inst_power -inst [$pll getName] -power [expr {$pll_current * $supply_voltage}]
set pll_liberty [llength [get_lib_cells -quiet */$pll_master]]

foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  set voltage [expr {$net_name eq "VDDA" ? $supply_voltage : 0.0}]
  if {$net eq "NULL" || $net ni $analog_nets} {
    result vdda_drop 0 "$net_name: no such net on the PLL's supply pins"
    continue
  }
  if {$pll_liberty} {
    result vdda_drop 0 "$net_name: the $pll_master Liberty is loaded, so the analysis would count the PLL current twice"
    continue
  }
  if {![dict exists $bump_points $net_name]} {
    result vdda_drop 0 "$net_name: no feed points in $bump_file"
    continue
  }
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    result vdda_drop 0 "$net_name: the net has no wire"
    continue
  }
  set sources {}
  set missing {}
  foreach feed [dict get $bump_points $net_name] {
    lassign $feed layer x y
    set fx [expr {round($x * $dbu)}]
    set fy [expr {round($y * $dbu)}]
    set width 0
    foreach shape $shapes {
      lassign $shape layers box
      lassign $box sx0 sy0 sx1 sy1
      if {$layers eq [list $layer] && $fx >= $sx0 && $fx <= $sx1 && $fy >= $sy0 && $fy <= $sy1} {
        set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
        break
      }
    }
    if {$width == 0} {
      lappend missing "($x, $y) on $layer"
    }
    lappend sources "$x,$y,[microns $width],$voltage"
  }
  if {[llength $missing]} {
    result vdda_drop 0 "$net_name: [llength $missing] feed points lie on no wire of the net: [listing $missing]"
    continue
  }
  set source_file $out_dir/$net_name.sources
  set stream [open $source_file w]
  puts $stream [join $sources \n]
  close $stream

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set report ""
  set command [list analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out_dir/$net_name.voltage.csv \
    -error_file $out_dir/$net_name.errors.txt]
  if {[catch {tee -variable report $command} message]} {
    result vdda_drop 0 "$net_name: analyze_power_grid failed: $message"
    continue
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> power] || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop] \
    || ![string is double -strict $power] || ![string is double -strict $drop]} {
    result vdda_drop 0 "$net_name: no total power or worst drop in the analysis report"
    continue
  }
  set expected [expr {$pll_current * $supply_voltage}]
  if {abs($power - $expected) > 0.01 * $expected} {
    result vdda_drop 0 [format "%s: the analysis draws %.3f mW, not the PLL's %.3f mW" $net_name [expr {1e3 * $power}] \
      [expr {1e3 * $expected}]]
    continue
  }
  set share [expr {$drop / $supply_voltage}]
  result vdda_drop [expr {$share <= $max_supply_drop}] [format "%s %.2f%% (%.2f mV at %.0f mA from %d feed points), limit %.0f%%" \
    $net_name [expr {100 * $share}] [expr {1e3 * $drop}] [expr {1e3 * $pll_current}] [llength $sources] \
    [expr {100 * $max_supply_drop}]]
}

finish
