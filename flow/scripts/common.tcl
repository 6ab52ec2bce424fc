# Flow stage set-up

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source flow/scripts/scan.tcl
source flow/$design/settings.tcl

# Standard cell views
proc corner_libraries {corner} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
    }
  }
  return [concat $files [macro_libraries $corner]]
}

proc read_libraries {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach file $::macro_lefs {
    read_lef $file
  }
}

# Design loading
proc load_netlist {corner} {
  read_libraries $corner
  read_physical
  read_verilog $::results/1_synth.v
  link_design $::design
}

proc load_stage {stage corner} {
  read_libraries $corner
  read_db $::results/$stage.odb
}

# Slow corner for setup, fast corner for hold, in one session
proc load_stage_corners {stage} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::results/$stage.odb
}

proc read_constraints {{test_controls held}} {
  if { $test_controls eq "shift" } {
    read_sdc $::shift_sdc
  } else {
    read_sdc $::func_sdc
  }

  # Free the test controls for repair, which passes over constant nets and
  # would leave the scan enable and the shift paths unbuffered
  if { $test_controls eq "free" } {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }

  source $::platform/setRC.tcl
  if { [info procs level_rc] ne "" } {
    level_rc
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if { [info exists ::clock_tree_built] } {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  utl::info FLW 710 "Wrote $::results/$stage.odb."
}

# Areas in square microns
proc instance_areas {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if { [$master isBlock] } {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Round down to a grid, in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Ports in the order of the patterns, buses by bit
proc ports_matching {patterns} {
  set names {}
  set all [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $all $pattern]] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread pins evenly along one edge, centred on the layer's tracks
proc place_edge_pins {names edge from to layer_name} {
  if { [llength $names] == 0 } {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set offset [expr {[lindex $tracks 0] / double($dbu)}]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set step [expr {($to - $from) / [llength $names]}]
  if { $step < $pitch } {
    utl::error FLW 711 "[llength $names] pins do not fit on the $edge edge between $from and $to um."
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    if { $edge in {west east} } {
      set size [list [expr {4 * $width}] $width]
    } else {
      set size [list $width [expr {4 * $width}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Write the pin order beside the database
proc write_pin_order {file groups} {
  set handle [open $file w]
  puts $handle "edge\torder\tpin"
  foreach {edge names} $groups {
    set index 0
    foreach name $names {
      puts $handle "$edge\t$index\t$name"
      incr index
    }
  }
  close $handle
}

# Constraint sets that hold is repaired in: each test mode where the level
# names them, so that shift paths are held to the shift clock and can take
# delay, else the functional set with the test controls free
proc hold_repair_modes {} {
  if { [info exists ::hold_modes] } {
    return $::hold_modes
  }
  return free
}
