# Damaged copies of a final database, which the layout target check must reject
source [file dirname [info script]]/../../flow/lib/setup.tcl
source [file dirname [info script]]/../../flow/lib/reports.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc layer {name} {
  return [$::tech findLayer $name]
}

proc pll {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "cde_pll"} {
      return $inst
    }
  }
  error "no cde_pll instance"
}

proc pll_signal_terms {} {
  set found {}
  foreach iterm [[pll] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

# A wire from point to point on one layer, which replaces the net's wire
proc route {net layer points} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  $encoder end
}

proc supply_box {net_name layer x0 y0 x1 y1} {
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [layer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
}

# Every other standard cell turned into its SLVT twin
proc swap_to_slvt {} {
  set index 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    if {[incr index] % 2 == 0 && [regsub {_(L|R)$} [$master getName] _SL twin]} {
      set slvt [[ord::get_db] findMaster $twin]
      if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
      }
    }
  }
}

switch $fault {
  reference {
    # Unrouted PLL nets go straight out of the ring, so that the top faults
    # start from a clean keep-out.
    set pll_box [[pll] getBBox]
    set ring_x1 [expr {[$pll_box xMax] + [to_dbu 10.0]}]
    foreach iterm [pll_signal_terms] {
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      route $net [pin_layer $iterm] [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $y [expr {$ring_x1 + [to_dbu 1.0]}] $y]
    }
    set expect {^PASS keep_out pll_nets}
  }

  head_utilization {
    # The die and the core 20 um wider
    foreach {getter setter} {getDieArea setDieArea getCoreArea setCoreArea} {
      set box [$block $getter]
      set grown [odb::Rect]
      $grown init [$box xMin] [$box yMin] [expr {[$box xMax] + [to_dbu 20.0]}] [$box yMax]
      $block $setter $grown
    }
    set expect [format {^FAIL partition_utilization %.2f%%} [expr {100 * [core_utilization]}]]
  }

  head_slvt {
    swap_to_slvt
    set expect {^FAIL slvt_share cde_head [0-9.]+% }
  }

  top_slvt {
    swap_to_slvt
    set expect {^FAIL slvt_share cde_top [0-9.]+% }
  }

  channel {
    # u_head0 moved up until the stream band over u_head2 is 20 um high
    set upper [$block findInst u_head0]
    set lower [$block findInst u_head2]
    set move [expr {[to_dbu 20.0] - ([[$upper getBBox] yMin] - [[$lower getBBox] yMax])}]
    $upper setPlacementStatus PLACED
    $upper setLocation [lindex [$upper getLocation] 0] [expr {[lindex [$upper getLocation] 1] + $move}]
    $upper setPlacementStatus FIRM
    set expect {^FAIL channel_width .*u_head2/u_head0 20\.000 um}
  }

  die {
    # The die 40% taller
    set box [$block getDieArea]
    set stretched [odb::Rect]
    $stretched init [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + round(1.4 * [$box dy])}]
    $block setDieArea $stretched
    set aspect [expr {double([$stretched dy]) / [$stretched dx]}]
    set expect [format {^FAIL aspect_ratio %.3f } $aspect]
  }

  ring_cell {
    set tap ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap [$inst getMaster]
        break
      }
    }
    set inst [odb::dbInst_create $block $tap fault_ring_tap]
    $inst setLocation [to_dbu 20.0] [to_dbu 55.08]
    $inst setPlacementStatus PLACED
    set expect {^FAIL keep_out cells: .*fault_ring_tap}
  }

  signal_wire {
    # An M5 wire of a top net across the ring and over the PLL
    set victim ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [regexp {^[A-Za-z0-9_]+$} [$net getName]] && [llength [$net getITerms]] > 1} {
        set victim $net
        break
      }
    }
    set swire [odb::dbSWire_create $victim ROUTED]
    odb::dbSBox_create $swire [layer M5] [to_dbu 30.0] [to_dbu 40.0] [to_dbu 30.032] [to_dbu 65.0] STRIPE
    set expect "^FAIL keep_out signal_wires: .*[$victim getName] on M5"
  }

  pll_net_bend {
    # The lock net jogs up one M4 track in the ring
    foreach iterm [pll_signal_terms] {
      if {[[$iterm getMTerm] getName] eq "lock"} {
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set jog [expr {$y + [to_dbu 0.192]}]
        route $net [pin_layer $iterm] [list $x $y [to_dbu 55.0] $y [to_dbu 55.0] $jog [to_dbu 61.0] $jog]
      }
    }
    set expect "^FAIL keep_out pll_nets: .*[$net getName] leaves its track"
  }

  core_supply {
    supply_box VDD M8 5.0 28.0 55.0 29.6
    set expect {^FAIL keep_out core_supply: .*VDD on M8}
  }

  analog_supply {
    # The VDDA strap carried on north, out of the ring
    foreach box [[lindex [[$block findNet VDDA] getSWires] 0] getWires] {
      if {![$box isVia]} {
        set strap $box
      }
    }
    supply_box VDDA M9 [expr {[$strap xMin] / double($dbu)}] 49.0 [expr {[$strap xMax] / double($dbu)}] 80.0
    set expect {^FAIL keep_out analog_supply: .*VDDA on M9 .* leaves the ring}
  }

  vdda_neck {
    # The VDDA strap necked to 0.1 um along its bump side, and its vias under
    # the bump removed, so the current runs along the neck to the outer vias.
    set swire [lindex [[$block findNet VDDA] getSWires] 0]
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$box isVia]} {
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      } elseif {$y > [to_dbu 20.0] && $y < [to_dbu 40.0]} {
        odb::dbSBox_destroy $box
      }
    }
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire [layer M9] [expr {$x1 - [to_dbu 0.1]}] $y0 $x1 $y1 STRIPE
    set expect {^FAIL vdda_drop VDDA [0-9.]+% }
  }

  vdda_open {
    foreach swire [[$block findNet VDDA] getSWires] {
      odb::dbSWire_destroy $swire
    }
    set expect {^FAIL vdda_drop VDDA: the net has no wire}
  }

  default {
    error "unknown fault $fault"
  }
}

# The FAIL line that the check must print, as an extended regular expression
write_db $::env(FAULT_DATABASE)
set stream [open $::env(FAULT_DATABASE).expect w]
puts $stream $expect
close $stream
puts "$fault: $::env(FAULT_DATABASE), expect $expect"
