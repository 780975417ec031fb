# Balance of the top's clock roots against each other and the heads

set clock_roots {clkbuf_registers clkbuf_south}

# A root of the core tree: the two roots, or the driver of a clock gate's own
# branch (branch_clock_gates)
proc clock_root_name {name} {
  return [expr {$name in $::clock_roots || [string match clkbuf_gate_branch_* $name]}]
}

# Delay of one delay buffer at SS (about 22 ps), so that a balance step does
# not overshoot, and the buffer that a free leaf's sinks get first.
set delay_step 22.0
set delay_leaf_buffer BUFx8_ASAP7_75t_SL
# Largest gap between neighbouring sinks of one free leaf's group
# (split_spread_leaves), the tree builder's cluster diameter
set clock_leaf_span 40.0
# Clock gates as drawn and as placed (clock.tcl)
set clock_gate_drawn ICGx1_ASAP7_75t_R
set clock_gate_cell ICGx3_ASAP7_75t_R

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
    if {[clock_root_name $name]} {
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
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin lib_pin_name] ne "CLK"} {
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
# nets are routed again when it ends. Since the tree stage balances clock
# groups (balance_clock_groups) no delay buffer stands ahead of a whole root or
# of all four heads, so this pass only reports the groups' means.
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
# tolerance of that mean less its forwarded_clock_lead.
# An early port clock helps the outputs' hold and the inputs' setup, a late
# one the outputs' setup and the inputs' hold. On the top of full-run-f4494b0
# (sign-off, the port 56 ps after the mean of its registers) m_axis_tready had
# +2.3 ps of setup at SS into the output stage's skid gate, and
# m_axis_tdata's output hold was -15.1 ps at SS and -40.2 ps at FF, while the
# outputs' setup had +288 ps. The stream port, with 280 outputs and one input,
# is aimed ahead of its registers' mean, sized for the outputs' hold at FF: an
# output register's clock at its early derate stands about 10% of the mean
# ahead of the port's clock at its late one, which the register's
# clock-to-output (62 ps at FF) barely covers at a lead of 0.
proc port_registers {ports} {
  set found {}
  foreach pin [concat [get_fanin -to $ports -startpoints_only -flat] [get_fanout -from $ports -endpoints_only -flat]] {
    # A path from port to port (a scan chain through a head, a test control)
    # ends at a port, whose name has no instance part.
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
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
      set lead [dict get $::forwarded_clock_lead $clock]
      set target [expr {[mean_arrival $registers] - $lead}]
      set delays [forwarded_delays $clock]
      puts [format "forwarded clock %s at %.1f ps after %d delay buffers, its %d port registers at %.1f ps, target %.1f ps" \
        $clock $arrival [llength $delays] [llength $registers] [expr {$target + $lead}] $target]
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
      puts [format "forwarded clock %s is %.1f ps after its target, with no delay buffer that may be taken out" \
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

# The port registers are those of sign-off's port-register skew: every core
# tree register on a path from or to a port, the clocks, the asynchronous
# resets and the test controls that the SDC holds aside. Besides the 867
# registers of the forwarded clocks' ports, these are the scan chains' first
# and last flops (872 at sign-off of record top-route-d1f94b3, where the latest
# port register was the first flop of scan chain 17). The register tree's
# registers are balanced with their own clock and are left out.
proc port_register_groups {} {
  set groups [dict create]
  set aside [concat $::forwarded_clocks $::port_register_aside]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $aside} {
      lappend ports $port
    }
  }
  foreach pin [port_registers $ports] {
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[tree_root $flop] ne ""} {
      dict lappend groups [clock_gate_of $flop] $pin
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
# tolerance from its target moves to the nearest clock net behind the same
# gate (or, on a free leaf, to the nearest free leaf) whose flops stand within
# the tolerance of that target, if that net's driver is within rehang_reach um.
# The target is the group's mean where the port registers are most of their
# gate's flops, since that gate's clock is balanced as a whole (below). A port
# register on a free leaf, or one of a few behind a gate that clocks mostly
# other flops, is held to the mean of all port registers: the first flops of
# scan chains 16 to 18 are such, and the first of chain 17 sat 72.7 ps after
# that mean at sign-off of record top-route-d1f94b3.
# A moved pin's net changes in the database, so this runs in the tree stage,
# on placement parasitics (at global route, the estimator stopped on such nets,
# EST-0104), and in the ECO, where the moved pins' nets are routed again.

# Clock nets of the core tree's flops by the gate that clocks them ("" for
# the free leaves): gate -> net -> clock pins
proc leaf_nets_by_gate {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$flop getMaster] getName]] || [$flop findITerm CLK] eq "NULL"
        || [tree_root $flop] eq ""} {
      continue
    }
    dict update leaves [clock_gate_of $flop] nets {
      dict lappend nets [[[$flop findITerm CLK] getNet] getName] $pin
    }
  }
  return $leaves
}

