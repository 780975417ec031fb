# Top power grid: M8 and M9 mesh under the bumps, M7 drops onto the heads, strips and rails, PLL supplies apart

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $pll_instance -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern $pll_instance -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# Bumps
# The M9 straps of each rail run under its bump columns, so the bump map sets
# their offset. Both rails repeat every bump pitch.
set bump_stream [open [file dirname [info script]]/bumps.toml]
set bump_text [read $bump_stream]
close $bump_stream
set bump_columns [dict create]
set net ""
foreach line [split $bump_text \n] {
  regexp {^sources\.(\w+) = \[} $line -> net
  foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend bump_columns $net $x
  }
}
dict for {net columns} $bump_columns {
  dict set bump_columns $net [lsort -real -unique $columns]
}
set bump_pitch 50.0
set mesh_width 1.6
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set vdd_column [lindex [dict get $bump_columns VDD] 0]
set vss_column [lindex [dict get $bump_columns VSS] 0]
if {abs(fmod($vss_column - $vdd_column + $bump_pitch, $bump_pitch) - $bump_pitch / 2) > 1e-6} {
  error "VDD and VSS bump columns are not half a pitch apart"
}
set mesh_offset [expr {fmod($vdd_column - $core_left, $bump_pitch) - $mesh_width / 2}]

# Core grid
# The mesh stops at the PLL ring, because the PLL grid below claims the ring
# as its halo on M8 and M9. M7 straps cross the heads and strips, where the
# macro grids below join them, and stack down onto the rails of the top's rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] -pitch $bump_pitch \
  -offset [expr {$bump_pitch / 4}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] -pitch $bump_pitch \
  -offset $mesh_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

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
set pll_box [[[ord::get_db_block] findInst $pll_instance] getBBox]
set pll_left [expr {[$pll_box xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
define_pdn_grid -name pll -voltage_domains CORE -macro -instances [list "^$pll_instance\$"] \
  -halo [list $pll_ring $pll_ring $pll_ring $pll_ring]
add_pdn_stripe -grid pll -layer M9 -width $mesh_width \
  -spacing [expr {[dict get $pll_bumps VSSA] - [dict get $pll_bumps VDDA] - $mesh_width}] -pitch [expr {2 * $pll_width}] \
  -offset [expr {[dict get $pll_bumps VDDA] - $pll_left - $mesh_width / 2}] -nets {VDDA VSSA}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The straps keep their full length, because the outer bumps lie beyond the
# last crossing of M8 and M9, where pdngen would trim them.
pdngen -skip_trim
