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