# A gate whose flops are mostly port registers
proc port_gate {gate pins leaves} {
  if {$gate eq "" || ![dict exists $leaves $gate]} {
    return 0
  }
  set flops [llength [concat {*}[dict values [dict get $leaves $gate]]]]
  return [expr {2 * [llength $pins] >= $flops}]
}

# Nets up to depth buffers before the given clock nets, through buffers only
proc upstream_nets {net_names depth} {
  set block [ord::get_db_block]
  set found [dict create]
  set level [lmap name $net_names {$block findNet $name}]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set up [$input getNet]
      if {![dict exists $found [$up getName]]} {
        dict set found [$up getName] $up
        lappend next $up
      }
    }
    set level $next
  }
  return [dict values $found]
}

# Distance from (x, y) to the nearest cell on a net, in database units
proc net_distance {net x y} {
  set nearest ""
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] term_x term_y
    set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Sinks far from their leaf
# The tree builder clusters a gate's flops by place, but a cluster can keep a
# flop far from the rest: u_stream_center.first_data[2] hung on a leaf of
# u_stream_west's output gate whose buffer stood 90 um away among the other
# 20 flops (clock-pin slew 95.9 ps at TT against 60 ps on 3 pins at sign-off
# of full-run-f4494b0). A flop behind a gate that stands more than span_um
# (Manhattan) from its leaf's driver moves to the leaf of the same gate whose
# driver is nearest to it, if that driver is nearer. The leaves of one gate
# share its subtree's depth, so the move keeps its clock's arrival within a
# few ps; free leaves are split instead (split_spread_leaves).
proc rehang_far_sinks {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set moved 0
  dict for {gate nets} [leaf_nets_by_gate] {
    if {$gate eq ""} {
      continue
    }
    set drivers {}
    foreach name [dict keys $nets] {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [list $name {*}[[$driver getInst] getLocation]]
      }
    }
    dict for {name pins} $nets {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      foreach pin $pins {
        set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $span} {
          continue
        }
        set nearest $name
        set nearest_distance $distance
        foreach other $drivers {
          lassign $other other_name other_x other_y
          set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$d < $nearest_distance} {
            set nearest $other_name
            set nearest_distance $d
          }
        }
        if {$nearest eq $name} {
          puts [format "far sinks: %s stays %.1f um from its leaf's driver, the nearest of its gate" \
            [get_full_name $pin] [expr {$distance / double($dbu)}]]
          continue
        }
        puts [format "far sinks: %s moves from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] $name \
          [expr {$distance / double($dbu)}] $nearest [expr {$nearest_distance / double($dbu)}]]
        set term [$flop findITerm CLK]
        $term disconnect
        $term connect [$block findNet $nearest]
        incr moved
      }
    }
  }
  return $moved
}

