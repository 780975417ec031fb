# Balance of the top's clock roots against each other and the heads

set clock_roots {clkbuf_registers clkbuf_south}

# A head's flops are clocked at its pin's arrival plus the head's own insertion
# delay, taken as the middle of the range that its Liberty view gives.
proc head_insertion {} {
  set stream [open $::head_dir/${::head_master}_ss.lib]
  set lines [split [read $stream] \n]
  close $stream
  foreach kind {min max} {
    set start [lsearch -regexp $lines "timing_type : ${kind}_clock_tree_path"]
    set found [lsearch -regexp -start $start -inline $lines {values\(}]
    if {$start < 0 || ![regexp {values\("([0-9.]+)"} $found -> value]} {
      error "no ${kind}_clock_tree_path in the head view"
    }
    set $kind $value
  }
  return [expr {($min + $max) / 2}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The root that a flop's clock comes from, through buffers and clock gates
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {$name in $::clock_roots} {
      return $name
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Clock pins of the top's flops by root
proc root_clock_pins {} {
  set found [dict create]
  foreach root $::clock_roots {
    dict set found $root {}
  }
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set root [tree_root [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$root ne ""} {
      dict lappend found $root $pin
    }
  }
  return $found
}

# Mean arrival of each group: the roots' flops and the heads' flops
proc group_means {root_pins insertion} {
  set means [dict map {root pins} $root_pins {mean_arrival $pins}]
  set head_pins [get_pins [lmap head [instances_of $::head_master] {string cat [$head getName] /clk}]]
  dict set means heads [expr {[mean_arrival $head_pins] + $insertion}]
  return $means
}

# The last delay buffer ahead of a group, named by the clock stage
proc last_delay {group} {
  set prefix [expr {$group eq "heads" ? "clkbuf_delay_heads_" : "clkbuf_delay_${group}_"}]
  set last ""
  set last_index -1
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [string is integer -strict [string range $name [string length $prefix] end]]} {
      set index [string range $name [string length $prefix] end]
      if {$index > $last_index} {
        set last $inst
        set last_index $index
      }
    }
  }
  return $last
}

# The resizer takes the buffer out, so that its parasitics stay in step. Taken
# out directly in the database, the buffer left the estimator inconsistent
# (EST-0104 at the next repair). remove_buffers with no name strips every
# buffer, so a name is always given.
proc remove_clock_buffer {inst} {
  set name [$inst getName]
  if {$name eq ""} {
    error "no buffer name"
  }
  remove_buffers $name
}

# Balance on the global router's parasitics
# The clock stage balances the groups on placement parasitics, which value the
# south root's long wires low. At global route its flops came 67 ps after the
# center root's (run top-route-415003c). While the latest group is later than
# the earliest by more than the tolerance, and has a delay buffer ahead of it,
# that buffer is taken out. Inside an incremental global route, the changed
# nets are routed again when it ends.
proc rebalance_clock_roots {tolerance} {
  set insertion [head_insertion]
  set root_pins [root_clock_pins]
  for {set step 0} {$step < 40} {incr step} {
    set means [group_means $root_pins $insertion]
    puts "rebalance: [join [lmap {group mean} $means {format {%s %.1f ps} $group $mean}] {, }]"
    set latest ""
    foreach {group mean} $means {
      if {$latest eq "" || $mean > [dict get $means $latest]} {
        set latest $group
      }
    }
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set delay [last_delay $latest]
    if {[dict get $means $latest] - $earliest <= $tolerance || $delay eq ""} {
      break
    }
    puts "rebalance: [$delay getName] taken out"
    remove_clock_buffer $delay
    estimate_parasitics -global_routing
  }
}

# Forwarded clocks
# A forwarded clock leaves the tree at a copy of the ungated leaf nearest its
# port, while its port registers sit behind clock gates and deeper branches.
# At sign-off m_axi_aclk ran 70 ps and m_axis_aclk 64 ps ahead of their port
# registers' mean (run top-route-415003c), and the north outputs lost that much
# of their budget. The placement estimate put m_axis_aclk 114 ps after its
# registers instead, so the port is balanced here, on the router's parasitics.
# Delay buffers go ahead of the port's buffer until the port is within the
# tolerance of that mean.
proc port_registers {ports} {
  set found {}
  foreach pin [concat [get_fanin -to $ports -startpoints_only -flat] [get_fanout -from $ports -endpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
          dict set found [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $found]
}

# Delay buffers ahead of a port's buffer, nearest first. The resizer appends a
# number to each name, so they are found by walking up from the port.
proc forwarded_delays {clock} {
  set found {}
  set inst [[ord::get_db_block] findInst clkbuf_$clock]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_delay_${clock}_* [[$driver getInst] getName]]} {
      return $found
    }
    set inst [$driver getInst]
    lappend found $inst
  }
}

# A caller on a routed database passes removal 0: the incremental global
# router cannot merge a removed buffer's nets (GRT-0013), so delay buffers
# are only added there.
proc balance_forwarded_clocks {tolerance refresh {removal 1}} {
  set block [ord::get_db_block]
  foreach clock $::forwarded_clocks {
    set ports [lsearch -all -inline -not -exact [get_ports [string range $clock 0 end-4]*] [get_ports $clock]]
    set registers [port_registers $ports]
    set port_buffer [$block findInst clkbuf_$clock]
    if {$port_buffer eq "NULL" || ![llength $registers]} {
      error "no port buffer or no port registers for $clock"
    }
    # One direction a call, so that a step longer than the window can't swing.
    set direction 0
    for {set step 0} {$step <= $::max_clock_delays} {incr step} {
      set arrival [get_property [sta::find_pin $clock] arrival_max_rise]
      set target [mean_arrival $registers]
      set delays [forwarded_delays $clock]
      puts [format "forwarded clock %s at %.1f ps after %d delay buffers, its %d port registers at %.1f ps" \
        $clock $arrival [llength $delays] [llength $registers] $target]
      if {$arrival < $target - $tolerance && $direction >= 0} {
        set direction 1
        # The resizer inserts it beside the port's buffer, so that the
        # estimator stays in step (EST-0104 after a buffer made in the
        # database directly). With a location given, it crashed in
        # legalization.
        insert_buffer -buffer_cell $::delay_buffer -load_pins [list [$port_buffer getName]/A] \
          -buffer_name clkbuf_delay_${clock}_ -net_name clknet_delay_${clock}_
      } elseif {$removal && $arrival > $target + $tolerance && [llength $delays] && $direction <= 0} {
        set direction -1
        remove_buffers [[lindex $delays 0] getName]
      } else {
        break
      }
      {*}$refresh
    }
    if {$arrival > $target + $tolerance && $direction <= 0} {
      puts [format "forwarded clock %s is %.1f ps after its port registers, with no delay buffer that may be taken out" \
        $clock [expr {$arrival - $target}]]
    }
  }
}

# Port registers by clock gate
# The gate that clocks a flop, through the buffers of its branch, or "" for a
# flop on a free leaf.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_register_groups {} {
  set groups [dict create]
  foreach clock $::forwarded_clocks {
    set ports [lsearch -all -inline -not -exact [get_ports [string range $clock 0 end-4]*] [get_ports $clock]]
    foreach pin [port_registers $ports] {
      dict lappend groups [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]] $pin
    }
  }
  return $groups
}

