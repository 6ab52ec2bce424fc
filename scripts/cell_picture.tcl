# Cell and clock data for a picture

# Check the arguments
foreach name {PICTURE_ODB PICTURE_DATA} {
  if { ![info exists ::env($name)] } {
    puts stderr "cell_picture: set PICTURE_ODB to a stage database and PICTURE_DATA to the text file to write"
    exit 1
  }
}
set odb_path $::env(PICTURE_ODB)
set data_path $::env(PICTURE_DATA)
if { ![file readable $odb_path] } {
  puts stderr "cell_picture: cannot read $odb_path"
  exit 1
}

read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell_picture: read $odb_path, block [$block getName]"

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set buffer_pattern {^(clkbuf|clock_trunk|clock_delay|port_clock_balance)}
set physical_pattern {^(FILLER|DECAP|TAPCELL)}
set out [open $data_path w]
puts $out "die [box_microns [$block getDieArea]]"

# Write macros and standard cells
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $out "macro [$inst getName] [box_microns [$inst getBBox]]"
  } elseif { ![regexp $physical_pattern [$master getName]] && [$inst isPlaced] } {
    puts $out "cell [box_microns [$inst getBBox]]"
    incr cell_count
  }
}
puts "cell_picture: $cell_count standard cells"

# Pick the clock nets
set clock_nets {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [$iterm getSigType] eq "CLOCK" || [regexp $buffer_pattern $name] } {
      set clock 1
    }
  }
  if { $clock } {
    lappend clock_nets $net
  }
}

# Write each clock net as its driver and loads
set segment_count 0
foreach net $clock_nets {
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found && [$bterm getIoType] eq "INPUT" } {
      set driver "port [$bterm getName] [microns $x] [microns $y]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$inst getBBox] getCenter] x y
    }
    set point "[$inst getName] [microns $x] [microns $y]"
    if { [$iterm isOutputSignal] } {
      set driver "inst $point"
    } elseif { [$iterm isInputSignal] } {
      lappend loads $point
    }
  }

  # Skip nets without a driver or loads
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  puts $out "net [$net getName]"
  puts $out "driver $driver"
  foreach point $loads {
    puts $out "load $point"
    incr segment_count
  }
}
close $out

if { $segment_count == 0 } {
  puts stderr "cell_picture: no clock nets with a driver and loads in $odb_path"
  exit 1
}
puts "cell_picture: [llength $clock_nets] clock nets, $segment_count loads"
puts "cell_picture: wrote $data_path"