proc rehang_port_registers {groups tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set reach [expr {$::rehang_reach * $dbu}]
  set all_mean [mean_arrival [concat {*}[dict values $groups]]]
  set leaves [leaf_nets_by_gate]
  dict for {gate pins} $groups {
    if {[port_gate $gate $pins $leaves]} {
      set target [mean_arrival $pins]
    } else {
      set target $all_mean
    }
    set good_nets {}
    if {[dict exists $leaves $gate]} {
      dict for {net members} [dict get $leaves $gate] {
        if {abs([mean_arrival $members] - $target) <= $tolerance} {
          lappend good_nets [$block findNet $net]
        }
      }
      # Held to the mean of all, a port register may also hang on a net up
      # its gate's branches, a few buffers before the leaves: the 19 on free
      # leaves of the tree stage of record top-route-d1f94b3 stood 50 ps after
      # that mean, and no free leaf within 170 um was nearer to it.
      if {![port_gate $gate $pins $leaves]} {
        foreach net [upstream_nets [dict keys [dict get $leaves $gate]] 3] {
          set driver [$net getFirstOutput]
          set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          if {abs([get_property $output arrival_max_rise] - $target) <= $tolerance} {
            lappend good_nets $net
          }
        }
      }
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival - $target) <= $tolerance} {
        continue
      }
      set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock_term [$flop findITerm CLK]
      lassign [$flop getLocation] x y
      set nearest ""
      foreach net $good_nets {
        set distance [net_distance $net $x $y]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
      if {$nearest eq "" || $nearest eq [$clock_term getNet] || $nearest_distance > $reach} {
        puts [format "port registers: %s at %.1f ps (target %.1f ps) stays: %s" [get_full_name $pin] $arrival $target \
          [expr {$nearest eq "" ? "no leaf of its gate within the tolerance" :
            [format "the nearest such leaf is %.1f um away" [expr {$nearest_distance / double($dbu)}]]}]]
        continue
      }
      puts [format "port registers: %s at %.1f ps (target %.1f ps) moves from %s to %s" [get_full_name $pin] \
        $arrival $target [[$clock_term getNet] getName] [$nearest getName]]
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
# are most of its flops and stand more than the tolerance before the mean of
# all port registers gets delay buffers ahead of its clock pin, one a step,
# until none does. A gate that clocks mostly other flops keeps its clock. refresh
# is the command that brings the parasitics up to date after a change. With
# eco set (the ECO's call, on the extracted wires), the tree's clock groups
# are balanced first (balance_clock_groups, below), and port registers that
# are still off their target move to another leaf afterwards, as in the tree
# stage.
proc balance_port_registers {tolerance refresh {eco 0}} {
  if {$eco} {
    balance_clock_groups $tolerance $refresh
  }
  set groups [port_register_groups]
  set all [concat {*}[dict values $groups]]
  set leaves [leaf_nets_by_gate]
  report_port_register_groups $groups before
  for {set step 0} {$step < $::max_clock_delays} {incr step} {
    set mean [mean_arrival $all]
    set changed 0
    dict for {gate pins} $groups {
      if {![port_gate $gate $pins $leaves] || [mean_arrival $pins] >= $mean - $tolerance} {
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
  if {$eco && [rehang_port_registers $groups $tolerance]} {
    {*}$refresh
    set groups [port_register_groups]
  }
  report_port_register_groups $groups after
}

# Register tree in shift mode, on the extracted wires
# In shift mode the register tree runs on the test clock through the core
# input of its clock mux, behind the delay buffers that the tree stage put
# ahead of that input on placement estimates. On the extracted wires of record
# top-route-d1f94b3 the register flops were clocked at 505 ps at SS and the
# core flops that they feed at up to 721 ps, and hold in shift mode missed by
# 108.5 ps at FF on 429 endpoints. The shift pass adds delay buffers ahead of
# the mux's input until the register flops' mean arrival is within the
# tolerance of their partners' (the core flops that their paths start or end
# at), one direction a call.
source [file dirname [info script]]/../scan.tcl

# The register tree's flops, the core tree's flops that their paths start or
# end at (the partners), and every cell at the core side of those paths (the
# partners and the heads), as clock pins and cells. The trace follows every
# arc: with the timing arcs only, the access registers' fanout stopped short
# of the commit and tile registers.
proc crossing_flops {} {
  set register_pins {}
  set core_flops [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$flop in {"" NULL} || [string match ICG* [[$flop getMaster] getName]] || [[$flop getMaster] isBlock]} {
      continue
    }
    if {[tree_root $flop] ne ""} {
      dict set core_flops [get_full_name [get_cells -of_objects $pin]] $pin
    } elseif {[clock_root $flop] eq $::register_clock_root} {
      lappend register_pins $pin
    }
  }
  set registers [get_cells -of_objects $register_pins]
  set register_names [lmap cell $registers {get_full_name $cell}]
  set partners [dict create]
  set core_cells [dict create]
  set ends [concat \
    [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] -endpoints_only -flat -trace_arcs all] \
    [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -startpoints_only -flat -trace_arcs all]]
  foreach pin $ends {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $register_names} {
      continue
    }
    dict set core_cells $name $cell
    if {[dict exists $core_flops $name]} {
      dict set partners $name [dict get $core_flops $name]
    }
  }
  return [list $register_pins [dict values $partners] [dict values $core_cells]]
}

proc balance_test_mux {tolerance refresh} {
  set block [ord::get_db_block]
  lassign [crossing_flops] register_pins partner_pins core_cells
  if {![llength $register_pins] || ![llength $partner_pins]} {
    error "test mux balance: [llength $register_pins] register flops, [llength $partner_pins] partners"
  }
  # The mux's input hangs on the last of the tree stage's delay buffers.
  set chain [lmap inst [$block getInsts] {
    expr {[string match clkbuf_delay_test_mux_* [$inst getName]] ? $inst : [continue]}}]
  set mux_pin ""
  foreach inst $chain {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match clkbuf_delay_test_mux_* [[$load getInst] getName]]} {
        set mux_pin $load
      }
    }
  }
  if {$mux_pin eq ""} {
    error "test mux balance: no delay buffer ahead of the register clock mux"
  }
  set mux_name [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]
  for {set step 0} {$step < $::max_clock_delays} {incr step} {
    set register_mean [mean_arrival $register_pins]
    set partner_mean [mean_arrival $partner_pins]
    puts [format "register tree in shift mode: %d flops at %.1f ps, their %d partners at %.1f ps" \
      [llength $register_pins] $register_mean [llength $partner_pins] $partner_mean]
    if {$register_mean >= $partner_mean - $tolerance} {
      break
    }
    insert_buffer -buffer_cell $::delay_buffer -load_pins [list $mux_name] \
      -buffer_name clkbuf_delay_test_mux_eco_ -net_name clknet_delay_test_mux_eco_
    {*}$refresh
  }
  return [list $register_pins $core_cells]
}

