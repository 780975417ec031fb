# Top clock tree, then setup and hold repair at SS and FF
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/../lib/placement.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/balance.tcl

read_top_kit {SS FF}
load_stage [stage_path 3_place] [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sinks off the root
# The SRAM clock pins and the forwarded clocks are hung on leaf copies of the
# register tree afterwards, and the heads get branches of their own.
set detached [detach_sram_clocks $macros]
set forwarded [detach_forwarded_clocks $forwarded_clocks]
set heads [instances_of $head_master]
foreach head $heads {
  [$head findITerm clk] disconnect
}

# Clock gates
# A gate drives the root buffer of its own subtree. As drawn (ICGx1) it took
# about 40 ps at SS to do so, against about 20 ps for a tree buffer, and the
# gated flops came that much later than the free ones.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_drawn} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}
recenter_clock_gates $clock_buffer_reach
legalize

# Trunk
# The tree builder takes no macro pin as a root, so the PLL output first gets
# a buffered trunk of our own. It leaves the ring east in the south band, turns
# north in the bank channel nearest the spine's center, and runs east along the
# stream band to the center of the cross, where the builder's tree starts. A
# buffer stands at each corner and at least every trunk_step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll_clock [[$block findInst $pll_instance] findITerm clk_out]

# Test clock mux
# The core clock's input of the register clock mux is taken off while the
# tree is built. The builder took it for a sink, fed it from a leaf of the
# south root and put 200 ps of delay ahead of it, so that in shift mode the
# register flops were clocked 350 ps after the core's, and hold in shift mode
# missed by 293 ps (run top-route-415003c). It is hung on the trunk below.
set mux_pins {}
foreach load [[$pll_clock getNet] getITerms] {
  set master [[$load getInst] getMaster]
  if {[$load isInputSignal] && ![$master isSequential] && ![$master isBlock]
      && ![string match ICG* [$master getName]] && ![string match BUF* [$master getName]]} {
    lappend mux_pins $load
  }
}
if {[llength $mux_pins] != 1} {
  error "expected one core clock input of the register clock mux, found [llength $mux_pins]"
}
set mux_pin [lindex $mux_pins 0]
$mux_pin disconnect
lassign [box_center [$pll_clock getBBox]] pll_x pll_y
set start_x [expr {$pll_x / double($dbu) + $pll_ring + 2.0}]
set start_y [expr {$pll_y / double($dbu)}]

# The center of the cross lies in the stream band, between the two rows of
# strips, halfway across the spine.
set spine_x0 [$block getDieArea]
set spine_x0 [$spine_x0 xMax]
set spine_x1 0
set row_bottoms {}
set row_tops {}
foreach bank [instances_of $bank_master] {
  set box [$bank getBBox]
  set spine_x0 [expr {min($spine_x0, [$box xMin])}]
  set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
}
set band_y0 [tcl::mathfunc::min {*}$row_tops]
set band_y1 [tcl::mathfunc::max {*}$row_bottoms]
set center_x [expr {($spine_x0 + $spine_x1) / 2.0 / $dbu}]
set center_y [expr {($band_y0 + $band_y1) / 2.0 / $dbu}]

set edges {}
foreach bank [instances_of $bank_master] {
  set box [$bank getBBox]
  if {[$box yMax] / double($dbu) < $center_y} {
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edges [lsort -real -index 0 $edges]
set channel_x ""
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left [lindex $edges [expr {$index - 1}] 1]
  set right [lindex $edges $index 0]
  if {$right - $left > 2 * $macro_halo} {
    set x [expr {($left + $right) / 2}]
    if {$channel_x eq "" || abs($x - $center_x) < abs($channel_x - $center_x)} {
      set channel_x $x
    }
  }
}
if {$channel_x eq ""} {
  error "no bank channel for the clock trunk"
}

set corners [list $start_x $start_y $channel_x $start_y $channel_x $center_y $center_x $center_y]
set trunk_points [list [list $start_x $start_y]]
set leg_ends {}
foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
  lappend leg_ends [expr {[llength $trunk_points] - 1}]
}

# The resizer finds no driver on a macro pin, so the trunk is built in the
# database directly and all the PLL output's loads move to its end.
set pll_net [$pll_clock getNet]
set loads [lsearch -all -inline -not -exact [$pll_net getITerms] $pll_clock]
set trunk_net $pll_net
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clkbuf_trunk_$index]
  [$buffer findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block clknet_trunk_$index]
  $trunk_net setSigType CLOCK
  [$buffer findITerm Y] connect $trunk_net
  lassign $point x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  join_region $buffer
  incr index
}
foreach load $loads {
  $load disconnect
  $load connect $trunk_net
}
puts "clock trunk: [llength $trunk_points] buffers from ($start_x, $start_y) over x = $channel_x to ($center_x, $center_y)"

# Register root and head branches
# The trunk's end drives the root of the register tree and a buffer for each
# head, placed at the head's clock pin. The register tree must
# reach the top's flops when the heads' own trees reach theirs, so delay
# buffers go ahead of its root below.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  join_region $buffer
  return $buffer
}

