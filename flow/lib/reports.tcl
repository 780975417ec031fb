# Stage reports under build/<level>/reports/

proc report_file {stage what} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/${stage}_$what.rpt
}

# Utilization as sign-off counts it: cells, taps and macros over the core
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}

proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set summary [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0 area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr summary macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr summary taps
      continue
    }
    dict incr summary cells
    dict set summary area [expr {[dict get $summary area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob $name {
      SDF* - DFF* - ASYNC* { dict incr summary flops }
      BUF* { dict incr summary buffers }
    }
    switch -glob $name {
      *_75t_SL { dict incr summary SLVT }
      *_75t_L { dict incr summary LVT }
      *_75t_R { dict incr summary RVT }
    }
  }
  return $summary
}

proc report_cells {stage} {
  set summary [cell_summary]
  set cells [dict get $summary cells]
  set out [open [report_file $stage cells] w]
  puts $out [format "%-24s %10d" "cells (no taps)" $cells]
  puts $out [format "%-24s %10d" "flops" [dict get $summary flops]]
  puts $out [format "%-24s %10d" "buffers" [dict get $summary buffers]]
  puts $out [format "%-24s %10d" "taps" [dict get $summary taps]]
  puts $out [format "%-24s %10d" "macros" [dict get $summary macros]]
  puts $out [format "%-24s %10.1f" "cell area (um2)" [dict get $summary area]]
  foreach vt {LVT RVT SLVT} {
    puts $out [format "%-24s %10d %6.1f%%" $vt [dict get $summary $vt] [expr {100.0 * [dict get $summary $vt] / max($cells, 1)}]]
  }
  puts $out [format "%-24s %9.1f%%" "utilization" [expr {100.0 * [core_utilization]}]]
  close $out
  puts [exec cat [report_file $stage cells]]
}

proc report_timing_summary {stage} {
  set out [report_file $stage timing]
  report_tns > $out
  report_wns >> $out
  report_worst_slack -max >> $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
  report_checks -path_delay max -group_path_count 20 -format end >> $out
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 >> $out
  puts [exec head -20 $out]
}
