# Timing and electrical ECO on the routed database of a level
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/placement.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl
set balance_script [file dirname [info script]]/../$::env(LEVEL)/balance.tcl
if {[file exists $balance_script]} {
  source $balance_script
}

# Passes
# The func pass repairs slew, setup and hold on the routed database. The shift
# pass (ECO_MODE=shift, with the shift SDC) then repairs only hold, on the
# paths that capture on clk_test between the register tree and the core tree,
# which the func constraints take for asynchronous crossings.
set eco_mode func
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode eq "func"} {
  set source_stage 5_route
  set source_markers [report_file 5_2_route drc]
  set eco_stage 5_3_eco
} elseif {$eco_mode eq "shift"} {
  set source_stage 5_3_eco
  set source_markers [report_file 5_3_eco drc]
  set eco_stage 5_4_eco_shift
} else {
  error "ECO_MODE must be func or shift, not $eco_mode"
}

set start_time [clock seconds]
set corners {SS FF}
read_level_kit $corners
load_stage [stage_path $source_stage] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
# New and re-estimated clock nets are estimated as the tree stage estimates
# them; the platform's clock wire is 51 ohm/um, M5 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Parasitics of the routed wires
# extract_parasitics rewrites every wire of the block that it reads and drops
# the router's patches, after which the router finds the whole layout dirty
# (over 600,000 markers in a third of its first pass). Each extraction therefore
# runs on a saved database in a session of its own. It annotates nothing for
# timing by itself, so its SPEF is read back at each corner.
set spef_file $::env(BUILD_DIR)/$eco_stage.spef
proc read_routed_parasitics {database} {
  set commands [list \
    [list read_db $database] \
    [list extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules] \
    [list write_spef $::spef_file] \
    exit]
  exec openroad -no_init -threads $::env(NUM_THREADS) << [join $commands \n] >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner [string tolower $corner] $::spef_file
  }
}

# Hold is given with the func SDC's case analysis and with scan_enable free,
# which is how shift mode times the scan paths. The shift SDC leaves
# scan_enable free itself.
proc report_figures {stage markers} {
  report_timing_summary $stage
  set figures [list \
    "setup worst slack (ps)" [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    "setup TNS (ps)" [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
    "setup failing endpoints" [sta::endpoint_violation_count max] \
    "hold worst slack (ps)" [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    "hold TNS (ps)" [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]] \
    "hold failing endpoints" [sta::endpoint_violation_count min]]
  if {$::eco_mode eq "func"} {
    unset_case_analysis [get_ports scan_enable]
  }
  lappend figures \
    "hold worst slack, enable free (ps)" [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    "hold failing, enable free" [sta::endpoint_violation_count min] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count]
  if {$::eco_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
  }
  lappend figures "router markers" $markers
  set out [open [report_file $stage figures] w]
  foreach {name value} $figures {
    puts $out [format "%-34s %12s" $name $value]
  }
  close $out
  puts [exec cat [report_file $stage figures]]
}

proc count_markers {report} {
  if {![file exists $report]} {
    return "not counted"
  }
  return [regexp -all -line {^violation type} [exec cat $report]]
}

read_routed_parasitics [stage_path $source_stage]
report_figures ${eco_stage}_before [count_markers $source_markers]

# Snapshot
# Each instance's master, origin and orientation, and each net's pins, to
# find what the repair and legalization change.
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap term [$net getBTerms] {$term getName}]
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Fillers out, incremental global route
remove_fillers
global_route -start_incremental

# Repair parasitics
# The resizer estimates the nets that it changes from their placement, and
# every other net keeps its extracted parasitics. Buffers are never removed,
# because the incremental global router cannot merge a new net into an old
# one (GRT-0013).
# A net whose pins changed keeps its extracted wires only where they still
# fit. Read back as extracted, a net whose load a buffer took over kept the
# wire to a pin that it no longer had, and the buffer's input, with no node of
# its own, was timed as if at the driver: on the top of full-run-f4494b0 the
# ECO put m_axis_aclk at 612.1 ps behind its 6 delay buffers, sign-off at
# 667.8 ps (the 240 um wire to the first of them lost its 44.7 ps), and two
# register leaves with a second delay buffer at 611.6 and 612.8 ps, sign-off
# at 669.5 and 657.7 ps. A new pin within remap_radius um of a pin that left
# the net now takes that pin's node (the buffers go in beside the loads that
# they take over, so the wire is the same); any other changed net, and one
# whose driver changed, is left to its placement estimate
# (flow/lib/spef_remap.py).
set remap_radius 10.0
set lib_dir [file dirname [info script]]

proc pin_center {pin} {
  set inst [$::block findInst [string range $pin 0 [string last / $pin]-1]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc pin_drives {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 $slash-1]]
  return [expr {[[[$inst findITerm [string range $pin $slash+1 end]] getMTerm] getIoType] eq "OUTPUT"}]
}

proc net_changes {} {
  set lines {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::nets_before $name]} {
      continue
    }
    set before [dict get $::nets_before $name]
    set now [net_pins $net]
    if {$now eq $before} {
      continue
    }
    set was [dict create]
    foreach pin $before {
      dict set was $pin 1
    }
    set added {}
    foreach pin $now {
      if {[dict exists $was $pin]} {
        dict unset was $pin
      } else {
        lappend added $pin
      }
    }
    set removed [dict keys $was]
    if {![llength $added]} {
      continue
    }
    set pairs {}
    set drop 0
    foreach pin [concat $removed $added] {
      if {[string first / $pin] < 0 || [pin_drives $pin]} {
        set drop 1
      }
    }
    foreach pin $added {
      if {$drop} {
        break
      }
      lassign [pin_center $pin] x y
      set nearest ""
      set distance $::remap_radius
      foreach old $removed {
        lassign [pin_center $old] old_x old_y
        set d [expr {abs($x - $old_x) + abs($y - $old_y)}]
        if {$d <= $distance} {
          set nearest $old
          set distance $d
        }
      }
      if {$nearest eq ""} {
        set drop 1
      } else {
        set removed [lsearch -all -inline -not -exact $removed $nearest]
        set cell [[[$::block findInst [string range $pin 0 [string last / $pin]-1]] getMaster] getName]
        lappend pairs [list remap $name $nearest $pin $cell]
      }
    }
    if {$drop} {
      lappend lines [list drop $name]
    } else {
      lappend lines {*}$pairs
    }
  }
  return $lines
}

