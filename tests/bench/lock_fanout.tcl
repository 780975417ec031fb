# Fan-out of the PLL lock in a cde_top netlist, which the lock exceptions of the top SDCs rest on

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views_dir [file normalize [file dirname [info script]]/../../views]
set netlist $::env(NETLIST)
set failures 0

proc verdict {item passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $text"
  if {!$passed} {
    incr ::failures
  }
}

proc names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

proc and_others {others} {
  if {![llength $others]} {
    return "and no other pin"
  }
  return "and [llength $others] other pins: [lrange [names $others] 0 9]"
}

# A black box's pins have no Liberty port, and so no name here.
proc port_name {pin} {
  if {[catch {get_property $pin lib_pin_name} name]} {
    return ""
  }
  return $name
}

proc port_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[port_name $pin] eq $port} {
      return $pin
    }
  }
  return ""
}

# An input pin is blocked when case analysis holds every output of its cell.
proc blocked {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {![llength $outputs]} {
    return 0
  }
  foreach output $outputs {
    if {[sta::pin_sim_logic_value $output] ni {0 1}} {
      return 0
    }
  }
  return 1
}

# Libraries
# Only the structure is read, so the slow corner serves. The heads stay black
# boxes, and a lock net into one would end at its pin.
suppress_msg 1212 198
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $views_dir/cde_pll_ss.lib
read_verilog $netlist
link_design cde_top

set lock [get_pins u_pll/lock]
set first_stage [get_cells -quiet {u_reg_port.u_lock_sync.stage1*}]
verdict first_stage [expr {[llength $first_stage] == 1}] "lock synchronizer first stage: [names $first_stage]"
if {[llength $first_stage] != 1} {
  puts "SUMMARY $failures failed"
  exit 1
}
set first_d [port_pin $first_stage D]
set first_clock [port_pin $first_stage CLK]

# Shift mode
# test_mode holds the core reset source, so lock may reach nothing but the
# first stage's D pin.
set_case_analysis 1 [get_ports test_mode]
set reached {}
set others {}
foreach pin [get_fanout -from $lock -endpoints_only -flat -trace_arcs enabled] {
  if {$pin eq $first_d} {
    lappend reached $pin
  } elseif {![blocked $pin]} {
    lappend others $pin
  }
}
verdict lock_shift [expr {[llength $reached] == 1 && ![llength $others]}] \
  "with test_mode high lock reaches [names $reached] [and_others $others]"

# Functional mode
# Besides the synchronizer, lock may only clear the core reset synchronizers.
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set reached {}
set clears 0
set others {}
foreach pin [get_fanout -from $lock -endpoints_only -flat -trace_arcs enabled] {
  if {$pin eq $first_d} {
    lappend reached $pin
  } elseif {[port_name $pin] in {RESETN SETN}} {
    incr clears
  } elseif {![blocked $pin]} {
    lappend others $pin
  }
}
verdict lock_func [expr {[llength $reached] == 1 && ![llength $others]}] \
  "with test_mode low lock reaches [names $reached], $clears asynchronous reset pins [and_others $others]"
unset_case_analysis [get_ports test_mode]

# The hold cut at the first stage's D pin must remove no path but the lock's.
set sources [get_fanin -to $first_d -startpoints_only -flat -trace_arcs all]
verdict first_stage_source [expr {[names $sources] eq [names $lock]}] "[get_full_name $first_d] starts from [names $sources]"

# The first stage feeds exactly one flop's D pin, which depends on nothing else.
# Other loads may only be scan inputs.
set second_d {}
set others {}
foreach pin [get_fanout -from [get_pins -of_objects $first_stage -filter "direction == output"] -endpoints_only -flat -trace_arcs all] {
  set port [port_name $pin]
  if {$port eq "D"} {
    lappend second_d $pin
  } elseif {$port ne "SI"} {
    lappend others $pin
  }
}
set passed [expr {[llength $second_d] == 1 && ![llength $others]}]
if {$passed} {
  set sources [get_fanin -to $second_d -startpoints_only -flat -trace_arcs all]
  set passed [expr {[names $sources] eq [names $first_clock]}]
  set text "[names $second_d] starts from [names $sources]"
} else {
  set text "the first stage reaches [llength $second_d] D pins [names $second_d] [and_others $others]"
}
verdict second_stage $passed $text

puts "SUMMARY $failures failed"
exit [expr {$failures != 0}]
