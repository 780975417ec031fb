# Top placement: port buffers, scan chains, timing-driven placement, repair and legalization
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../lib/placement.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/setup.tcl

read_top_kit SS
load_stage [stage_path 2_floorplan] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# buffer_ports passes over an input under case analysis, so scan_enable is
# freed while the buffers go in.
unset_case_analysis [get_ports scan_enable]
buffer_ports
set_case_analysis 0 [get_ports scan_enable]

# Scan chains and pins from a first placement
# The register-clock flops get a chain of their own, because in shift mode
# their tree runs about 350 ps ahead of the core tree.
global_placement -skip_io -density $place_density
set core_flops {}
set register_flops {}
foreach flop [scan_flops] {
  if {[clock_root $flop] eq $register_clock_root} {
    lappend register_flops $flop
  } else {
    lappend core_flops $flop
  }
}
puts "scan flops: [llength $core_flops] on the core tree, [llength $register_flops] on the register tree"
stitch_scan_chains [llength $scan_chains] $scan_stripe $scan_chains $core_flops
stitch_scan_chains 1 $scan_stripe [list $register_chain] $register_flops
place_top_pins

# Timing-driven placement
# At the stock step limit the fences diverged 300 iterations in (GPL-0307),
# once the placer's own repair had grown the cells by 15%, so the step grows
# more slowly here.
global_placement -timing_driven -density $place_density -max_phi_coef 1.02
save_stage 3_1_global_place

# Repair and legalization
# The func SDC holds scan_enable low, and the resizer leaves a constant net
# alone, so the case analysis is lifted while the enable tree is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 0 -repair_tns 100

# Port and repair buffers join no fence, nor does logic shared between fences.
# A cell of either kind that stands in a fence joins it, or legalization would
# push it out, up to 40 um from the ports of the east and north fences. A cell
# that the placer left over a head or strip joins the nearest fence within
# 30 um, because the stream band is fenced from edge to edge and the next free
# row can be 150 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fences {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set over_macro 0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set over_macro 1
      break
    }
  }
  set nearest ""
  set nearest_distance [expr {30 * $dbu}]
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance == 0 || ($over_macro && $distance <= $nearest_distance)} {
      set nearest $group
      set nearest_distance $distance
    }
    if {$distance == 0} {
      break
    }
  }
  if {$nearest ne ""} {
    $nearest addInst $inst
    incr adopted
  }
}
puts "fences took $adopted added cells"

# A few shared cells still stand over a head, more than the stock reach of
# 27 um from a free row.
legalize
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_cells 3_place
report_timing_summary 3_place
save_stage 3_place
