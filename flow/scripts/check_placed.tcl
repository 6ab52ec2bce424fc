# Supply and macro checks of a placed block
# Stop on an unconnected supply pin
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 720 "$unconnected supply pins are not connected."
}
puts "check_placed: every supply pin is connected"

# Stop on a macro outside the core or overlapping another
set core [[ord::get_db_block] getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 721 "Macro [$macro getName] lies outside the core."
  }
  foreach other $macros {
    if { $other eq $macro } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 722 "Macros [$macro getName] and [$other getName] overlap."
    }
  }
}
puts "check_placed: [llength $macros] macros inside the core, none overlapping"

