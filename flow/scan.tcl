# Scan chain stitching by location, on the placed database
#
# Synthesis leaves every SDFH flop with SE on scan_enable and SI open. Here the
# flops are split into equal bands from south to north, one chain a band, and
# each band is walked as a serpentine of an even number of stripes, so a chain
# starts and ends on the side where its scan ports are placed. Where two
# neighbours on a chain hang on different clock trees, a lockup latch on the
# first one's clock goes between them.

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

set lockup_master DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx4_ASAP7_75t_L

# Root of a flop's clock: the first net up its clock pin that no clock gate or
# buffer drives
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICGx* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Lockup latch behind a flop, open while the flop's clock is low, so the next
# flop on another tree takes the shifted bit half a cycle late
proc lockup_latch {flop} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::lockup_master]
  set latch [odb::dbInst_create $block $master "[$flop getName]_lockup"]
  [$latch findITerm D] connect [output_net $flop]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $block "[$flop getName]_lockup"]
  [$latch findITerm Q] connect $net
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

proc stitch_scan_chains {chain_count stripe_height {ports {}} {flops {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $ports] == 0} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lappend ports $chain
    }
  }
  if {[llength $flops] == 0} {
    set flops [scan_flops]
  }
  set flops [lsort -command compare_y $flops]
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
    set port [lindex $ports $chain]
    set previous [port_net "scan_in\[$port\]"]
    set previous_root ""
    set latches 0
    foreach flop $order {
      set root [clock_root $flop]
      if {$previous_root ne "" && $root ne $previous_root} {
        set previous [lockup_latch $previous_flop]
        incr latches
      }
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      set previous_flop $flop
      set previous_root $root
    }
    # The port gets a buffer of its own, because the chain's last flop also
    # drives logic.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      remove_tie_net $old_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$port"]
    set port_net [odb::dbNet_create $block "scan_out_port_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan chain %d: %d flops in %d stripes, %d lockup latches, %s to %s" $port [llength $order] $stripes \
      $latches [[lindex $order 0] getName] [[lindex $order end] getName]]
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
