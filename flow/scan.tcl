# Scan chain stitching by location, on the placed database
#
# Synthesis leaves every SDFH flop with SE on scan_enable and SI open. Here the
# flops are split into equal bands from south to north, one chain a band, and
# each band is walked as a serpentine of an even number of stripes, so a chain
# starts and ends at the west (read) edge where its scan ports are placed.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

proc compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc stitch_scan_chains {chain_count stripe_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [lsort -command compare_y [scan_flops]]
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Band of this chain
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set band_bottom [lindex [[lindex $band 0] getLocation] 1]
    set band_top [lindex [[lindex $band end] getLocation] 1]
    set band_height [expr {double($band_top - $band_bottom) / $dbu}]
    set stripes [expr {max(2, 2 * round($band_height / (2.0 * $stripe_height)))}]

    # Serpentine order, east on even stripes and west on odd ones
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set part [lrange $band [expr {$stripe * [llength $band] / $stripes}] [expr {($stripe + 1) * [llength $band] / $stripes - 1}]]
      set part [lsort -command compare_x $part]
      if {$stripe % 2} {
        set part [lreverse $part]
      }
      lappend order {*}$part
    }

    # A synchronizer's first stage must not drive scan_out
    set end [llength $order]
    for {set index [expr {$end - 1}]} {$index > 0} {incr index -1} {
      if {![string match $::synchronizer_first_stage [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index != $end - 1} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Connections
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      remove_tie_net $old_net
    }
    puts [format "scan chain %d: %d flops in %d stripes, %s to %s" $chain [llength $order] $stripes \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# The tie that held scan_out low goes once nothing else reads it.
proc remove_tie_net {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
