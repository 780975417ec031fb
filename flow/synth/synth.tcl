# Yosys synthesis of one level, run as: yosys -c flow/synth/synth.tcl
yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set period $::env(CLOCK_PERIOD_PS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/reports

# Libraries
# Logic and flops are mapped to LVT at the slow corner. RVT and SLVT come in
# later through repair, so the SLVT share stays under control.
set vt L
set std_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend std_libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

foreach lib [concat $std_libs [list $seq_lib]] {
  read_liberty -lib $lib
}
read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Elaboration
set slang_args [list --top $top --best-effort-hierarchy]
if {[info exists ::env(BLACK_BOXES)]} {
  foreach module $::env(BLACK_BOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, per module for the report
synth -top $top -run :fine
tee -q -o $out/reports/synth_modules.rpt stat

# Flat mapping
flatten

# Reset synchronizer stages
# Each head and port has a reset flop of its own beside it. Their inputs are
# equal, so they are kept, or they would merge into one flop whose net crosses
# the die.
select -set reset_stages {w:*u_reset_ctrl.*stage*} {%ci1} {t:$adff} {%i}
setattr -set keep 1 @reset_stages

opt -full
if {$::env(CLOCK_GATING)} {
  clockgate -pos ICGx1_ASAP7_75t_$vt ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATING_MIN_FLOPS)
}
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops
# DFFHQNx1 is the only plain flop with a scan twin (SDFHx1); DFFHQx4 has none.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_N_} 01
splitnets
renames -wire {t:$_DFF_*}
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* -dont_use *DFFHQNx3* -dont_use *DFFL*
opt -purge

# Combinational logic
# No adder cells: the carry chains are Kogge-Stone trees, which ABC maps for delay.
set abc_args {}
foreach lib $std_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*} {
  lappend abc_args -dont_use $pattern
}
abc -D [expr {int($period * $::env(ABC_DELAY_FRACTION))}] {*}$abc_args
opt_clean -purge

# Scan flops
# SDFHx1 follows DFFHQNx1 exactly in the Liberty (QN carries D), so the swap
# needs no inverter. SE goes to scan_enable and SI stays open until the chains
# are stitched by location after global placement.
techmap -map $::env(FLOW_DIR)/synth/scan_map.v
opt_clean
set scan_cells [tee -q -s result.string select -list t:SDFHx1_ASAP7_75t_$vt]
set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_*]
yosys cd $top
foreach name [concat $scan_cells $gates] {
  set cell [lindex [split $name /] end]
  connect -port $cell SE scan_enable
}
yosys cd ..

# Netlist clean-up
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
check -assert

# Reports
set stat_args {}
foreach lib [concat $std_libs [list $seq_lib] [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.rpt stat {*}$stat_args
set report [open $out/reports/synth_stat.rpt]
set stat [read $report]
close $report

# Cell count summary
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set areas [dict create cells 0.0 macros 0.0]
foreach line [split $stat \n] {
  if {[string match "*Chip area*" $line]} {
    break
  }
  if {![regexp {^\s+(\d+)\s+([0-9][0-9.Ee+-]*)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {$cell eq "cells"} {
    continue
  }
  if {[string match fakeram* $cell]} {
    dict incr counts macros $count
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts total $count
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  switch -glob $cell {
    BUF* { dict incr counts buffers $count }
    TIE* { dict incr counts ties $count }
    default { dict incr counts logic $count }
  }
  switch -glob $cell {
    SDF* - DFF* - ASYNC* { dict incr counts flops $count }
    ICG* { dict incr counts gates $count }
  }
}
set summary [open $out/reports/synth_cells.rpt w]
puts $summary [format "%-28s %10d" "cells" [dict get $counts total]]
puts $summary [format "%-28s %10d" "logic cells (no buf, tie)" [dict get $counts logic]]
puts $summary [format "%-28s %10d" "buffers" [dict get $counts buffers]]
puts $summary [format "%-28s %10d" "ties" [dict get $counts ties]]
puts $summary [format "%-28s %10d" "flops" [dict get $counts flops]]
puts $summary [format "%-28s %10d" "clock gates" [dict get $counts gates]]
puts $summary [format "%-28s %10d" "macros" [dict get $counts macros]]
puts $summary [format "%-28s %10.1f" "cell area (um2)" [dict get $areas cells]]
puts $summary [format "%-28s %10.1f" "macro area, Liberty (um2)" [dict get $areas macros]]
close $summary
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