set register_loads [$trunk_net getITerms]
set register_root [clock_buffer clkbuf_registers $trunk_buffer $trunk_net $center_x $center_y]
set register_net [[$register_root findITerm Y] getNet]
foreach load $register_loads {
  if {[$load isInputSignal] && [$load getInst] ne $register_root} {
    $load disconnect
    $load connect $register_net
  }
}
# Each head's branch has a driver of its own at the center. With one driver
# for all four, the branch net held 600 um of wire, and the slew at the heads'
# buffers was 208 ps at global route.
set branch_drivers {}
foreach head $heads {
  set pin [$head findITerm clk]
  lassign [box_center [$pin getBBox]] x y
  set driver [clock_buffer clkbuf_branch_[$head getName] $head_buffer $trunk_net $center_x $center_y]
  lappend branch_drivers $driver
  set branch [clock_buffer clkbuf_[$head getName] $head_buffer [[$driver findITerm Y] getNet] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $pin connect [[$branch findITerm Y] getNet]
}

# South root
# The flops and clock gates of the south band (the register band, the final
# merge, the output stage and the heads' register-side flops) lie beside the
# trunk's first leg, about 350 um from the center of the cross, where the
# register tree reached them last. They get a root of their own, fed where the
# trunk turns north, and it is balanced below like the center's.
set corner_index [lindex $leg_ends 0]
lassign [lindex $trunk_points $corner_index] south_x south_y
set corner_net [$block findNet clknet_trunk_$corner_index]
set south_root [clock_buffer clkbuf_south $trunk_buffer $corner_net $south_x $south_y]
set south_net [[$south_root findITerm Y] getNet]
set moved 0
foreach load [$register_net getITerms] {
  if {![$load isInputSignal] || [$load getInst] eq $register_root} {
    continue
  }
  if {[lindex [[$load getInst] getLocation] 1] < $south_band * $dbu} {
    $load disconnect
    $load connect $south_net
    incr moved
  }
}
puts "south root: $moved clock pins from the center root"

# Register tree
# The tree builder takes no macro pin as a root and would balance the heads
# against the flops by their Liberty insertion delays, which put 420 ps of
# delay buffers ahead of the flops in a trial. The core clock is defined at the
# register root while the tree is built, and the forwarded clocks, which stop
# the builder (CTS-0114), are taken out until the SDC is read again below.
set generated_clocks [get_clocks -quiet $forwarded_clocks]
if {[llength $generated_clocks]} {
  delete_generated_clock $generated_clocks
}
create_clock -name clk_core -period [get_property [get_clocks clk_core] period] [get_pins {clkbuf_registers/Y clkbuf_south/Y}]
set_wire_rc -clock -layer M5
set placed_before [instance_names]
# The builder's own balance of the gates' subtrees against the free flops is
# off (-no_insertion_delay): the flow balances the tree itself below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$clock_options \
  -no_insertion_delay
recenter_clock_buffers $clock_buffer_reach $placed_before
attach_sram_clocks $detached
attach_forwarded_clocks $forwarded
branch_clock_gates
move_off_macros
legalize

# The tree's nets come with double spacing. In the stream bands the global
# router took that back one net at a time, restarting its congestion passes
# after each, and had not finished in an hour, so the tree is routed at the
# default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set ::clock_tree_built 1
read_sdc [level_sdc]
estimate_parasitics -placement

# Sinks far from their leaf move to a nearer leaf of their gate (balance.tcl)
if {[rehang_far_sinks $clock_leaf_span]} {
  estimate_parasitics -placement
}

# Balance
# Each group of the core tree's clock sinks (the flops and SRAMs behind a
# clock gate or on a free leaf) and each head, whose flops are clocked at its
# pin's arrival plus the head's own insertion delay, taken as the middle of the
# range that its Liberty view gives, is brought within balance_tolerance of the
# latest group by delay buffers ahead of it (balance.tcl).
set target [balance_clock_groups $balance_tolerance {estimate_parasitics -placement}]
legalize
estimate_parasitics -placement

# Register tree in shift mode
# With test_mode set, the register tree runs on the core clock through the
# mux. The mux's core input hangs on the trunk where it turns north, beside
# the register band, and delay buffers go ahead of it until the register
# flops reach the balance target.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$flop ne "NULL" && [$flop findITerm CLK] ne "NULL" && ![string match ICG* [[$flop getMaster] getName]]
      && [clock_root $flop] eq $register_clock_root} {
    lappend register_clocks $pin
  }
}
$mux_pin connect $corner_net
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
lassign [[$mux_pin getInst] getLocation] mux_x mux_y
for {set delay 0} {$delay < $max_clock_delays} {incr delay} {
  set register_mean [mean_arrival $register_clocks]
  puts [format "register tree in shift mode: %d flops at %.1f ps, target %.1f ps" [llength $register_clocks] $register_mean $target]
  if {$register_mean >= $target - $balance_tolerance} {
    break
  }
  set buffer [clock_buffer clkbuf_delay_test_mux_$delay $delay_buffer [$mux_pin getNet] \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
  $mux_pin disconnect
  $mux_pin connect [[$buffer findITerm Y] getNet]
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports test_mode]
legalize
estimate_parasitics -placement

# Port registers off their group's leaves
if {[rehang_port_registers [port_register_groups] $balance_tolerance]} {
  estimate_parasitics -placement
}

# Forwarded clocks at their port registers' mean, again on the router's
# parasitics after global route
balance_forwarded_clocks $balance_tolerance {estimate_parasitics -placement}
legalize
estimate_parasitics -placement

# Timing with the tree
# The port budgets count from the mean arrival at the port registers, so the
# SDC was read again once the tree was there.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold at both corners
# The platform bars the fractional cells, the hold buffers among them. They
# are allowed here because each takes the place of two or three full buffers.
unset_dont_use $hold_buffers
unset_case_analysis [get_ports scan_enable]
repair_hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_enable]
set_dont_use $hold_buffers
place_port_hold_buffers
legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > [report_file 4_cts skew]
report_cells 4_cts
report_timing_summary 4_cts
save_stage 4_cts