proc eco_parasitics {} {
  estimate_parasitics -placement
  set spef $::spef_file
  set changes [net_changes]
  if {[llength $changes]} {
    set changes_file [file rootname $::spef_file]_changes.txt
    set out [open $changes_file w]
    foreach line $changes {
      puts $out [join $line]
    }
    close $out
    set spef [file rootname $::spef_file]_remapped.spef
    puts [exec python3 $::lib_dir/spef_remap.py $::spef_file $changes_file $spef]
  }
  foreach corner $::corners {
    read_spef -corner [string tolower $corner] $spef
  }
}
eco_parasitics

# Port registers and forwarded clocks on the extracted wires
# A level with a clock balance of its own balances its port registers' clock
# gates and its forwarded clocks again, as at global route. The global
# router's parasitics put the output stage's port registers of the full run at
# commit b75110f 52 ps before the read merge's, and the extracted wires 90 ps,
# so a remainder is left for this pass, with a wider tolerance than the global
# route's so that a group within sign-off's limit stays as it is. It comes
# before the timing repair, which then times the moved clocks: after the
# repair, on the top of record top-route-d1f94b3, it took 18 port registers of
# the read merge 50 to 70 ps earlier onto a branch net and left setup at
# -45.7 ps into them.
if {$eco_mode eq "func" && [info procs balance_port_registers] ne ""} {
  balance_port_registers $eco_balance_tolerance eco_parasitics 1
  balance_forwarded_clocks $eco_balance_tolerance eco_parasitics 0
}

# Slew on the extracted wires
# repair_design sizes and buffers by its own placement estimate of each net.
# On the routed top of record top-route-d1f94b3 it found slew violations on 7
# nets of the extracted wires (13 pins) and mended none, because that estimate
# put each of them under the limit: a head output driving 178 um of wire to one
# buffer (place16712/A, 369.9 ps at SS against 320 ps), BUFx2 cells driving
# 200 um nets to two heads' csr pins, and scan enable pins. A net with a pin
# still over its limit gets a strong buffer beside its driver when that pin is
# the driver's, and otherwise ahead of the loads that are over. With
# clock_nets 0, pins of the clock network are left to the clock balance.
proc repair_extracted_slew {{clock_nets 1}} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers [dict create]
  set loads [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || (!$clock_nets && [sta::is_clock $pin])} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin direction] eq "output"} {
      dict set drivers $net 1
    } else {
      dict lappend loads $net [get_full_name $pin]
    }
  }
  set inserted 0
  foreach net [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
    set tag [regsub -all {[^A-Za-z0-9]} $net _]
    if {[dict exists $drivers $net]} {
      insert_buffer -net $net -buffer_cell $::slew_buffer -buffer_name slew_${tag}_ -net_name slew_net_${tag}_
      puts "eco: slew on $net repaired by a buffer beside its driver"
    } else {
      insert_buffer -net $net -load_pins [dict get $loads $net] -buffer_cell $::slew_buffer \
        -buffer_name slew_${tag}_ -net_name slew_net_${tag}_
      puts "eco: slew on $net repaired by a buffer ahead of [llength [dict get $loads $net]] of its loads"
    }
    incr inserted
  }
  if {$inserted} {
    eco_parasitics
  }
}

