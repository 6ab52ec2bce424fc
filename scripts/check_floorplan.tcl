# Floorplan and scan targets
set chain_odb [expr {[info exists ::env(CHAIN_ODB)] ? $::env(CHAIN_ODB) : "build/pnc_chain/3_place.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/pnc_top/3_place.odb"}]

set utilization_target 0.54
set utilization_tolerance 0.02
set keepout_size 80.0
set failures 0
set passes 0

proc verdict {ok text} {
  if { $ok } {
    puts "check_floorplan: pass  $text"
    incr ::passes
  } else {
    puts "check_floorplan: FAIL  $text"
    incr ::failures
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# The die edge a pin lies on
proc pin_edge {block term} {
  set die [$block getDieArea]
  set box [$term getBBox]
  set margins [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $margins] 0]
}

proc pin_layer {term} {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# A box that covers an area given as x1 y1 x2 y2
proc covers {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Utilization, with taps and macros, over the core; fill and decap cells,
# which the final stage adds to every empty site, are left out
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# Every flop a scan twin
proc check_scan {level block} {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match SDF* $name] } {
      incr scan
    } elseif { [regexp {^DFF|^DHL|^DLL} $name] } {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {[llength $plain] == 0 && $scan > 0}] \
    "$level: $scan scan flops, [llength $plain] plain flops or latches [lrange $plain 0 4]"

  # Every scan enable comes from scan_en through buffers alone, which the
  # top's functional false paths on the partitions' scan pins rely on
  set enable_nets {}
  set term [$block findBTerm scan_en]
  if { $term != "NULL" && [$term getNet] != "NULL" } {
    set pending [list [$term getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $enable_nets [$net getName]] } {
        continue
      }
      dict set enable_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend pending $output
          }
        }
      }
    }
  }
  set stray {}
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if { $net == "NULL" || ![dict exists $enable_nets [$net getName]] } {
      lappend stray [$inst getName]
    }
  }
  verdict [expr {[llength $stray] == 0 && $scan > 0}] \
    "$level: every scan enable driven from scan_en by buffers, [llength $stray] others [lrange $stray 0 4]"
}

# Chains of the flow's settings: each listed chain on one clock, with its ports
proc check_chains {level block spec wanted} {
  set numbers {}
  set missing {}
  foreach {clock chains} $spec {
    foreach chain $chains {
      lappend numbers "$clock:$chain"
      foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if { [$block findBTerm $port] == "NULL" } {
          lappend missing $port
        }
      }
    }
  }
  verdict [expr {$numbers eq $wanted && [llength $missing] == 0}] \
    "$level: scan chains [join $numbers { }] (wanted [join $wanted { }]), [llength $missing] ports missing [lrange $missing 0 4]"
}

