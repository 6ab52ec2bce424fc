# Port registers

# Find the registers behind the ports, through buffers and gates; a
# synchronous reset puts a gate between port and register
proc port_register_clock_pins {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if { [$bterm getNet] == "NULL" } {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] == $forward } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
          lappend registers [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] == $forward && [$other getNet] != "NULL" \
               && [[$other getNet] getSigType] ni {POWER GROUND} } {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  # Sort by name, so that the groups are visited in the same order every run
  set pins {}
  foreach name [lsort -unique $registers] {
    lappend pins [[$block findInst $name] findITerm CLK]
  }
  return $pins
}