# Clock groups of the core tree
# The tree builder balances its clock gates' subtrees against the free flops
# by its own latency model, with delay buffers ahead of the early ones. On the
# placement of record top-route-d1f94b3 it put 53 such buffers in the core
# tree, up to 11 (185 ps) ahead of a subtree, and left the gates' flops 520 to
# 648 ps from the PLL on the extracted wires, where the same tree without them
# reached its flops at 422 to 592 ps (record top-clock-groups). The builder
# now runs without that balance (-no_insertion_delay), and the flow balances
# the tree itself, by static timing: each group of clock sinks gets delay
# buffers ahead of its anchor until its mean arrival is within the tolerance
# of the target, the latest group's mean before any delay. A group is the
# flops and SRAMs behind one clock gate (anchor: the gate's clock pin), the
# flops and SRAMs on one free leaf (anchor: the leaf buffer's input), or one
# head, whose flops are clocked at its pin's arrival plus the head's own
# insertion delay (anchor: the head's branch driver's input).

# The instance and iterm that drive an iterm's net through the clock tree
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return "NULL"
}

# STA pin of an instance's pin, by the database names
proc sta_pin {inst_name pin_name} {
  set pin [get_pins -quiet [string map {[ \[ ] \]} $inst_name]/$pin_name]
  if {![llength $pin]} {
    error "no pin $inst_name/$pin_name"
  }
  return $pin
}

