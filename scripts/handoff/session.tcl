# Hand-off session

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set label "$::env(DESIGN_NAME) $step"
if { [info exists ::env(HANDOFF_CORNER)] } {
  set corner $::env(HANDOFF_CORNER)
  append label " $corner"
}
if { [info exists ::env(HANDOFF_MODE)] } {
  set mode $::env(HANDOFF_MODE)
  append label " $mode"
}

proc fail {text} {
  puts "HANDOFF FAIL $::label: $text"
  exit 1
}

proc ps {value} {
  return [format %.1f $value]
}

if { [catch {

source flow/scripts/common.tcl
set odb $::env(HANDOFF_ODB)

# Load the final database at one corner
proc load_final {} {
  if { ![file readable $::odb] } {
    fail "missing file $::odb"
  }
  read_libraries $::corner
  read_db $::odb
  puts "handoff: $::odb at $::corner"
}

# Extract the level's parasitics, or read those of an earlier session
proc read_parasitics {} {
  set spef $::env(HANDOFF_SPEF)
  if { [info exists ::env(HANDOFF_EXTRACT)] } {
    puts "handoff: extracting parasitics with $::platform/rcx_patterns.rules"
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    if { ![file exists $spef] } {
      fail "extraction wrote no parasitics, so the database may not be routed"
    }
    puts "handoff: wrote $spef"
  }

  # Read the written file back even after extraction, which alone leaves the timer without wires
  if { ![file readable $spef] } {
    fail "missing file $spef"
  }
  read_spef $spef
  puts "handoff: read $spef"
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "unparsed parasitic annotation report"
  }
  puts "handoff: $unannotated drivers without parasitics"
}

# Worst port slacks, in ps, by clock and check
proc port_slacks {} {
  set found {}
  foreach clock [lsort [lmap clock [all_clocks] { sta::get_name $clock }]] {
    foreach {kind points} [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
      foreach check {max min} {
        set ends [find_timing_paths {*}$points -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
          {*}[expr {$kind eq "input" ? [list -to [get_clocks $clock]] : [list -from [get_clocks $clock]]}]]
        if { [llength $ends] == 0 } {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        dict set found "$clock $kind $check" [ps $slack]
        puts "handoff: port slack $clock $kind $check [ps $slack] ps"
      }
    }
  }
  return $found
}

# Clock port names of the create_clock lines
proc clock_ports {lines} {
  set ports {}
  foreach line $lines {
    if { [regexp {^create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> names] } {
      lappend ports {*}$names
    }
  }
  return $ports
}

# Rewrite the project SDC with the budgets as numbers
proc handoff_sdc {source arrivals} {
  set handle [open $source]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set text {}
  set references {}
  set unwrap 0
  set number 0
  foreach line $lines {
    incr number
    if { $unwrap } {
      if { $line eq "\}" } {
        set unwrap 0
      } else {
        lappend text [regsub {^    } $line {}]
      }
      continue
    }
    if { $number == 1 && [string match "# *" $line] } {
      lappend text "$line, $::corner corner, for hand-off"
      continue
    }
    if { [regexp {^if \{!\[info exists ::pnc_timing_view\]\} \{$} $line] } {
      while { [string match "#*" [lindex $text end]] } {
        set text [lrange $text 0 end-1]
      }
      lappend text "# Clock port driver"
      set unwrap 1
      continue
    }
    if { [regexp {^source\s+/opt/signoff/sdc\.tcl\s*$} $line] } {
      continue
    }
    if { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock] } {
      if { ![dict exists $arrivals $clock] } {
        fail "$source:$number: no reference arrival measured for $clock"
      }
      dict set references $name $clock
      dict with arrivals $clock {
        lappend text "# $clock reaches $pin, the register nearest the mean, $late ps late and $early ps early at $::corner"
        lappend text "# Count the -max budgets of $clock from the late arrival and its -min budgets from the early one"
      }
      continue
    }
    if { [regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> command name rest] } {
      if { ![dict exists $references $name] } {
        fail "$source:$number: \$$name is no at_mean_arrival result"
      }
      set clock [dict get $references $name]
      if { ![regexp {^(.*)-(max|min)\s+(-?[0-9.]+)\s+(.*)$} $rest -> before side budget after] } {
        fail "$source:$number: unparsed budget: $line"
      }
      set arrival [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
      set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend text "$command -clock $clock ${before}-$side [ps $value] $after"
      continue
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|pnc_timing_view|clock_tree_built|\{\*\}\$|\\$} $line] } {
      fail "$source:$number: unparsed line: $line"
    }
    lappend text $line
  }
  if { $unwrap } {
    fail "$source: unclosed timing-view block"
  }

  lappend text ""
  lappend text "# Time the clocks through the built tree, because the budgets above include its arrival at the reference register"
  lappend text "set_propagated_clock \[all_clocks\]"
  return $text
}

# Leave the clock ports undriven for the timing model
proc liberty_sdc {lines} {
  set clocks [clock_ports $lines]
  set text {}
  foreach line $lines {
    if { [regexp {^(set_driving_cell\s.*)\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> head names] } {
      set kept {}
      foreach name $names {
        if { $name ni $clocks } {
          lappend kept $name
        }
      }
      if { [llength $kept] == 0 } {
        continue
      }
      if { [llength $kept] != [llength $names] } {
        set line "${head}\[get_ports {$kept}\]"
      }
    }
    lappend text $line
  }
  return $text
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

switch $step {
  pins {
    # Pin order from the database
    read_db $odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach term [$block getBTerms] {
      if { [$term getSigType] in {POWER GROUND} } {
        continue
      }
      set pins [$term getBPins]
      if { [llength $pins] == 0 } {
        fail "pin [$term getName] is not placed"
      }
      set box [[lindex $pins 0] getBBox]
      set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if { [$box xMin] <= [$die xMin] } {
        set side west
        set along $y
      } elseif { [$box xMax] >= [$die xMax] } {
        set side east
        set along $y
      } elseif { [$box yMin] <= [$die yMin] } {
        set side south
        set along $x
      } elseif { [$box yMax] >= [$die yMax] } {
        set side north
        set along $x
      } else {
        fail "pin [$term getName] is on no die edge"
      }
      lappend rows [list [lsearch {west south east north} $side] $along [$term getName] \
        [string tolower [$term getIoType]] $side $layer [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
    }
    set handle [open $out/$design.pins.csv w]
    puts $handle "name,direction,side,layer,x,y"
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
      puts $handle [join [lrange $row 2 end] ,]
    }
    close $handle
    puts "handoff: wrote $out/$design.pins.csv, [llength $rows] pins"
  }

  sdc {
    # Budgets from the project SDC on the final database
    load_final
    set ::clock_tree_built 1
    read_parasitics
    set project_sdc constraints/$design.$mode.sdc
    read_sdc $project_sdc

    # Bring the arrivals up to date, since the constraints read after the
    # reference register was chosen leave them invalid at the top
    sta::find_timing

    # Take the late arrival at the chosen reference register for the -max budgets and the early one for -min,
    # as OpenSTA does with a reference pin. The registers' mean alone would miss the derate spread of the tree.
    set arrivals {}
    foreach clock [lsort [lmap clock [all_clocks] { sta::get_name $clock }]] {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if { [llength $chosen] != 1 } {
        fail "the SDC chose [llength $chosen] reference registers for $clock"
      }
      set pin [lindex [split [lindex $chosen 0] ,] 1]
      set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
      dict set arrivals $clock pin $pin
      foreach {key side} {late max early min} {
        set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]]
        if { [llength $times] != 1 } {
          fail "no single $key arrival of $clock at $pin"
        }
        dict set arrivals $clock $key [ps [sta::time_sta_ui [lindex $times 0]]]
      }
      puts "handoff: $clock at $pin at $corner, late [dict get $arrivals $clock late] ps, early [dict get $arrivals $clock early] ps,\
        mean of the registers [ps [mean_clock_arrival $clock]] ps"
    }

    # Write the hand-off SDC and the timing model's copy
    set text [handoff_sdc $project_sdc $arrivals]
    write_lines $out/$design.$mode.$corner.sdc $text
    puts "handoff: wrote $out/$design.$mode.$corner.sdc"
    if { $mode eq "func" } {
      write_lines $::env(HANDOFF_WORK)/liberty.$corner.sdc [liberty_sdc $text]
    }

    # Keep the port slacks for the comparison with the written SDC
    set slacks [port_slacks]
    write_lines $::env(HANDOFF_WORK)/slacks.sdc.$mode.$corner.txt [lmap {key value} $slacks { list {*}$key $value }]
  }

  check {
    # Read the written SDC alone in a fresh session
    if { [info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "" } {
      fail "the session already knows the sign-off SDC helpers"
    }
    load_final
    read_parasitics
    set sdc $out/$design.$mode.$corner.sdc
    puts "handoff: reading $sdc"
    puts "HANDOFF SDC BEGIN"
    read_sdc $sdc
    puts "HANDOFF SDC END"
    set slacks [port_slacks]
    write_lines $::env(HANDOFF_WORK)/slacks.check.$mode.$corner.txt [lmap {key value} $slacks { list {*}$key $value }]
  }

  liberty {
    # Timing model and abstract from the routed, extracted level
    load_final
    read_sdc $::env(HANDOFF_WORK)/liberty.$corner.sdc
    read_parasitics
    if { $corner eq "SS" } {
      write_abstract_lef -bloat_occupied_layers $out/$design.lef
      puts "handoff: wrote $out/$design.lef"
    }
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
    puts "handoff: wrote $out/${design}_$corner.lib"
  }

  default {
    fail "unknown step $step"
  }
}

} message] } {
  fail [lindex [split $message "\n"] 0]
}
puts "HANDOFF PASS $label"
