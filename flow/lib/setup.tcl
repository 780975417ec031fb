# Kit, design and session setup shared by every OpenROAD stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

if {![info exists ::env(NUM_THREADS)]} {
  set ::env(NUM_THREADS) 4
}
set_thread_count $::env(NUM_THREADS)

# Cells that the resizer may not pick
# The fractional drives are kept out for routability, as in the platform, and
# DFFHQx4 because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICGx*DC*}

# Buffer that the ECO puts in where the extracted wires leave a slew violation
# (eco.tcl)
set slew_buffer BUFx6f_ASAP7_75t_L

# Vt flavors: LVT carries the netlist, RVT and SLVT are there for sizing
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Liberty of one corner: every Vt flavor, then the macros
proc kit_liberty_files {corner macros} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# With more than one corner, each gets its own scene, named in lower case.
# extra_libs is a proc that returns further Liberty files of a corner.
proc read_kit {corners macros {extra_libs ""}} {
  global platform_dir vt_tags

  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {string tolower $corner}]
  }
  foreach corner $corners {
    set files [kit_liberty_files $corner $macros]
    if {$extra_libs ne ""} {
      lappend files {*}[$extra_libs $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner [string tolower $corner] $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc set_layers_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the power grid
  # analysis of the top (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
}

proc load_stage {db sdc} {
  read_db $db
  read_sdc $sdc
  set_layers_rc
  set_dont_use $::dont_use_cells
}

# Hold repair
# The resizer prunes its buffer list to the cells with the best drive for
# their area, and the HB delay cells never made it onto the list: every hold
# buffer of the top in the full run at commit b75110f was a BUFx2 (5,979 of
# them). A level that sets hold_cells_unpruned keeps the whole list while it
# repairs hold. On the ECO database of record top-route-2e360d2, the shift pass
# then mended the same endpoints with 375 HB4xp67 cells in place of 706 BUFx2,
# and the top of record top-route-d1f94b3 had 2,253 hold cells after global
# route (2,251 of them HB4xp67) where the full run had 5,979.
# The list is pruned again afterwards: with the whole list, the setup repair of
# the top's tree stage stopped on a signal 11 (in setupMoveSequence).
proc repair_hold {args} {
  set unpruned [expr {[info exists ::hold_cells_unpruned] && $::hold_cells_unpruned}]
  if {$unpruned} {
    set_opt_config -disable_buffer_pruning true
  }
  repair_timing -hold {*}$args
  if {$unpruned} {
    set_opt_config -disable_buffer_pruning false
  }
}

proc level_sdc {} {
  if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    return $::env(SDC_FILE)
  }
  return $::level_sdc_default
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}
