# Top floorplan: outline, heads, table strips, PLL corner, regions, rows, pins and power grid
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

read_top_kit SS
read_verilog $::env(BUILD_DIR)/synth.v
link_design $design
read_sdc [level_sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

# The SRAM instance sits inside its wrapper, one level down.
proc bank_instance {name} {
  set found [instances_of $::bank_master]
  set inst [lsearch -inline -glob [lmap bank $found {$bank getName}] "$name.*"]
  if {$inst eq ""} {
    error "no $::bank_master under $name"
  }
  return [instance $inst]
}

proc box_microns {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Outline from the views
lassign [master_size $head_master] head_width head_height
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $pll_master] pll_width pll_height
if {abs($head_height - $bank_height) > 0.01} {
  puts "note: head height $head_height um differs from the table strip's $bank_height um"
}
set row_block_height [expr {max($head_height, $bank_height)}]
set spine_width [expr {2 * $head_gap + 4 * $bank_width + 2 * $bank_channel}]
set die_width [snap_up [expr {2 * $core_margin + 2 * $head_width + $spine_width}] $width_grid]
set die_height [snap_up [expr {$south_band + 2 * $row_block_height + $stream_band + $north_band}] $row_height]
set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "outline: head %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um, aspect %.3f" \
  $head_width $head_height $spine_width $die_width $die_height $aspect]
if {$aspect > $max_aspect} {
  error [format "aspect ratio %.3f is over %.1f" $aspect $max_aspect]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Head and strip rows
# place_macro moves each macro by less than half a track so that its pins lie
# on the tracks. The lower row asks for half a track more than the south band,
# and the upper row half a track less than the stream band, so that neither
# band comes out taller or the ring shorter than planned.
set half_track 0.024
set lower_y [expr {$south_band + $half_track}]
set head_x(west) $core_x0
set spine_x0 [expr {$core_x0 + $head_width + $head_gap}]
set spine_x1 [expr {$spine_x0 + 4 * $bank_width + 2 * $bank_channel}]
set head_x(east) [expr {$spine_x1 + $head_gap}]
set strip_x [list $spine_x0 [expr {$spine_x0 + $bank_width + $bank_channel}] \
  [expr {$spine_x0 + 2 * $bank_width + $bank_channel}] [expr {$spine_x0 + 3 * $bank_width + 2 * $bank_channel}]]

foreach {name orient} $head_orient {
  set index [string index $name end]
  set lower [expr {$index >= 2}]
  set side [expr {$index % 2 ? "east" : "west"}]
  if {$lower} {
    place_macro -macro_name $name -location [list $head_x($side) $lower_y] -orientation $orient
  }
}
foreach {name orient} $bank_orient {
  set index [string index $name end]
  set lower [expr {$index >= 4}]
  if {$lower} {
    place_macro -macro_name [[bank_instance $name] getName] -location [list [lindex $strip_x [expr {$index % 4}]] $lower_y] \
      -orientation $orient
  }
}

set lower_top 0.0
set lower_boxes {}
foreach inst [concat [lmap name {u_head2 u_head3} {instance $name}] [lmap name {u_bank4 u_bank5 u_bank6 u_bank7} {bank_instance $name}]] {
  lappend lower_boxes [box_microns $inst]
  set lower_top [expr {max($lower_top, [lindex [box_microns $inst] 3])}]
}
set upper_y [expr {$lower_top + $stream_band - $half_track}]

# An upper macro whose snapped place leaves the band over the macro below it
# taller than planned goes down a track at a time.
proc place_upper {inst x orient} {
  global upper_y lower_boxes stream_band
  set y $upper_y
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    lassign [box_microns $inst] x0 y0 x1 y1
    set limit $y0
    foreach box $lower_boxes {
      lassign $box lx0 ly0 lx1 ly1
      if {$lx0 < $x1 && $x0 < $lx1} {
        set limit [expr {min($limit, $ly1 + $stream_band)}]
      }
    }
    if {$y0 <= $limit + 1e-6} {
      return
    }
    set y [expr {$y - 0.048}]
  }
  error "[$inst getName] leaves the stream band taller than $stream_band um"
}

foreach {name orient} $head_orient {
  set index [string index $name end]
  set side [expr {$index % 2 ? "east" : "west"}]
  if {$index < 2} {
    place_upper [instance $name] $head_x($side) $orient
  }
}
foreach {name orient} $bank_orient {
  set index [string index $name end]
  if {$index < 4} {
    place_upper [bank_instance $name] [lindex $strip_x $index] $orient
  }
}