proc report_port_register_groups {groups label} {
  set all {}
  dict for {gate pins} $groups {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    lappend all {*}$arrivals
    puts [format "port registers %s: %-34s %4d at %.1f ps (%.1f to %.1f)" $label [expr {$gate eq "" ? "(free leaves)" : $gate}] \
      [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "port registers %s: all %d at %.1f ps, earliest %+.1f ps, latest %+.1f ps from the mean" $label \
    [llength $all] $mean [expr {[tcl::mathfunc::min {*}$all] - $mean}] [expr {[tcl::mathfunc::max {*}$all] - $mean}]]
}

# Port registers off their group's leaves
# The tree builder hangs a few flops on a branch buffer ahead of the leaves:
# in the full run at commit b75110f, m_axis_tdata[229]'s register was clocked
# from such a buffer at 503.6 ps, while the other 280 registers behind the same
# gate were reached at 531.5 to 536.5 ps. A port register further than the
# tolerance from its group's mean moves to the nearest clock net of its group
# whose port registers stand within the tolerance of that mean, if that net's
# driver is within rehang_reach um. Flops on free leaves stay where they are.
# The pins are moved in the database, so this runs in the tree stage, on
# placement parasitics: at global route, the estimator then stopped on the
# moved pins' nets (EST-0104).
proc rehang_port_registers {groups tolerance} {
  set block [ord::get_db_block]
  set moved 0
  set reach [expr {$::rehang_reach * [$block getDbUnitsPerMicron]}]
  dict for {gate pins} $groups {
    if {$gate eq ""} {
      continue
    }
    set mean [mean_arrival $pins]
    set net_pins [dict create]
    foreach pin $pins {
      dict lappend net_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set good_nets {}
    dict for {net members} $net_pins {
      if {abs([mean_arrival $members] - $mean) <= $tolerance} {
        lappend good_nets [$block findNet $net]
      }
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival - $mean) <= $tolerance || [llength $good_nets] == 0} {
        continue
      }
      set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock_term [$flop findITerm CLK]
      lassign [$flop getLocation] x y
      set nearest ""
      foreach net $good_nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
      if {$nearest eq [$clock_term getNet] || $nearest_distance > $reach} {
        continue
      }
      puts [format "port registers: %s at %.1f ps (group %.1f ps) moves from %s to %s" [get_full_name $pin] \
        $arrival $mean [[$clock_term getNet] getName] [$nearest getName]]
      $clock_term disconnect
      $clock_term connect $nearest
      incr moved
    }
  }
  return $moved
}

# Port-register balance on the global router's parasitics
# Sign-off wants every port register within 44.4 ps of their mean. In the full
# run at commit b75110f the output stage's 281 port registers, behind one
# clock gate at the south-east corner, were reached at 534.1 ps on the
# extracted wires, and the read merge's 586 behind three gates at 622.9 to
# 629.2 ps, because the tree stage's estimate valued the south root's long
# branch east 50 ps late and balanced it early. A gate whose port registers
# stand more than the tolerance before the mean of all port registers gets
# delay buffers ahead of its clock pin, one a step, until none does. refresh
# is the command that brings the parasitics up to date after a change.
proc balance_port_registers {tolerance refresh} {
  set groups [port_register_groups]
  set all [concat {*}[dict values $groups]]
  report_port_register_groups $groups before
  for {set step 0} {$step < $::max_clock_delays} {incr step} {
    set mean [mean_arrival $all]
    set changed 0
    dict for {gate pins} $groups {
      if {$gate eq "" || [mean_arrival $pins] >= $mean - $tolerance} {
        continue
      }
      regsub -all {[^A-Za-z0-9]} $gate _ tag
      insert_buffer -buffer_cell $::delay_buffer -load_pins [list $gate/CLK] \
        -buffer_name clkbuf_delay_port_${tag}_ -net_name clknet_delay_port_${tag}_
      puts [format "port registers: delay ahead of %s (%.1f ps against a mean of %.1f ps)" $gate [mean_arrival $pins] $mean]
      set changed 1
    }
    if {!$changed} {
      break
    }
    {*}$refresh
  }
  report_port_register_groups $groups after
}