# Free leaves whose sinks stand apart
# The tree builder's south root has few sinks, and one of its leaves held four
# flops of the register band and four of the center merge 120 um apart; the
# leaf-sized delay buffer that the balance put between them drove both ends
# (clock-pin slew 79.8 ps at TT against 60 ps at sign-off, full-run-0858dac;
# the same leaf, 70 to 73 ps at SS on the placement estimate, on the global
# route of record top-epoch-place). A free leaf's sinks are split into
# clusters in which each sink stands within span_um (Manhattan) of another,
# and each cluster is a group of its own, with its own leaf-sized buffer.
proc split_spread_leaves {groups span_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result [dict create]
  dict for {key entry} $groups {
    lassign $entry anchor pins offset ancestors
    if {$anchor ne "" || [llength $pins] < 2} {
      dict set result $key $entry
      continue
    }
    set clusters {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set point [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set joined [list $point]
      set rest {}
      foreach cluster $clusters {
        set near 0
        foreach other $cluster {
          if {abs([lindex $other 1] - [lindex $point 1]) + abs([lindex $other 2] - [lindex $point 2]) <= $span_um} {
            set near 1
            break
          }
        }
        if {$near} {
          set joined [concat $joined $cluster]
        } else {
          lappend rest $cluster
        }
      }
      set clusters [concat $rest [list $joined]]
    }
    if {[llength $clusters] == 1} {
      dict set result $key $entry
      continue
    }
    puts "clock groups: leaf [lindex $key 1] split into [llength $clusters] clusters of [join [lmap cluster $clusters {llength $cluster}] {, }] sinks"
    set index 0
    foreach cluster $clusters {
      dict set result "$key#$index" [list "" [lmap point $cluster {lindex $point 0}] $offset $ancestors]
      incr index
    }
  }
  return $result
}

# group name -> {anchor pin name, clock pins, offset}
proc clock_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$sink getMaster]
    if {[string match ICG* [$master getName]] || [$master getName] eq $::head_master} {
      continue
    }
    set term [$sink findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL"} {
      continue
    }
    # Up the tree to a root, noting the first gate and the leaf
    set leaf [clock_driver $term]
    set gate ""
    set root ""
    set inst $leaf
    set ancestors {}
    for {set depth 0} {$inst ne "" && $depth < 64} {incr depth} {
      set name [$inst getName]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend ancestors $name
      }
      if {[clock_root_name $name]} {
        set root $name
        break
      }
      if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
        set gate $name
        set ancestors {}
      }
      set input [clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set inst [clock_driver $input]
    }
    if {$root eq "" || $leaf eq "" || [$leaf getName] eq $root} {
      continue
    }
    if {$gate ne ""} {
      set key "gate $gate"
      set anchor [sta_pin $gate CLK]
    } else {
      set key "leaf [[$term getNet] getName]"
      set anchor {}
    }
    if {![dict exists $groups $key]} {
      dict set groups $key [list $anchor {} 0.0 $ancestors]
    }
    set entry [dict get $groups $key]
    dict set groups $key [lreplace $entry 1 1 [concat [lindex $entry 1] [list $pin]]]
  }
  set groups [split_spread_leaves $groups $::clock_leaf_span]
  # A free leaf's group is delayed at its own sinks, since the leaf's net may
  # also clock a gate, which is a group of its own. A leaf that an earlier
  # balance already gave a leaf-sized buffer of its own (the ECO's pass after
  # the tree stage's) is delayed ahead of that buffer: a second leaf-sized
  # buffer at the sinks took the single-SRAM groups of the full run at commit
  # 0858dac 19 ps past the ECO's target, and the hold of the SRAMs' data pins
  # with them.
  dict for {key entry} $groups {
    lassign $entry anchor pins offset ancestors
    if {$anchor ne ""} {
      continue
    }
    set anchor $pins
    set leaf [lindex $ancestors 0]
    if {[string match clkbuf_delay_group_* $leaf]} {
      set inst [[ord::get_db_block] findInst $leaf]
      set net [[$inst findITerm Y] getNet]
      if {[[$inst getMaster] getName] eq $::delay_leaf_buffer && [llength [$net getITerms]] == [llength $pins] + 1} {
        set anchor [sta_pin $leaf A]
      }
    }
    dict set groups $key [lreplace $entry 0 0 $anchor]
  }
  set insertion [head_insertion]
  foreach head [instances_of $::head_master] {
    set name [$head getName]
    dict set groups "head $name" [list [sta_pin clkbuf_branch_$name A] [sta_pin $name clk] $insertion {}]
  }
  return $groups
}