if {$eco_mode eq "func"} {
  # Port buffer of scan_enable
  # buffer_ports passes over an input under case analysis, so the buffer is put
  # in by hand.
  set scan_enable_net [[$block findBTerm scan_enable] getNet]
  if {[llength [$scan_enable_net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable_net getName] \
      -buffer_name input_scan_enable -net_name scan_enable_buffered
  }

  # Electrical repair
  # Slew and capacitance are repaired with the case analysis lifted, so that
  # the enable's tree is repaired too. It keeps no margin: with 20% on slew
  # and capacitance, the repair of the full run's top at commit b75110f found
  # 411 violations in place of 114 and inserted 371 buffers, 288 of them over
  # the heads and strips. Moved beside them, into the bank channels, their
  # nets took global routes across half the die (the input of wire23900 ran
  # from x = 227 to 417 um for a driver 60 um away), and setup ended at
  # -1,768 ps with 64 slew violations (record eco-route-1548ac6).
  unset_case_analysis [get_ports scan_enable]
  repair_design
  repair_extracted_slew
  set_case_analysis 0 [get_ports scan_enable]

  # Setup
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

  # The repairs put buffers over the heads, which the estimate takes for free
  # sites. Moved beside the heads before legalization, their longer wires took
  # setup from +0.9 to -25.7 ps on the top of record top-route-d1f94b3 (74
  # cells, run of record top-eco-balance). They move now, and the setup repair
  # runs again on the moved cells.
  move_off_macros
  eco_parasitics
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  move_off_macros
  eco_parasitics

  # Useful skew
  # A flop that repair leaves under the setup margin, but no more than
  # skew_limit below zero, gets a buffer ahead of its clock pin, which delays its
  # capture edge by about 30 ps at SS. The paths behind the read port's input
  # budget need this, because their cells are already at their fastest. Flops on
  # one clock net share the buffer, and hold repair below covers their inputs.
  set skew_buffer BUFx2_ASAP7_75t_R
  set skew_limit 25.0
  set late_clock_pins [dict create]
  foreach data_pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $data_pin slack_max]
    set flop [get_cells -of_objects $data_pin]
    if {$slack >= $setup_margin || $slack < -$skew_limit || [[[sta::sta_to_db_inst $flop] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $flop -filter "is_register_clock"] {
      dict lappend late_clock_pins [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
  }
  # The new names take letters, digits and underscores only: a clock net's
  # full name carries escaped brackets (g_bank\[4\]), and names made from it
  # matched no net of the extracted SPEF, so sign-off found 8 clock nets of
  # the full run at commit f4494b0 without parasitics.
  dict for {clock_net pins} $late_clock_pins {
    puts "eco: clock of [lsort -unique $pins] delayed"
    regsub -all {[^A-Za-z0-9]} $clock_net _ tag
    insert_buffer -buffer_cell $skew_buffer -net $clock_net -load_pins [lsort -unique $pins] \
      -buffer_name skew_${tag}_ -net_name ${tag}_skew
  }
}

# Register tree in shift mode, and the func crossings' bounds
# A level with a test clock mux balances its register tree in shift mode on
# the extracted wires (balance.tcl). Its hold cells then keep the bounds that
# the func SDC puts on the crossings between the register and core trees (one
# core period, clock latency ignored). This session loads only the shift SDC,
# and the shift pass of record top-route-d1f94b3 took shift hold from -108.5
# to -15.2 ps with cells that broke those bounds by up to 173.8 ps on 117
# endpoints (from the register flops' access_address to the core's read data).
if {$eco_mode eq "shift" && [info procs balance_test_mux] ne ""} {
  lassign [balance_test_mux $eco_balance_tolerance eco_parasitics] register_pins core_cells
  if {![info exists ::core_period]} {
    error "the shift SDC sets no core_period for the crossings' bounds"
  }
  set registers [get_cells -of_objects $register_pins]
  set_max_delay -ignore_clock_latency -from $registers -to $core_cells $::core_period
  set_max_delay -ignore_clock_latency -from $core_cells -to $registers $::core_period
  puts "eco: crossing bounds of $::core_period ps between [llength $registers] register flops and [llength $core_cells] core cells"
}

# Slew left by the func pass
# The func pass estimates the nets that it changes, and its route can leave a
# few of them over their limit on the extracted wires: 3 pins (worst 333.8 ps
# at place13124/Y against 320 ps) on the top of full-run-0858dac, which sign-off
# failed. The shift pass reads those wires, so it mends them on the data nets.
if {$eco_mode eq "shift"} {
  repair_extracted_slew 0
}

# Hold at both corners, with scan_enable free so that shift mode's paths to
# the SE pins get their buffers too
unset_dont_use $hold_buffers
if {$eco_mode eq "func"} {
  unset_case_analysis [get_ports scan_enable]
}
repair_hold -hold_margin $hold_margin -setup_margin 0
if {$eco_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}
set_dont_use $hold_buffers
# A level that sets port_hold_buffers_at_port puts its port nets' hold buffers
# beside their ports, as its tree and global route do.
if {[info exists port_hold_buffers_at_port] && $port_hold_buffers_at_port} {
  place_port_hold_buffers
}

# Legalization of new and resized cells
# Every other cell is locked, so the routed placement stays as it is. Where a
# cell finds no site, the cells within 3 um of it are freed for a second try.
# Repair buffers that stand over a head first move beside it: on the top of
# record top-route-2e360d2 the legalizer carried 24 of them away from the
# heads' edges (DPL-0036 in its first pass).
move_off_macros
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
join_regions
utl::teeStringBegin
set failed [catch {detailed_placement}]
set legalization_log [utl::teeStringEnd]
if {$failed} {
  set window [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set freed 0
  set names {}
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $legalization_log] {
    lappend names $name
  }
  foreach {line name} [regexp -all -inline -line {DPL-0017\] cannot place instance (\S+)\.$} $legalization_log] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    set box [[$block findInst $name] getBBox]
    foreach inst $locked {
      set neighbour [$inst getBBox]
      if {[$neighbour xMax] > [$box xMin] - $window && [$neighbour xMin] < [$box xMax] + $window &&
          [$neighbour yMax] > [$box yMin] - $window && [$neighbour yMin] < [$box yMax] + $window} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
  }
  puts "eco: $freed neighbours freed for a second legalization"

  # Repair buffers on long wires can stand over a head, further from a free
  # row than the legalizer's stock reach, so the second pass reaches further.
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set over {}
    foreach macro [$block getInsts] {
      set box [$macro getBBox]
      lassign [$inst getLocation] x y
      if {[[$macro getMaster] isBlock] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        lappend over [$macro getName]
      }
    }
    puts "eco: $name at [$inst getLocation] over {$over}"
  }
  legalize
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
# A net loses its wires when its pins changed or one of its cells was resized
# or moved.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    if {$touched} {
      break
    }
    set inst [$term getInst]
    set touched [expr {[dict get $instances_before [$inst getName]] ne [instance_state $inst]}]
  }
  if {$touched} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to reroute"