set upper_bottom $die_height
set upper_top 0.0
foreach name {u_head0 u_head1} {
  lassign [box_microns [instance $name]] x0 y0 x1 y1
  set upper_bottom [expr {min($upper_bottom, $y0)}]
  set upper_top [expr {max($upper_top, $y1)}]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign [box_microns [bank_instance $name]] x0 y0 x1 y1
  set upper_bottom [expr {min($upper_bottom, $y0)}]
  set upper_top [expr {max($upper_top, $y1)}]
}
if {$upper_top > $core_y1} {
  error [format "the upper row ends at %.3f um, above the core at %.3f um" $upper_top $core_y1]
}
puts [format "rows: lower %.3f to %.3f um, stream band %.3f um, upper %.3f to %.3f um" \
  $south_band $lower_top [expr {$upper_bottom - $lower_top}] $upper_bottom $upper_top]

# PLL
set pll [instance $pll_instance]
lassign $pll_origin pll_x pll_y
set pll_y [expr {round($pll_y / $pll_track_y) * $pll_track_y}]
place_macro -macro_name $pll_instance -location [list $pll_x $pll_y] -orientation R0 -exact
lassign [box_microns $pll] pll_x0 pll_y0 pll_x1 pll_y1
set ring_x0 [expr {max(0.0, $pll_x0 - $pll_ring)}]
set ring_y0 [expr {max(0.0, $pll_y0 - $pll_ring)}]
set ring_x1 [expr {$pll_x1 + $pll_ring}]
set ring_y1 [expr {$pll_y1 + $pll_ring}]
if {$ring_y1 > $south_band + 1e-6} {
  error "the PLL ring reaches y $ring_y1 um, above the south band"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-out ring
# The rows in the ring are removed below, which keeps every cell and tap out.
# A placement blockage would do the same, but it breaks the global placer's
# fences (GPL-0305), so the ring has none.
proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The PLL's pins leave through an M4 corridor on the ring's east side, as wide
# as the pin column and half a micron more at each end. Every other layer up
# to M7 is blocked over the whole ring.
# Each pin's track keeps clear of the rails, whose via stacks under the M7
# straps put M4 pads on them east of the ring. Track assignment moves a net
# whose track meets such a pad to another track over its whole guide, and the
# detailed router then joins that track to the pin with an M3 jog in the ring.
set tech [[ord::get_db] getTech]
set corridor [$tech findLayer $pll_corridor_layer]
set rail_clearance [$corridor getWidth]
foreach rule [$corridor getTechLayerSpacingEolRules] {
  set rail_clearance [expr {max($rail_clearance, [$corridor getWidth] + [$rule getEolWithin])}]
}
set rail_clearance [expr {$rail_clearance / double($dbu)}]
set corridor_y0 $pll_y1
set corridor_y1 $pll_y0
set crowded {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  set corridor_y0 [expr {min($corridor_y0, [$box yMin] / double($dbu) - 0.5)}]
  set corridor_y1 [expr {max($corridor_y1, [$box yMax] / double($dbu) + 0.5)}]
  set track [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {fmod($track - $core_y0, $row_height)}]
  if {min($offset, $row_height - $offset) < $rail_clearance - 1e-6} {
    lappend crowded [format "%s (y %.3f um)" [[$iterm getMTerm] getName] $track]
  }
}
if {[llength $crowded] > 0} {
  error [format "PLL pins closer than %.3f um to a rail: %s" $rail_clearance [join $crowded ", "]]
}
for {set level 1} {$level <= [[$tech findLayer $top_routing_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getName] eq $pll_corridor_layer} {
    set pieces [list [list $ring_x0 $ring_y0 $ring_x1 $corridor_y0] [list $ring_x0 $corridor_y1 $ring_x1 $ring_y1] \
      [list $ring_x0 $corridor_y0 $pll_x1 $corridor_y1]]
  } else {
    set pieces [list [list $ring_x0 $ring_y0 $ring_x1 $ring_y1]]
  }
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [microns_to_dbu $x0] [microns_to_dbu $y0] [microns_to_dbu $x1] [microns_to_dbu $y1]
  }
}
puts [format "PLL at (%.3f, %.3f), ring (%.3f, %.3f) to (%.3f, %.3f), %s corridor y %.3f to %.3f um" \
  $pll_x0 $pll_y0 $ring_x0 $ring_y0 $ring_x1 $ring_y1 $pll_corridor_layer $corridor_y0 $corridor_y1]

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set ring_x1_dbu [microns_to_dbu $ring_x1]
set ring_y1_dbu [microns_to_dbu $ring_y1]
set site_dbu [microns_to_dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ring_y1_dbu || [$box xMin] >= $ring_x1_dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x_end [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set x_start [expr {[$core xMin] + int(ceil(double($ring_x1_dbu - [$core xMin]) / $site_dbu)) * $site_dbu}]
  set sites [expr {($x_end - $x_start) / $site_dbu}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient HORIZONTAL $sites $site_dbu
  }
}
# Keep-out under the channel mouths: each row that crosses a window loses the
# window's sites, as the PLL ring's rows do.
proc cut_row_window {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set site_dbu [microns_to_dbu $::site_width]
  set x0_dbu [microns_to_dbu $x0]
  set x1_dbu [microns_to_dbu $x1]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [microns_to_dbu $y0] || [$box yMin] >= [microns_to_dbu $y1] ||
        [$box xMax] <= $x0_dbu || [$box xMin] >= $x1_dbu} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr removed
    set left_sites [expr {($x0_dbu - $row_x0) / $site_dbu}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $left_sites $site_dbu
    }
    set right_x0 [expr {$row_x0 + int(ceil(double($x1_dbu - $row_x0) / $site_dbu)) * $site_dbu}]
    set right_sites [expr {($row_x1 - $right_x0) / $site_dbu}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x0 $y $orient HORIZONTAL $right_sites $site_dbu
    }
  }
  return $removed
}
foreach {x0 x1} [list [expr {$spine_x0 - $head_gap}] $spine_x0 $spine_x1 [expr {$spine_x1 + $head_gap}]] {
  set window [list [expr {$x0 - $mouth_keepout_reach}] [expr {$south_band - $mouth_keepout_depth}] \
    [expr {$x1 + $mouth_keepout_reach}] $south_band]
  set removed [cut_row_window {*}$window]
  puts [format "channel mouth keep-out (%.3f, %.3f) to (%.3f, %.3f): %d rows cut" {*}$window $removed]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Placement regions
# The read ingress takes the north band over the spine and the inner halves of
# the upper heads. Each pairwise stream merge takes the band between its two
# heads, where bit k of both heads' stream ports stands at the same x. The
# south band holds the registers between the ring and the spine, the final
# merge east of the spine, and the output stage at its east end.
set band_y0 $lower_top
set band_y1 $upper_bottom
set region_boxes [dict create]
dict set region_boxes read_ingress [list [list [expr {$spine_x0 - $head_width / 2}] $upper_top \
  [expr {$spine_x1 + $head_width / 2}] $core_y1]]
dict set region_boxes stream_west [list [list $core_x0 $band_y0 [expr {$spine_x0 - $head_gap}] $band_y1]]
dict set region_boxes stream_east [list [list [expr {$spine_x1 + $head_gap}] $band_y0 $core_x1 $band_y1]]
dict set region_boxes stream_center [list [list $spine_x0 $core_y0 [expr {$core_x1 - $output_stage_width}] $south_band]]
dict set region_boxes stream_output [list [list [expr {$core_x1 - $output_stage_width}] $core_y0 $core_x1 $south_band]]
dict set region_boxes registers [list [list $ring_x1 $core_y0 $spine_x0 $south_band]]

dict for {name patterns} $region_cells {
  set region [odb::dbRegion_create $block $name]
  foreach box [dict get $region_boxes $name] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [microns_to_dbu $x0] [microns_to_dbu $y0] [microns_to_dbu $x1] [microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
}

# Regions are fences, so each also takes the logic that feeds only its own
# cells, its SRAMs or its ports. Without it a register's next-state logic would
# be pushed out of the fence and away from the register.
set port_groups [dict create]
foreach bterm [$block getBTerms] {
  foreach {pattern name} [list $read_ports read_ingress $stream_ports stream_output reg_* registers] {
    if {[string match $pattern [$bterm getName]]} {
      dict set port_groups [$bterm getName] [$block findGroup $name]
    }
  }
}
proc load_group {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : $group}]
}

set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  lappend pending $inst
}
set changed 1
while {$changed} {
  set changed 0
  set left {}
  foreach inst $pending {
    set owner ""
    set shared 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set groups [lmap bterm [$net getBTerms] {expr {[dict exists $port_groups [$bterm getName]] ? [dict get $port_groups [$bterm getName]] : ""}}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend groups [load_group [$load getInst]]
        }
      }
      foreach group $groups {
        if {$group eq "" || ($owner ne "" && $group ne $owner)} {
          set shared 1
          break
        }
        set owner $group
      }
    }
    if {$shared || $owner eq ""} {
      lappend left $inst
    } else {
      $owner addInst $inst
      set changed 1
    }
  }
  set pending $left
}
foreach group [$block getGroups] {
  puts "region [$group getName]: [llength [$group getInsts]] cells"
}

# Pins
place_top_pins

# Power grid
source [file dirname [info script]]/pdn.tcl

report_cells 2_floorplan
save_stage 2_floorplan
