# Top clock tree
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/setup.tcl

read_top_kit SS
load_stage [stage_path 3_place] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the strips a macro tree of their own, with an
# insertion delay apart from the flops. They are hung on a flop leaf instead.
set sram_clocks {}
foreach sram [instances_of $bank_master] {
  set pin [$sram findITerm clk]
  lappend sram_clocks [list $sram [$pin getNet]]
  $pin disconnect
}

# Tree
# Clock wires are estimated on M5, which the trunk uses, instead of the
# platform's average clock resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# Each SRAM takes the leaf net of the nearest ungated flop of its own root net.
foreach entry $sram_clocks {
  lassign $entry sram root
  lassign [$sram getLocation] sram_x sram_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [clock_root $inst] ne [$root getName]} {
      continue
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [string match ICGx* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop leaf for [$sram getName]"
  }
  [$sram findITerm clk] connect $best
  puts "[$sram getName] clock on [$best getName]"
}
set_propagated_clock [all_clocks]

# Timing with the tree
set ::clock_tree_built 1
read_sdc [level_sdc]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts skew]
report_cells 4_cts
report_timing_summary 4_cts
save_stage 4_cts
