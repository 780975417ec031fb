# Flat timing and clock figures of cde_top with its heads as gates

# Session
# Exactly one corner is loaded, because with several OpenSTA mixes the corners
# of a generated clock's latency.
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set report_dir [file normalize $::env(REPORT_DIR)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views_dir [file normalize [file dirname [info script]]/../../views]
set head_instances {u_head0 u_head1 u_head2 u_head3}
set macros {fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256}
file mkdir $report_dir/liberty
set failures 0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc verdict {item passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item/$::mode/$::corner $text"
  if {!$passed} {
    incr ::failures
  }
}

proc ps {value} {
  return [format %.1f $value]
}

proc input_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' can't be read"
  }
  return $path
}

# Liberty
# The kit's clock gates carry a falling-only CLK to GCLK arc with a condition.
# Once case analysis decides that condition, OpenSTA drops the gate's
# unconditional arcs and no rising edge passes a gate that is held open. We
# read a copy of each sequential file with that condition removed.
proc mended_liberty {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $::report_dir/liberty/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc read_libraries {} {
  global lib_dir corner macros views_dir
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE} {
      read_liberty [input_file [lindex [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0] \
        "$group $vt Liberty"]
    }
    read_liberty [mended_liberty [input_file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0] \
      "SEQ $vt Liberty"]]
  }
  foreach macro $macros {
    read_liberty [input_file $lib_dir/$macro.lib "$macro Liberty"]
  }
  read_liberty [input_file [setting PLL_LIB $views_dir/cde_pll_[string tolower $corner].lib] "PLL Liberty"]
}

# Parasitics
# A SPEF of a flat layout takes | as its divider when its names contain
# slashes. Our netlist keeps such a slash as part of a name, so we read a copy
# with / as the divider and every slash of a name escaped.
proc read_parasitics {path instance} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
      break
    }
  }
  close $channel
  if {$divider ne "/" && [info exists ::converted($path)]} {
    set path $::converted($path)
  } elseif {$divider ne "/"} {
    set original $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices -lineanchor {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET)} $text body]} {
      error "$path has no net"
    }
    set start [lindex $body 0]
    set header [regsub -lineanchor {^\*DIVIDER\s+\S} [string range $text 0 $start-1] {*DIVIDER /}]
    set path $::report_dir/[expr {$instance eq "" ? "top" : "head"}]_[file tail $path]
    set channel [open $path w]
    puts -nonewline $channel $header[string map [list / \\/ $divider /] [string range $text $start end]]
    close $channel
    unset text
    set ::converted($original) $path
  }
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# Clock-path slew limits from the SDC
# set_max_transition passes each clock's limit to set_slew_limit_clk, so we
# wrap that command and keep the tightest limit of every clock.
array set clock_slew_limit {}
rename ::sta::set_slew_limit_clk ::sta::flat_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    set limit [sta::time_sta_ui $slew]
    if {![info exists ::clock_slew_limit($name)] || $limit < $::clock_slew_limit($name)} {
      set ::clock_slew_limit($name) $limit
    }
  }
  ::sta::flat_set_slew_limit_clk $clock $transition $path_type $min_max $slew
}

# Clock arrivals at a sink's active edge, by clock and side (max, min), in ps
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    break
  }
  $edges finish
  return $active
}

proc sink_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [sta::time_sta_ui [expr {[$path arrival] - $origin}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [lindex [dict get $found $clock $side] 0]]
      }
      dict set found $clock $side [list $time $kind]
    }
    $paths finish
  }
  return $found
}

# Every pin on a clock network, from the clock sources down to the sinks
proc clock_tree_pins {} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue $source
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next] && ![dict exists $seen [get_full_name $next]]} {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return [dict values $seen]
}