proc group_mean {entry} {
  lassign $entry anchor pins offset ancestors
  return [expr {[mean_arrival $pins] + $offset}]
}

proc report_clock_groups {groups label} {
  set means [dict map {key entry} $groups {group_mean $entry}]
  set all {}
  foreach {key entry} $groups {
    lassign $entry anchor pins offset ancestors
    foreach pin $pins {
      lappend all [expr {[get_property $pin arrival_max_rise] + $offset}]
    }
  }
  set sorted [lsort -real -stride 2 -index 1 $means]
  foreach {key mean} $sorted {
    puts [format "clock group %s: %-60s %4d sinks at %.1f ps" $label $key [llength [lindex [dict get $groups $key] 1]] $mean]
  }
  puts [format "clock groups %s: %d groups, %d sinks at %.1f to %.1f ps, group means %.1f (%s) to %.1f ps (%s)" $label \
    [dict size $groups] [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [lindex $sorted 1] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted end-1]]
}

# Delay buffers ahead of every group that is early. Each step puts ahead of
# a group as many buffers as fit into its shortfall at delay_step ps a buffer
# (at least one), so that a step never overshoots. Returns the target. A
# caller on a routed database gives the target, or it is the latest group.
proc balance_clock_groups {tolerance refresh {target ""}} {
  set groups [clock_groups]
  report_clock_groups $groups before
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values [dict map {key entry} $groups {group_mean $entry}]]]
  }
  set added 0
  # Delay that groups share goes ahead of their common buffers first, from the
  # root down: at each buffer, as many delay buffers as the least shortfall
  # of the groups below it holds at delay_step ps each.
  set shortfall [dict map {key entry} $groups {expr {$target - $tolerance / 2.0 - [group_mean $entry]}}]
  set below [dict create]
  dict for {key entry} $groups {
    set depth 0
    foreach inst [lreverse [lindex $entry 3]] {
      dict lappend below [list $depth $inst] $key
      incr depth
    }
  }
  foreach node [lsort -integer -index 0 [dict keys $below]] {
    lassign $node depth inst_name
    set keys [dict get $below $node]
    set common [tcl::mathfunc::min {*}[lmap key $keys {dict get $shortfall $key}]]
    set count [expr {int($common / $::delay_step)}]
    if {$count <= 0} {
      continue
    }
    regsub -all {[^A-Za-z0-9]} $inst_name _ tag
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::delay_buffer -load_pins [sta_pin $inst_name A] \
        -buffer_name clkbuf_delay_group_${tag}_ -net_name clknet_delay_group_${tag}_
    }
    incr added $count
    foreach key $keys {
      dict set shortfall $key [expr {[dict get $shortfall $key] - $count * $::delay_step}]
    }
  }
  if {$added} {
    {*}$refresh
  }
  for {set step 0} {$step < $::max_clock_delays} {incr step} {
    set changed 0
    dict for {key entry} $groups {
      set mean [group_mean $entry]
      set short [expr {$target - $tolerance - $mean}]
      if {$short <= 0} {
        continue
      }
      set anchor [lindex $entry 0]
      regsub -all {[^A-Za-z0-9]} [lindex $key 1] _ tag
      set count [expr {max(1, int($short / $::delay_step))}]
      for {set index 0} {$index < $count} {incr index} {
        # A free leaf's sinks get a leaf-sized buffer first, which then takes
        # the group's further delay buffers ahead of it: a delay buffer
        # driving the leaf's wire and flops took up to 45 ps.
        set sink_anchor [expr {[lindex $key 0] eq "leaf" && $anchor eq [lindex $entry 1]}]
        insert_buffer -buffer_cell [expr {$sink_anchor ? $::delay_leaf_buffer : $::delay_buffer}] -load_pins $anchor \
          -buffer_name clkbuf_delay_group_${tag}_ -net_name clknet_delay_group_${tag}_
        if {$sink_anchor} {
          set sink [sta::sta_to_db_inst [get_cells -of_objects [lindex $anchor 0]]]
          set leaf [clock_driver [$sink findITerm [get_property [lindex $anchor 0] lib_pin_name]]]
          set anchor [sta_pin [$leaf getName] A]
          set entry [lreplace $entry 0 0 $anchor]
          dict set groups $key $entry
        }
      }
      incr added $count
      set changed 1
    }
    if {!$changed} {
      break
    }
    {*}$refresh
  }
  puts [format "clock groups: %d delay buffers, target %.1f ps" $added $target]
  report_clock_groups [clock_groups] after
  return $target
}

