# Clock tree helpers shared by both levels

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, with an
# insertion delay apart from the flops. Their clock pins are taken off the
# clock before the tree is built and hung on a flop leaf afterwards.
proc detach_sram_clocks {masters} {
  set detached {}
  foreach master $masters {
    foreach sram [instances_of $master] {
      set pin [$sram findITerm clk]
      lappend detached [list $sram [$pin getNet]]
      $pin disconnect
    }
  }
  return $detached
}

# Ungated leaf buffers of the tree: buffers whose clock net reaches a flop's
# clock pin, each with the root net of that flop
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [gated_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock] && [[$load getMTerm] getName] eq "CLK"} {
        lappend leaves [list $inst [clock_root [$load getInst]]]
        break
      }
    }
  }
  return $leaves
}

# A buffer that a clock gate drives, directly or through other buffers
proc gated_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICGx* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A copy of the leaf buffer of root_name nearest to (x, y), driven from the
# same parent net and placed at (x, y). Returns the copy's output net.
proc leaf_copy {leaves root_name x y name} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach entry $leaves {
    lassign $entry leaf leaf_root
    if {$leaf_root ne $root_name} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop leaf of $root_name for $name"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  join_region $buffer
  puts "$name clock from a copy of [$best getName]"
  return $net
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gets a leaf buffer of its own, a copy of the nearest flop leaf
# buffer of its root net. Hung directly on a flop leaf, the SRAM's clock pin
# and the wire to it made that leaf up to 100 ps late. Gated leaves are passed
# over, since the SRAM clock must run whenever the root does.
proc attach_sram_clocks {detached} {
  set leaves [clock_leaves]
  foreach entry $detached {
    lassign $entry sram root
    set pin [$sram findITerm clk]
    lassign [box_center [$pin getBBox]] x y
    set net [leaf_copy $leaves [$root getName] $x $y sram_[string map {. _ / _} [$sram getName]]]
    $pin connect $net
  }
}

# Forwarded clocks
# A forwarded clock port is taken off the root before the tree is built, with
# any buffer that synthesis put before it, and driven afterwards by a copy of
# the leaf buffer nearest to the port. It then leaves the tree at the arrival
# of the port registers beside it.
proc detach_forwarded_clocks {ports} {
  set block [ord::get_db_block]
  set detached {}
  foreach name $ports {
    set port [$block findBTerm $name]
    set net [$port getNet]
    $port disconnect

    # Buffers that serve only this port go with it.
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set input [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $input
      set driver [$net getFirstOutput]
    }

    # A root net that keeps the port's name crashes the tree builder's latency
    # balancing, which looks for the port by the net's name.
    if {[$net getName] eq $name} {
      $net rename ${name}_root
    }
    lappend detached [list $port [$net getName]]
  }
  return $detached
}

# The copy stands just inside the core. Put at the pin itself, it lay partly
# outside the core, joined no fence, and was legalized 230 um away from the
# m_axis_aclk pin, whose wire then had 193 ps of slew (run top-route-415003c).
proc attach_forwarded_clocks {detached} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set leaves [clock_leaves]
  foreach entry $detached {
    lassign $entry port root_name
    lassign [box_center [$port getBBox]] x y
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    set net [leaf_copy $leaves $root_name $x $y [$port getName]]
    $port connect $net
  }
}

# Clock buffers beside their loads
# The tree builder legalizes a buffer whose ideal place falls on an SRAM to the
# nearest free site, which can be the SRAM's far side. In the head, four
# level-4 buffers stood west of the tile SRAMs with all their leaves in the
# channel east of them, 60 to 100 um away, and those leaves were clocked 50 ps
# after the mean. Each buffer of the builder's, that is one not named in
# placed_before, more than limit um from the centroid of its loads is moved
# there, from the leaves up, and legalized afterwards. Repeaters, with one
# load, stay where the builder put them. The builder's wire buffers count too:
# at the top one of them stood 77 um from the seven output-stage flops that it
# clocked, whose pins then had 131 ps of slew at TT (record top-route-2e360d2).
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc recenter_clock_buffers {limit placed_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {!([string match clkbuf_* $name] || [string match wire* $name]) || [dict exists $placed_before $name]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set count 0
      set sum_x 0
      set sum_y 0
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          set count 0
          break
        }
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count < 2} {
        continue
      }
      set center_x [expr {round(double($sum_x) / $count)}]
      set center_y [expr {round(double($sum_y) / $count)}]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]
      if {$distance > $limit} {
        puts [format "clock buffer %s moved %.1f um to its %d loads" [$inst getName] $distance $count]
        $inst setLocation $center_x $center_y
        incr changed
      }
    }
    incr moved $changed
    if {$changed == 0} {
      break
    }
  }
  return $moved
}

# Clock gates beside their flops
# The placer keeps a clock gate beside the logic of its enable, and at the top
# some gates stood 50 to 93 um from the centroid of the flops that they clock,
# so that their gated trees started that far away. Each gate more than limit um
# from that centroid is moved there before the tree is built. It leaves its
# fence, and legalization puts it into the fence that it then stands in, if any.
proc recenter_clock_gates {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set center_x [expr {round(double($sum_x) / $count)}]
    set center_y [expr {round(double($sum_y) / $count)}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]
    if {$distance > $limit} {
      puts [format "clock gate %s moved %.1f um to its %d flops" [$inst getName] $distance $count]
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $inst setLocation $center_x $center_y
      incr moved
    }
  }
  return $moved
}
