# Head port budgets against the flat timing of the session's corner

# Budgets of the head's SDC
# The SDC is read in an interpreter of its own, in which the clock and delay
# commands record their values, get_ports and all_inputs answer from the
# head's pins, and every other command does nothing.
proc budget_ports {directions args} {
  set found {}
  foreach pattern [lindex $args end] {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    lappend found {*}[lsearch -all -inline [dict keys $directions] $pattern]
  }
  return [lsort -unique $found]
}

proc budget_direction {directions direction args} {
  set names {}
  dict for {name side} $directions {
    if {$side eq $direction && !("-no_clocks" in $args && $name in [dict get $::budget clock_ports])} {
      lappend names $name
    }
  }
  return $names
}

proc budget_option {arguments option} {
  set index [lsearch -exact $arguments $option]
  return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
}

proc budget_clock {args} {
  dict set ::budget period [budget_option $args -period]
  dict lappend ::budget clock_ports {*}[lindex $args end]
}

proc budget_uncertainty {args} {
  foreach side {setup hold} {
    if {[set value [budget_option $args -$side]] ne ""} {
      dict set ::budget uncertainty_$side $value
    }
  }
}

proc budget_delay {args} {
  set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set value [budget_option $args -$side]
    if {$value eq ""} {
      set value [lindex $args end-1]
    }
    foreach port [lindex $args end] {
      dict set ::budget delays $port $side $value
    }
  }
}

proc read_head_budgets {sdc directions} {
  set ::budget [dict create clock_ports {} delays {}]
  set reader [interp create]
  $reader eval {proc unknown {args} {return ""}}
  $reader alias source list
  $reader alias get_ports budget_ports $directions
  $reader alias all_inputs budget_direction $directions input
  $reader alias all_outputs budget_direction $directions output
  $reader alias create_clock budget_clock
  $reader alias set_clock_uncertainty budget_uncertainty
  $reader alias set_input_delay budget_delay
  $reader alias set_output_delay budget_delay
  set channel [open $sdc]
  $reader eval [read $channel]
  close $channel
  interp delete $reader
  foreach key {period uncertainty_setup uncertainty_hold} {
    if {![dict exists $::budget $key]} {
      error "$sdc gives no $key"
    }
  }
  return $::budget
}

# Flat times
# A head pin is hierarchical and has no timing node, so an input is measured
# at the head's first cells on its net, and an output at the head's driver.
# Only paths launched by the core clock count, in ps from its ideal edge.
proc boundary_leaves {instance port direction} {
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} {
    error "no net $instance/$port inside the head"
  }
  return [get_pins -quiet -of_objects $net -filter "is_hierarchical==0 && direction==$direction"]
}

proc pin_times {pins clock} {
  set times [dict create]
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] clk_src} [$path tag] -> launch] || $launch ne $clock} {
              continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            set required [sta::time_sta_ui [$path required]]
            set worst [expr {$side eq "max" ? "max" : "min"}]
            set other [expr {$side eq "max" ? "min" : "max"}]
            if {[dict exists $times arrival_$side]} {
              set arrival [tcl::mathfunc::$worst $arrival [dict get $times arrival_$side]]
            }
            dict set times arrival_$side $arrival
            if {abs($required) < 1e9} {
              if {[dict exists $times required_$side]} {
                set required [tcl::mathfunc::$other $required [dict get $times required_$side]]
              }
              dict set times required_$side $required
            }
          }
          $paths finish
        }
      }
    }
  }
  return $times
}

# The mean of early and late arrival at every register of the head, as the
# head's SDC counts its budgets. SRAMs and clock gates are left out.
proc head_mean_arrivals {instances clock} {
  set sums [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $instances || [string match fakeram7_* [[[$pin instance] cell] name]]} {
      continue
    }
    set arrivals [sink_arrivals $pin]
    if {![dict exists $arrivals $clock max] || ![dict exists $arrivals $clock min]} {
      continue
    }
    set mean [expr {([lindex [dict get $arrivals $clock max] 0] + [lindex [dict get $arrivals $clock min] 0]) / 2.0}]
    lassign [expr {[dict exists $sums $instance] ? [dict get $sums $instance] : {0 0}}] total count
    dict set sums $instance [list [expr {$total + $mean}] [incr count]]
  }
  set means [dict create]
  foreach instance $instances {
    if {![dict exists $sums $instance]} {
      error "$instance has no register on $clock"
    }
    lassign [dict get $sums $instance] total count
    dict set means $instance [expr {$total / $count}]
  }
  return $means
}

# Table
# Inputs show the latest and earliest arrival after the head's mean, against
# the SDC's maximum and minimum input delay. Outputs show the required time
# and the hold requirement after the mean, against what the SDC's output
# delays leave (period less setup uncertainty and maximum delay, hold
# uncertainty less minimum delay). A negative margin is over the budget.
set budget_groups {
  "read AR" read_ar* "read R" read_r* lookup lookup_* csr csr_* epoch epoch_* stream stream_* rst_n rst_n scan scan_*
}

