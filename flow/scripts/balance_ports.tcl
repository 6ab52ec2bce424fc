# Port register clock balance

source flow/scripts/port_registers.tcl

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Drive the loads through a chain of buffers from the source net, placed at
# the loads' centre; detailed placement legalizes them later
proc insert_clock_chain {source loads count} {
  global balance_buffer balance_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance_buffer]
  lassign [centre $loads] x y
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    incr balance_index
    set buffer [odb::dbInst_create $block $master "port_clock_balance_$balance_index"]
    set output [odb::dbNet_create $block "port_clock_balance_net_$balance_index"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Take the last buffer of a balance chain out again
proc remove_clock_stage {net} {
  set driver [net_driver $net]
  set buffer [$driver getInst]
  set source [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set balance_index 0
set clock_pins [port_register_clock_pins $balanced_ports]
if { [llength $clock_pins] == 0 } {
  utl::error FLW 760 "No port register found for $balanced_ports."
}

# Aim at the mean clock arrival of the clock's registers, which the port
# budgets count from. Only early groups are moved: a later port register
# would take its lateness out of the inputs' hold budget.
set total 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if { [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $balance_clock] >= 0 } {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set target [expr {$total / $count}]
set arrivals [lmap iterm $clock_pins {pin_arrival $iterm}]
utl::info FLW 761 [format "%d port registers, clock arrivals %.1f to %.1f, mean of %d %s registers %.1f." \
  [llength $clock_pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count $balance_clock $target]

# Delay each port tree at its root until its latest register reaches the
# mean, keeping the nearer of the last two stage counts; the passes below
# then delay its early leaves
if { [info exists port_tree_roots] } {
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  dict for {group root} $port_tree_roots {
    set pins [dict get $port_tree_sinks $group]
    set root_input [$root findITerm A]
    set feed [$root_input getNet]
    $feed setDoNotTouch 0
    set stages 0
    set previous_error ""
    while { 1 } {
      estimate_parasitics -placement
      set latest [tcl::mathfunc::max {*}[lmap iterm $pins {pin_arrival $iterm}]]
      set error [expr {$latest - $target}]
      utl::info FLW 765 [format "Port tree %s: %d delay stages, latest arrival %.1f against %.1f." $group $stages $latest $target]
      if { $error >= 0 || $stages >= $clock_delay_limit } {
        break
      }
      incr balance_index
      set buffer [odb::dbInst_create [ord::get_db_block] $delay_master "port_clock_balance_$balance_index"]
      set output [odb::dbNet_create [ord::get_db_block] "port_clock_balance_net_$balance_index"]
      $output setSigType CLOCK
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$root_input getNet]
      $root_input disconnect
      [$buffer findITerm Y] connect $output
      $root_input connect $output
      incr stages
      set previous_error $error
    }
    if { $stages > 0 && abs($previous_error) < abs($error) } {
      remove_clock_stage [$root_input getNet]
      estimate_parasitics -placement
      utl::info FLW 766 [format "Port tree %s: kept %d delay stages, off by %.1f." $group [expr {$stages - 1}] $previous_error]
    }
    $feed setDoNotTouch 1
  }
}

# Delay each early group of registers (the loads of one clock net) by one
# buffer stage a pass, with arrivals from the given command. Where a stage
# oversteps, the nearer of the two arrivals is kept.
proc balance_leaf_groups {label clock_pins target arrival} {
  global balance_tolerance balance_index
  set moved [dict create]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set groups [dict create]
    foreach iterm $clock_pins {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set changes 0
    dict for {name loads} $groups {
      set net [[ord::get_db_block] findNet $name]
      set total 0.0
      foreach iterm $loads {
        set total [expr {$total + [{*}$arrival $iterm]}]
      }
      set offset [expr {$target - $total / [llength $loads]}]
      set key [lindex [lsort [lmap iterm $loads {[$iterm getInst] getName}]] 0]
      if { [dict exists $moved $key] && [dict get $moved $key] eq "done" } {
        continue
      }
      set ours [string match port_clock_balance_* [[[net_driver $net] getInst] getName]]
      if { $offset > $balance_tolerance } {
        insert_clock_chain $net $loads 1
        dict set moved $key $offset
        incr changes
      } elseif { $offset < -$balance_tolerance && $ours } {
        utl::info FLW 764 [format "Group of %s: %d registers late by %.1f behind a balance stage." $key [llength $loads] [expr {-$offset}]]
        if { -$offset > [dict get $moved $key] } {
          remove_clock_stage $net
          incr changes
        }
        dict set moved $key "done"
      }
    }
    estimate_parasitics -placement
    set arrivals [lmap iterm $clock_pins {{*}$arrival $iterm}]
    utl::info FLW 762 [format "%s pass %d: %d groups moved, %d stages in all, arrivals %.1f to %.1f." \
      $label $pass $changes $balance_index [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if { $changes == 0 } {
      break
    }
  }
}
balance_leaf_groups Ports $clock_pins $target pin_arrival

# The boundary trees' early leaves, against each tree's target at the
# boundary corner
if { [info exists boundary_targets] } {
  proc boundary_arrival {iterm} {
    return [corner_arrival $iterm $::boundary_delay_corner]
  }
  dict for {column target} $boundary_targets {
    balance_leaf_groups "Boundary tree $column" [dict get $boundary_tree_sinks $column] $target boundary_arrival
  }
}
