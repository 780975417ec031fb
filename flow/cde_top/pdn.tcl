# Top power grid: M8 and M9 mesh under the bumps, M7 drops onto the heads, strips and rails, PLL supplies apart

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $pll_instance -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern $pll_instance -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# Bumps
# The M9 straps of each rail run under its bump columns, and the M8 straps line
# up with its bump rows, so the bump map sets both offsets. Both rails repeat
# every bump pitch, offset by half a pitch in x and y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_stream [open [file dirname [info script]]/bumps.toml]
set bump_text [read $bump_stream]
close $bump_stream
set bump_columns [dict create]
set bump_heights [dict create]
set net ""
foreach line [split $bump_text \n] {
  regexp {^sources\.(\w+) = \[} $line -> net
  foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend bump_columns $net $x
    dict lappend bump_heights $net $y
  }
}
dict for {net columns} $bump_columns {
  dict set bump_columns $net [lsort -real -unique $columns]
  dict set bump_heights $net [lsort -real -unique [dict get $bump_heights $net]]
}
set bump_pitch 50.0
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# A pad's points span less than half a pitch, and its centre is their middle.
proc first_bump_row {net} {
  set heights [dict get $::bump_heights $net]
  set low [lindex $heights 0]
  set high $low
  foreach y $heights {
    if {$y - $low < $::bump_pitch / 2} {
      set high $y
    }
  }
  return [expr {($low + $high) / 2}]
}

set vdd_column [lindex [dict get $bump_columns VDD] 0]
set vss_column [lindex [dict get $bump_columns VSS] 0]
set vdd_row [first_bump_row VDD]
set vss_row [first_bump_row VSS]
foreach {first second} [list $vdd_column $vss_column $vdd_row $vss_row] {
  if {abs(fmod($second - $first + $bump_pitch, $bump_pitch) - $bump_pitch / 2) > 1e-6} {
    error "VDD and VSS bumps are not half a pitch apart"
  }
}

# Mesh
# M9 is thin (0.4 ohm a square), and static analysis joins the stretch of an
# M9 strap between two M8 crossings only to the crossing above it. With one M8
# crossing a bump pitch, each pad fed the mesh through 31 um of a 1.6 um strap,
# 55 mV in run top-route-415003c. Each bump column now gets one M9 strap of
# the widest size allowed (2 um), centred on its pads, and M8 has seven straps
# of each rail a bump pitch, so that one of them passes under the lowest,
# middle and highest point of every pad. M8 also carries the current sideways
# from the bump columns, mostly to the heads, so its straps are 2 um wide, the
# limit, and 1.57 um apart, above the 1 um that wide metal needs.
set top_width 2.0
set top_offset [expr {fmod($vdd_column - $core_left, $bump_pitch)}]
set mesh_pitch [expr {$bump_pitch / 7}]
set mesh_width 2.0
set mesh_offset [expr {fmod($vdd_row - $core_bottom, $mesh_pitch)}]

# PLL ring on M8
# The PLL grid's halo keeps M8 straps out only where they pass over the macro
# itself, so the rest of the ring is blocked on M8 before the grid is built.
set pll_box [[$block findInst $pll_instance] getBBox]
set ring_margin [expr {round($pll_ring * $dbu)}]
set ring_x0 [expr {max(0, [$pll_box xMin] - $ring_margin)}]
set ring_y0 [expr {max(0, [$pll_box yMin] - $ring_margin)}]
set ring_x1 [expr {[$pll_box xMax] + $ring_margin}]
set ring_y1 [expr {[$pll_box yMax] + $ring_margin}]
set mesh_layer [[ord::get_db_tech] findLayer M8]
foreach piece [list [list $ring_x0 $ring_y0 $ring_x1 [$pll_box yMin]] [list $ring_x0 [$pll_box yMax] $ring_x1 $ring_y1] \
  [list $ring_x0 [$pll_box yMin] [$pll_box xMin] [$pll_box yMax]] [list [$pll_box xMax] [$pll_box yMin] $ring_x1 [$pll_box yMax]]] {
  odb::dbObstruction_create $block $mesh_layer {*}$piece
}

# Core grid
# The mesh stops at the PLL ring. M7 straps cross the heads and strips, where
# the macro grids below join them, and stack down onto the rails of the top's
# rows.
set rail_width 0.544
set rail_pitch 10.8
set rail_offset 2.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $rail_width -spacing [expr {$rail_pitch / 2 - $rail_width}] -pitch $rail_pitch \
  -offset $rail_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$bump_pitch / 2 - $top_width}] -pitch $bump_pitch \
  -offset $top_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts a layer: with arrays as wide as the strap, each stack's M3 and M5
# pads (0.49 um) closed every vertical track under the strap, and 55 of the 63
# router markers of release run 1.0 lay at the strap columns.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Extra M7 straps
# Each one is moved away from where it was asked for, a step at a time, until
# it keeps 0.5 um from every other strap.
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set rail_straps [dict create VDD {} VSS {}]
for {set x [expr {$core_left + $rail_offset}]} {$x < $core_right} {set x [expr {$x + $rail_pitch}]} {
  dict lappend rail_straps VDD $x
  dict lappend rail_straps VSS [expr {$x + $rail_pitch / 2}]
}