# The incremental global route reads the detailed route's use of the tracks,
# which fills some edges beyond the global router's capacity. On a head whose
# route had 0 markers it stopped on that (GRT-0116) with 10 hold buffers to
# place, so the detailed router is left to resolve what remains.
global_route -end_incremental -allow_congestion

# Detailed route, fill and supplies, in a session of their own
# flow/lib/eco_route.tcl routes the saved database in a new session. The router
# can stop as it starts on a pin that it finds no access to (DRT-1231), on a
# net that the ECO did not touch but whose routed pin a new neighbour crowds.
# The head of commit cd8ddc7 stopped so on a scan flop's SE pin. Such a net
# loses its wires here, where the incremental global route still stands, and
# the database goes to a new routing session again.
set unrouted_db $::env(BUILD_DIR)/${eco_stage}_unrouted.odb
set access_pins $::env(BUILD_DIR)/${eco_stage}_access_pins.txt
for {set attempt 1} {1} {incr attempt} {
  write_db $unrouted_db
  set status 0
  if {[catch {exec env ECO_ROUTE_SOURCE=$unrouted_db ECO_STAGE=$eco_stage ECO_ACCESS_PINS=$access_pins \
      openroad -no_init -exit -threads $::env(NUM_THREADS) [file dirname [info script]]/eco_route.tcl \
      >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "eco route: $message"
    }
    set status [lindex $code 2]
  }
  if {$status == 0} {
    break
  }
  if {$status != 3 || $attempt >= 3 || ![file exists $access_pins]} {
    error "eco route: the routing session ended with status $status (attempt $attempt)"
  }
  set pins [split [string trim [exec cat $access_pins]] \n]
  global_route -start_incremental
  foreach pin $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] unrouted for the access to $pin"
  }
  global_route -end_incremental -allow_congestion
}
file delete -force $unrouted_db

read_routed_parasitics [stage_path $eco_stage]
report_figures $eco_stage [count_markers [report_file $eco_stage drc]]
puts "eco: run time [expr {([clock seconds] - $start_time) / 60}] min"