if {[catch {
  # Design
  read_libraries
  read_verilog [input_file [setting HEAD_NETLIST] "head netlist"]
  read_verilog [input_file [setting TOP_NETLIST] "top netlist"]
  if {![link_design -no_black_boxes cde_top]} {
    error "cde_top did not link"
  }
  set gates 0
  set problems {}
  foreach instance $head_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      lappend problems "$instance is not a hierarchical instance"
      continue
    }
    set count [llength [get_cells -quiet $instance/*]]
    if {$count == 0} {
      lappend problems "$instance is empty"
    }
    incr gates $count
  }
  set leaves [llength [get_cells -hierarchical -quiet -filter is_hierarchical==0 *]]
  verdict netlist [expr {![llength $problems]}] \
    "$leaves leaf cells, [llength $head_instances] heads with $gates cells[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

  # Parasitics of each level, the head's file for every copy
  set top_spef [string map [list CORNER $corner] [setting TOP_SPEF]]
  set head_spef [string map [list CORNER $corner] [setting HEAD_SPEF]]
  if {$top_spef eq "" && $head_spef eq ""} {
    verdict parasitics 0 "no SPEF read: development mode, wires carry no parasitics and no figure is a sign-off figure"
  } else {
    read_parasitics [input_file $top_spef "top SPEF"] ""
    foreach instance $head_instances {
      read_parasitics [input_file $head_spef "head SPEF"] $instance
    }
    report_parasitic_annotation -report_unannotated > $report_dir/parasitics.rpt
    set channel [open $report_dir/parasitics.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
      error "can't read the annotation report $report_dir/parasitics.rpt"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      set partial 0
    }

    # A driver without loads (a dummy load of the tree builder, an unused
    # output) has no wire to extract, so only loaded drivers count.
    set unannotated {}
    set section 0
    set parsed 0
    foreach line [split $text \n] {
      if {[string match "Found *" $line]} {
        set section [regexp {^Found \d+ unannotated drivers\.$} $line]
        continue
      }
      if {!$section || ![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      incr parsed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "driver $name of the annotation report not found"
      }
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            lappend unannotated $name
            break
          }
        }
        $edges finish
      }
    }
    if {$parsed != $listed} {
      error "the annotation report lists $listed unannotated drivers and names $parsed"
    }
    set unannotated [lsort -unique $unannotated]
    verdict parasitics [expr {![llength $unannotated] && $partial == 0}] \
      "[llength $unannotated] loaded drivers unannotated[expr {[llength $unannotated] ? " (first [join [lrange $unannotated 0 2] {, }])" : ""}],\
      $partial partially annotated, [expr {$listed - [llength $unannotated]}] without loads, $top_spef and $head_spef"
  }

  # Constraints
  # The SDC propagates the clocks only when it is told that the tree is built.
  set ::clock_tree_built [expr {[setting CLOCKS propagated] eq "propagated"}]
  read_sdc [input_file [setting SDC_FILE] "SDC"]

  # Setup and hold
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set hold_failing [sta::endpoint_violation_count min]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt
  verdict setup [expr {$setup_wns >= 0}] "WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps, $setup_failing failing endpoints"
  verdict hold [expr {$hold_wns >= 0}] "worst [ps $hold_wns] ps, TNS [ps $hold_tns] ps, $hold_failing failing endpoints"

  # Insertion delay and skew
  # Both are taken from the late arrival of the active edge at every flop and
  # SRAM clock pin on clk_core, counted from the PLL output. Shift mode has no
  # clk_core, so only the functional sessions give these figures.
  if {$mode eq "func"} {
    set sinks [all_registers -edge_triggered -clock_pins]
    set srams 0
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name=~fakeram7_*" *] {
      set pin [get_pins -quiet [get_full_name $cell]/clk]
      if {$pin eq ""} {
        error "[get_full_name $cell] has no clk pin"
      }
      incr srams
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
    set source [get_pins u_pll/clk_out]
    set origin [lindex [dict get [sink_arrivals $source] clk_core max] 0]
    set latencies {}
    set other 0
    set unclocked {}
    set ideal 0
    set srams_on_core 0
    foreach pin $sinks {
      set arrivals [sink_arrivals $pin]
      if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      if {![dict exists $arrivals clk_core]} {
        incr other
        continue
      }
      set late [dict get $arrivals clk_core max]
      if {[lindex $late 1] eq "ideal"} {
        incr ideal
      }
      lappend latencies [list [expr {[lindex $late 0] - $origin}] [get_full_name $pin]]
      if {[string match fakeram7_* [[[$pin instance] cell] name]]} {
        incr srams_on_core
      }
    }
    set latencies [lsort -real -index 0 $latencies]
    set channel [open $report_dir/clock_latency.rpt w]
    puts $channel "# late arrival of clk_core from [get_full_name $source] (ps), by sink"
    foreach entry $latencies {
      puts $channel [format "%8.1f %s" {*}$entry]
    }
    close $channel

    set limit [setting INSERTION_LIMIT_PS]
    set skew_limit [setting SKEW_LIMIT_PS]
    if {$limit eq "" || $skew_limit eq ""} {
      error "INSERTION_LIMIT_PS and SKEW_LIMIT_PS must be set"
    }
    if {![llength $latencies]} {
      verdict insertion 0 "no sink on clk_core"
      verdict skew 0 "no sink on clk_core"
    } elseif {$ideal} {
      verdict insertion 0 "clk_core is ideal at $ideal sinks: no clock tree to measure"
      verdict skew 0 "clk_core is ideal at $ideal sinks: no clock tree to measure"
    } else {
      lassign [lindex $latencies 0] shortest first
      lassign [lindex $latencies end] longest last
      set count "[llength $latencies] sinks on clk_core ($srams_on_core of $srams SRAMs), $other on other clocks"
      set complete [expr {![llength $unclocked] && $srams_on_core == $srams}]
      if {[llength $unclocked]} {
        append count ", [llength $unclocked] unclocked (first [lindex $unclocked 0])"
      }
      verdict insertion [expr {$complete && $longest <= $limit}] \
        "max [ps $longest] ps at $last, min [ps $shortest] ps, limit $limit ps, $count"
      set skew [expr {$longest - $shortest}]
      verdict skew [expr {$complete && $skew <= $skew_limit}] "[ps $skew] ps, limit $skew_limit ps, between $last and $first"
    }
  }

  # Clock slew
  # Every pin of every clock network is held to the tightest limit among the
  # clocks that reach it.
  set worst {}
  set over 0
  set limited 0
  set tree [clock_tree_pins]
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[info exists clock_slew_limit($name)] && ($limit eq "" || $clock_slew_limit($name) < $limit)} {
        set limit $clock_slew_limit($name)
      }
    }
    if {$limit ne ""} {
      incr limited
      if {$slew > $limit} {
        incr over
      }
    }
    lappend worst [list $slew [expr {$limit eq "" ? "-" : $limit}] [get_full_name $pin]]
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  set channel [open $report_dir/clock_slew.rpt w]
  puts $channel "# slew (ps), clock-path limit (ps), pin; the 200 worst of [llength $worst] clock tree pins"
  foreach entry [lrange $worst 0 199] {
    puts $channel [format "%8.1f %8s %s" {*}$entry]
  }
  close $channel
  if {![llength $worst]} {
    verdict slew 0 "no clock tree pin found"
  } else {
    lassign [lindex $worst 0] slew limit pin
    if {![array size clock_slew_limit]} {
      verdict slew 1 "worst [ps $slew] ps at $pin over [llength $worst] pins, no clock-path limit set in the SDC"
    } else {
      set limits [lsort -unique [lmap name [array names clock_slew_limit] {ps $clock_slew_limit($name)}]]
      verdict slew [expr {$over == 0}] \
        "worst [ps $slew] ps at $pin, $over of $limited limited pins over the limit ([join $limits {, }] ps)"
    }
  }

  # Head port budgets
  if {$mode eq "func"} {
    source [file dirname [info script]]/head_budgets.tcl
    write_head_budget_table $report_dir/head_budgets.rpt [input_file [setting HEAD_SDC] "head SDC"] $head_instances clk_core
  }
} message]} {
  puts "FAIL session/$mode/$corner [lindex [split $message \n] 0]"
  exit 1
}

exit [expr {$failures > 0}]
