# Head floorplan: outline, macros, rows, taps, pins and power grid
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

read_kit SS $macros
read_verilog $::env(BUILD_DIR)/synth.v
link_design $design
read_sdc [level_sdc]

# Outline from the netlist
# Taps are counted with their planned spacing, since utilization includes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_db getWidth]) * [$tap_master_db getHeight] / $dbu / $dbu}]
set cell_area [expr {$cell_area * $cell_growth}]
set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set tap_area_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set core_width [expr {($cell_area + $macro_area + $tap_area_total) / $target_utilization / $core_height}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $width_grid]
set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
puts [format "outline: cells with growth %.1f um2, macros %.1f um2, taps %.1f um2, die %.3f x %.3f um, %d rows" \
  $cell_area $macro_area $tap_area_total $die_width $die_height $rows]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Tile buffer block
# Macro corners sit on a 2.16 um grid in y, which puts every M4 pin on a
# track and every macro edge on a row boundary.
set macro_grid_y 2.16
set tiles [instances_of $tile_master]
if {[llength $tiles] != 4} {
  error "expected 4 $tile_master, found [llength $tiles]"
}
set tile_width [expr {[[[lindex $tiles 0] getMaster] getWidth] / double($dbu)}]
set tile_height [expr {[[[lindex $tiles 0] getMaster] getHeight] / double($dbu)}]
set right_x [snap [expr {$core_x1 - $tile_width}] $width_grid]
set left_x [snap [expr {$right_x - $tile_channel - $tile_width}] $width_grid]
set bottom_y [snap_up [expr {$core_y0 + $stream_strip}] $macro_grid_y]
set top_y [expr {$bottom_y + $tile_height + $tile_stack_gap}]

place_macro -macro_name [[lindex $tiles 0] getName] -location [list $left_x $bottom_y] -orientation MY
place_macro -macro_name [[lindex $tiles 1] getName] -location [list $left_x $top_y] -orientation MY
place_macro -macro_name [[lindex $tiles 2] getName] -location [list $right_x $bottom_y] -orientation R0
place_macro -macro_name [[lindex $tiles 3] getName] -location [list $right_x $top_y] -orientation R0

# Descriptor store
# It stands near the read edge at the north end, pins facing east to the
# resolver and the fetch generator.
set descriptor [instances_of $descriptor_master]
if {[llength $descriptor] != 1} {
  error "expected one $descriptor_master, found [llength $descriptor]"
}
set descriptor [lindex $descriptor 0]
set descriptor_height [expr {[[$descriptor getMaster] getHeight] / double($dbu)}]
set descriptor_x [snap_up [expr {$core_x0 + $descriptor_margin}] $width_grid]
set descriptor_y [snap [expr {$core_y1 - $descriptor_margin - $descriptor_height}] $macro_grid_y]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation MY

foreach inst [concat $tiles [list $descriptor]] {
  $inst setPlacementStatus FIRM
}

# Stream output region
# The stream's output register and skid buffer stay in the strip along the
# stream edge, beside their pins. Left free, the placer pulls them to the north
# mouth of the channel, about 110 um from the stream edge.
set region [odb::dbRegion_create $block stream_out]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {round(($bottom_y - $macro_halo) * $dbu)}]
set group [odb::dbGroup_create $region stream_out]
foreach inst [$block getInsts] {
  if {[string match $stream_region_cells [$inst getName]]} {
    $group addInst $inst
  }
}
puts "stream region: [llength [$group getInsts]] cells"

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Power grid
source [file dirname [info script]]/pdn.tcl

# Clock pin
# The clock enters at the middle of the read edge, where the top's branch
# arrives.
set track_pitch 0.048
set track_offset 0.012
set clock_y [expr {$track_offset + round(($die_height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer_west -location [list 0 $clock_y] -pin_size {0.048 0.024} -force_to_die_boundary

# Stream pins
# They are spread evenly over the whole stream edge, on M5 tracks clear of the
# grid's M5 straps. At the top the lower heads are mirrored copies of the upper
# ones, so a pin stands at the same x in the heads on both sides of the stream
# band, and the pairwise merge there is sliced bit by bit between them.
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_south} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round($stream_pin_clearance * $dbu)}]
set free_x {}
for {set x [expr {$track_offset + ceil(($stream_pin_margin - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x <= $die_width - $stream_pin_margin} {set x [expr {$x + $track_pitch}]} {
  set x_dbu [expr {round($x * $dbu)}]
  set blocked 0
  foreach span $strap_spans {
    if {$x_dbu > [lindex $span 0] - $clearance && $x_dbu < [lindex $span 1] + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_x $x
  }
}
set stream_pins [stream_pin_order]
set pin_count [llength $stream_pins]
if {[llength $free_x] < $pin_count} {
  error "[llength $free_x] free M5 tracks on the stream edge for $pin_count pins"
}
set index 0
foreach name $stream_pins {
  set x [lindex $free_x [expr {round($index * ([llength $free_x] - 1) / double($pin_count - 1))}]]
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
  incr index
}
puts [format "stream pins: %d on %d free tracks, %.3f to %.3f um" $pin_count [llength $free_x] \
  [lindex $free_x 0] [lindex $free_x end]]

# Other pins
# Every other port takes the read edge.
constrain_pins
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

report_cells 2_floorplan
save_stage 2_floorplan