proc write_head_budget_table {path sdc instances clock} {
  global budget_groups
  set directions [dict create]
  set prefix [lindex $instances 0]/
  foreach pin [get_pins $prefix*] {
    dict set directions [string range [get_full_name $pin] [string length $prefix] end] [get_property $pin direction]
  }
  set budget [read_head_budgets $sdc $directions]
  set period [dict get $budget period]
  set means [head_mean_arrivals $instances $clock]
  sta::find_requireds

  set rows {}
  set grouped {}
  foreach {group pattern} $budget_groups {
    foreach direction {input output} {
      set ports [lsort -dictionary [lmap port [dict keys $directions] {
        expr {[string match $pattern $port] && [dict get $directions $port] eq $direction ? $port : [continue]}}]]
      if {![llength $ports]} {
        continue
      }
      lappend grouped {*}$ports
      set limits {}
      set cells {}
      set late_margin ""
      set early_margin ""
      set late_pin -
      set early_pin -
      foreach instance $instances {
        set mean [dict get $means $instance]
        set late ""
        set early ""
        foreach port $ports {
          if {![dict exists $budget delays $port]} {
            error "$sdc gives $port no $direction delay"
          }
          set maximum [dict get $budget delays $port max]
          set minimum [dict get $budget delays $port min]
          set times [pin_times [boundary_leaves $instance $port $direction] $clock]
          if {$direction eq "input"} {
            lappend limits "[format %g $maximum] [format %g $minimum]"
            set late_key arrival_max
            set early_key arrival_min
            set late_limit $maximum
            set early_limit $minimum
          } else {
            set late_limit [expr {$period - [dict get $budget uncertainty_setup] - $maximum}]
            set early_limit [expr {[dict get $budget uncertainty_hold] - $minimum}]
            lappend limits "[format %.1f $late_limit] [format %.1f $early_limit]"
            set late_key required_max
            set early_key required_min
          }
          if {[dict exists $times $late_key]} {
            set value [expr {[dict get $times $late_key] - $mean}]
            set margin [expr {$direction eq "input" ? $late_limit - $value : $value - $late_limit}]
            if {$late eq "" || ($direction eq "input" ? $value > $late : $value < $late)} {
              set late $value
            }
            if {$late_margin eq "" || $margin < $late_margin} {
              set late_margin $margin
              set late_pin $instance/$port
            }
          }
          if {[dict exists $times $early_key]} {
            set value [expr {[dict get $times $early_key] - $mean}]
            set margin [expr {$direction eq "input" ? $value - $early_limit : $early_limit - $value}]
            if {$early eq "" || ($direction eq "input" ? $value < $early : $value > $early)} {
              set early $value
            }
            if {$early_margin eq "" || $margin < $early_margin} {
              set early_margin $margin
              set early_pin $instance/$port
            }
          }
        }
        lappend cells [format "%7s %7s" [expr {$late eq "" ? "-" : [format %.1f $late]}] [expr {$early eq "" ? "-" : [format %.1f $early]}]]
      }
      set limits [lsort -unique $limits]
      set limit [expr {[llength $limits] == 1 ? [lindex $limits 0] : "mixed"}]
      lappend rows [list $group $direction [llength $ports] $limit $cells \
        [expr {$late_margin eq "" ? "-" : [format %.1f $late_margin]}] $late_pin \
        [expr {$early_margin eq "" ? "-" : [format %.1f $early_margin]}] $early_pin]
    }
  }

  set channel [open $path w]
  puts $channel "# Head port budgets against flat timing, $::mode mode at $::corner (ps)"
  puts $channel "# Times count from each head's mean register clock arrival on $clock:"
  puts $channel "#  [join [lmap instance $instances {format "%s %.1f" $instance [dict get $means $instance]}] {, }]"
  puts $channel "# Input: latest and earliest arrival at the head's first cells, budget maximum and minimum input delay."
  puts $channel "# Output: required time and hold requirement at the head's driver, budget [format %g $period] less setup"
  puts $channel "# uncertainty and maximum output delay, and hold uncertainty less minimum output delay."
  set others [lsort -dictionary [lmap port [dict keys $directions] {expr {$port in $grouped ? [continue] : $port}}]]
  puts $channel "# Ports in no group: [join $others {, }]"
  puts $channel ""
  set header [format "%-8s %-6s %5s %-13s" group side pins budget]
  set subheader [format "%-8s %-6s %5s %-13s" "" "" "" "late early"]
  foreach instance $instances {
    append header [format " %15s" $instance]
    append subheader [format " %7s %7s" late early]
  }
  puts $channel "$header  margin (worst pin)"
  puts $channel "$subheader  late, early"
  foreach row $rows {
    lassign $row group direction count limit cells late_margin late_pin early_margin early_pin
    set line [format "%-8s %-6s %5d %-13s" $group $direction $count $limit]
    foreach cell $cells {
      append line " $cell"
    }
    puts $channel "$line  $late_margin ($late_pin), $early_margin ($early_pin)"
  }
  close $channel
}