# Clock gates on branches of their own
# The tree builder reaches the clock gates through an H-tree of their own over
# the whole spine, centred west of the root, and on the placement of record
# top-route-d1f94b3 that tree took about 200 ps from the center root to the
# gates at the east end of the stream band, so the four big gates there and
# at the north edge set the balance target about 90 ps after the heads (record
# top-clock-groups). Each gate of a root's tree now hangs on a branch of its
# own: a driver beside the root, fed from the root's input, and buffers every
# trunk_step along the stream band's or south band's row and then up or down
# the gate's column, the last one beside the gate. The builder's buffers that
# are left without loads go.
proc clock_path {tag master input x0 y0 x1 y1} {
  set points {}
  foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1] {
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set steps [expr {int(ceil($length / $::trunk_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$xa + ($xb - $xa) * $step / $steps}] [expr {$ya + ($yb - $ya) * $step / $steps}]]
    }
  }
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [clock_buffer clkbuf_gate_${tag}_$index $master $net $x $y]
    set net [[$buffer findITerm Y] getNet]
    incr index
  }
  return $net
}

proc branch_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set branched 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set root [tree_root $inst]
    if {$root eq ""} {
      continue
    }
    set root_inst [$block findInst $root]
    set source [[$root_inst findITerm A] getNet]
    lassign [$root_inst getLocation] rx ry
    lassign [$inst getLocation] gx gy
    regsub -all {[^A-Za-z0-9]} [$inst getName] _ tag
    set driver [clock_buffer clkbuf_gate_branch_$tag $::head_buffer $source [expr {$rx / $dbu}] [expr {$ry / $dbu}]]
    set net [clock_path $tag $::head_buffer [[$driver findITerm Y] getNet] \
      [expr {$rx / $dbu}] [expr {$ry / $dbu}] [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
    set clock_term [$inst findITerm CLK]
    lappend old_nets [$clock_term getNet]
    $clock_term disconnect
    $clock_term connect $net
    incr branched
  }
  # Buffers of the builder left without loads, up the tree
  set removed 0
  while {[llength $old_nets]} {
    set next {}
    foreach net [lsort -unique $old_nets] {
      if {[catch {$net getName}]} {
        continue
      }
      # The builder's dummy loads (clkload) go with their net.
      set loads 0
      set dummies {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          if {[string match clkload* [[$term getInst] getName]]} {
            lappend dummies [$term getInst]
          } else {
            incr loads
          }
        }
      }
      set driver [$net getFirstOutput]
      if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
          || [[$driver getInst] getName] in $::clock_roots} {
        continue
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set old_nets $next
  }
  puts "clock gates: $branched on branches of their own, $removed of the builder's buffers left without loads taken out"
}