# Pins on their edges, at or below the top routing layer
proc check_pins {level block rules top_layer below below_edges} {
  set misplaced {}
  set too_high {}
  foreach term [$block getBTerms] {
    if { [$term getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$term getName]
    set wanted south
    foreach {pattern edge} $rules {
      if { [string match $pattern $name] } {
        set wanted $edge
        break
      }
    }
    set edge [pin_edge $block $term]
    if { $edge ne $wanted } {
      lappend misplaced "$name ($edge)"
    }
    if { $edge in $below_edges && [microns $block [[$term getBBox] yMax]] > $below } {
      lappend misplaced "$name (above [format %.1f $below] um)"
    }
    if { [layer_number [pin_layer $term]] > [layer_number $top_layer] } {
      lappend too_high "$name ([pin_layer $term])"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] \
    "$level: pins on their edges, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
  verdict [expr {[llength $too_high] == 0}] \
    "$level: pins at or below $top_layer, [llength $too_high] above [lrange $too_high 0 4]"
}

# Flow settings of a level
proc read_settings {level} {
  set ::platform ""
  namespace eval ::settings_$level [list set platform ""]
  namespace eval ::settings_$level [list source flow/$level/settings.tcl]
  return ::settings_$level
}

# Partition
if { ![file exists $chain_odb] } {
  verdict 0 "pnc_chain: no placed database $chain_odb"
} else {
  puts "check_floorplan: reading $chain_odb"
  set block [open_block $chain_odb]
  set settings [read_settings pnc_chain]

  set value [utilization $block]
  verdict [expr {abs($value - $utilization_target) <= $utilization_tolerance}] \
    [format "pnc_chain: utilization %.1f%%, target %.0f%% +-%.0f" [expr {100 * $value}] \
      [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  verdict [expr {abs($die_width - 127.710) < 1e-3 && abs($die_height - 192.240) < 1e-3 \
      && abs([set ${settings}::die_width] - 127.710) < 1e-6 && abs([set ${settings}::die_height] - 192.240) < 1e-6}] \
    [format "pnc_chain: die %.3f x %.3f um, frozen 127.710 x 192.240" $die_width $die_height]

  # SRAM columns against the north edge: lower sideband MY, upper R0, bank 0 above bank 1
  set wrong {}
  set count 0
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set slack [expr {[$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr count
    set name [$inst getName]
    if { ![regexp {u_buf_h([01])_s([01])_b([01])} $name -> half side bank] } {
      lappend wrong "$name (name)"
      continue
    }
    set orientation [$inst getOrient]
    if { $orientation ne [expr {$side == 0 ? "MY" : "R0"}] } {
      lappend wrong "$name ($orientation)"
    }
    set box [$inst getBBox]
    set top_edge [expr {[$core yMax] - $bank * [[$inst getMaster] getHeight]}]
    if { abs([$box yMax] - $top_edge) > $slack } {
      lappend wrong "$name (not stacked against the north edge)"
    }
    if { ![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM" } {
      lappend wrong "$name ([$inst getPlacementStatus])"
    }
  }
  verdict [expr {$count == 8 && [llength $wrong] == 0}] \
    "pnc_chain: $count SRAMs in their columns and orientations [lrange $wrong 0 4]"

  set macro_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
  }
  check_pins pnc_chain $block {fft_* west eq_* east} M6 [microns $block $macro_bottom] {west east}
  verdict [expr {[lindex [split [set ${settings}::routing_layers] -] end] eq "M6"}] \
    "pnc_chain: flow routes up to [lindex [split [set ${settings}::routing_layers] -] end]"
  check_scan pnc_chain $block
  check_chains pnc_chain $block [set ${settings}::scan_chains] {core_clk:0 core_clk:1 core_clk:2 core_clk:3}
}

# Top level, once it is placed
if { [file exists $top_odb] } {
  puts "check_floorplan: reading $top_odb"
  set block [open_block $top_odb]
  set settings [read_settings pnc_top]
  set die [$block getDieArea]
  set size [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
  set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
  lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

  # Die frozen with the RTL
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  verdict [expr {abs($die_width - 650.214) < 1e-3 && abs($die_height - 420.120) < 1e-3}] \
    [format "pnc_top: die %.3f x %.3f um, frozen 650.214 x 420.120" $die_width $die_height]

  # Nothing placed in the keep-out
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $keep_x1 && [$box xMin] < $keep_x2 && [$box yMax] > $keep_y1 && [$box yMin] < $keep_y2 } {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] "pnc_top: keep-out free of cells, [llength $inside] inside [lrange $inside 0 4]"

  # Blockages over it
  set placement 0
  foreach blockage [$block getBlockages] {
    if { [covers [$blockage getBBox] $keepout] } {
      set placement 1
    }
  }
  set routing {}
  foreach obstruction [$block getObstructions] {
    if { [covers [$obstruction getBBox] $keepout] } {
      lappend routing [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  verdict $placement "pnc_top: placement blockage over the keep-out"
  verdict [expr {[llength [lsort -unique [lsearch -all -inline -regexp $routing {^M[1-4]$}]]] == 4}] \
    "pnc_top: routing blockages over the keep-out on [lsort -unique $routing]"

  # Partitions in two rows of four, top row R0 and bottom row MX
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "pnc_chain" } {
      continue
    }
    incr count
    regexp {u_chain(\d)} [$inst getName] -> chain
    set wanted [expr {$chain < 4 ? "R0" : "MX"}]
    if { [$inst getOrient] ne $wanted } {
      lappend wrong "[$inst getName] ([$inst getOrient])"
    }
  }
  verdict [expr {$count == 8 && [llength $wrong] == 0}] "pnc_top: $count partitions in their orientations [lrange $wrong 0 4]"

  # Channels between the partitions and to the die edges at most 12 um wide
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "pnc_chain" && [regexp {u_chain(\d)} [$inst getName] -> chain] } {
      dict set boxes $chain [$inst getBBox]
    }
  }
  set channel_limit 12.0
  set widest 0.0
  set where ""
  if { [dict size $boxes] == 8 } {
    set gaps {}
    foreach row {{0 1 2 3} {4 5 6 7}} {
      lappend gaps [list "west edge to u_chain[lindex $row 0]" [expr {[[dict get $boxes [lindex $row 0]] xMin] - [$die xMin]}]]
      foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        lappend gaps [list "u_chain$left to u_chain$right" [expr {[[dict get $boxes $right] xMin] - [[dict get $boxes $left] xMax]}]]
      }
    }
    foreach column {0 1 2 3} {
      set upper [dict get $boxes $column]
      set lower [dict get $boxes [expr {$column + 4}]]
      lappend gaps [list "central channel at column $column" [expr {[$upper yMin] - [$lower yMax]}]]
      lappend gaps [list "south edge to u_chain[expr {$column + 4}]" [expr {[$lower yMin] - [$die yMin]}]]
      lappend gaps [list "north edge to u_chain$column" [expr {[$die yMax] - [$upper yMax]}]]
    }
    foreach gap $gaps {
      set width [microns $block [lindex $gap 1]]
      if { $width > $widest } {
        set widest $width
        set where [lindex $gap 0]
      }
    }
  }
  verdict [expr {[dict size $boxes] == 8 && $widest <= $channel_limit + 0.01}] \
    [format "pnc_top: widest channel %.2f um (%s), limit %.1f um" $widest $where $channel_limit]

  check_pins pnc_top $block {fft_* west eq_* east} M7 [microns $block [expr {[$die yMax] - $size}]] {east}
  verdict [expr {[lindex [split [set ${settings}::routing_layers] -] end] eq "M7"}] \
    "pnc_top: flow routes signals up to [lindex [split [set ${settings}::routing_layers] -] end]"
  check_scan pnc_top $block
  check_chains pnc_top $block [set ${settings}::scan_chains] {core_clk:16 core_clk:17 core_clk:18 ring_clk:19}
} else {
  puts "check_floorplan: no placed top yet, its checks are left out"
}

puts "check_floorplan: $passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