proc nearest_strap {net x} {
  set distance inf
  foreach strap [dict get $::rail_straps $net] {
    set distance [expr {min($distance, abs($strap - $x))}]
  }
  return $distance
}

proc add_rail_strap {net x step} {
  for {set attempt 0} {$attempt < 50} {incr attempt} {
    if {min([nearest_strap VDD $x], [nearest_strap VSS $x]) >= $::rail_width + 0.5} {
      add_pdn_stripe -grid core -layer M7 -width $::rail_width -pitch $::rail_pitch -offset [expr {$x - $::core_left}] \
        -number_of_straps 1 -nets $net
      dict lappend ::rail_straps $net $x
      return
    }
    set x [expr {$x + $step}]
  }
  error "no room for an extra $net strap on M7 near x $x um"
}

# Static analysis draws a hardened block's current at the middle of each of
# its supply pin shapes, so a head's M6 pins carry the whole current sideways
# from its centre line to the nearest M7 strap of their rail. On the east
# heads that strap stood 4.4 um away for VDD, which cost 7 mV. Each rail that
# has no strap within 1.2 um of a head's centre gets one beside it, VDD to the
# west and VSS to the east.
set head_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $head_master} {
    set box [$inst getBBox]
    lappend head_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
foreach centre [lsort -real -unique $head_centres] {
  if {[nearest_strap VDD $centre] > 1.2} {
    add_rail_strap VDD [expr {$centre - 0.6}] -0.064
  }
  if {[nearest_strap VSS $centre] > 1.2} {
    add_rail_strap VSS [expr {$centre + 0.6}] 0.064
  }
}

# The rows of a bank channel are 10 um wide, so the regular pitch leaves one
# strap of each rail over them, and a rail can hang from a strap at one end.
# The VDD rails hung 9 and 9.7 um, and the spine's clock buffers at their far
# end dropped 11 mV. The VSS rails hung 5.7 and 6.4 um and dropped less than
# the heads. Each end of the rows that lies more than 8 um from a strap of its
# rail over the rows gets one near it.
set bank_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bank_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set bank_spans [lsort -real -index 0 -unique $bank_spans]
set channel_reach 8.0
foreach west [lrange $bank_spans 0 end-1] east [lrange $bank_spans 1 end] {
  set row_west [expr {[lindex $west 1] + $macro_halo}]
  set row_east [expr {[lindex $east 0] - $macro_halo}]
  if {$row_east - $row_west < $rail_pitch / 2} {
    continue
  }
  foreach net {VDD VSS} {
    set over {}
    foreach strap [dict get $rail_straps $net] {
      if {$strap > $row_west + $rail_width / 2 && $strap < $row_east - $rail_width / 2} {
        lappend over $strap
      }
    }
    set over [lsort -real $over]
    if {[llength $over] == 0 || [lindex $over 0] - $row_west > $channel_reach} {
      add_rail_strap $net [expr {$row_west + $rail_width}] 0.064
    }
    if {[llength $over] == 0 || $row_east - [lindex $over end] > $channel_reach} {
      add_rail_strap $net [expr {$row_east - $rail_width}] -0.064
    }
  }
}

# Heads
# A head brings its supply on M6 straps, which the M7 straps above take.
define_pdn_grid -name head -voltage_domains CORE -macro -cells $head_master -halo {0 0 0 0}
add_pdn_connect -grid head -layers {M6 M7} -cut_pitch 0.078

# Table strips
# The SRAMs carry their supply on horizontal M4 bars, 0.768 um apart for each
# rail. The M7 straps of the core grid cross every bar over a strip, and a via
# stack at each crossing takes the bar up. Straps on M5 would run parallel to
# the M7 ones and never meet them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M4 M7} -cut_pitch 0.078

# PLL supplies
# VDDA and VSSA each get one M9 strap under their bump, across the macro's M8
# pins. The ring is the grid's halo, so no core strap enters it.
set pll_bumps [dict create]
foreach net {VDDA VSSA} {
  dict set pll_bumps $net [lindex [dict get $bump_columns $net] 0]
}
set pll_left [expr {[$pll_box xMin] / double($dbu)}]
set pll_strap_width 1.6
define_pdn_grid -name pll -voltage_domains CORE -macro -instances [list "^$pll_instance\$"] \
  -halo [list $pll_ring $pll_ring $pll_ring $pll_ring]
add_pdn_stripe -grid pll -layer M9 -width $pll_strap_width \
  -spacing [expr {[dict get $pll_bumps VSSA] - [dict get $pll_bumps VDDA] - $pll_strap_width}] -pitch [expr {2 * $pll_width}] \
  -offset [expr {[dict get $pll_bumps VDDA] - $pll_left - $pll_strap_width / 2}] -nets {VDDA VSSA}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The straps keep their full length, because the outer bumps lie beyond the
# last crossing of M8 and M9, where pdngen would trim them.
pdngen -skip_trim
