# Clock trees of the top's registers at the partitions' pins
#
# In run r27 the top's registers that meet a partition's pins hung on the
# tree builder's tree and saw the clock from 779.7 to 937.8 ps at SS (probe
# p23), while each partition clocks its registers at those pins within 54 ps
# of one another. Flat timing read up to 160.0 ps of clock skew across the
# boundary at SS, against the specification's 110 ps. Here each column of
# partitions (the two partitions whose clock pins share a branch of the
# trunk) gets a tree of its own for the top registers that meet only its
# partitions' pins. The tree is fed from the column's branch, so the clock
# path to both ends of a boundary path is common down to that branch, and
# its root is delayed until its registers reach the partitions' pins plus the
# partitions' mean clock arrival at their data-pin registers, from the
# partition's views. The balance step then delays its early leaves.
#
# Sourced by clock_port_trees.tcl before the tree builder runs; needs
# column_list and register_root from clock_trunk.tcl.

# Partition pins that carry no functional data across the boundary
set boundary_excluded_pins {^(core_clk|scan_en|test_mode|scan_in|scan_out)$}

proc boundary_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The top's registers that a partition pin meets through combinational
# cells: the launching registers of an input pin, the capturing registers
# (at their data pin) of an output pin
proc pin_registers {iterm} {
  set forward [$iterm isOutputSignal]
  set registers {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] == $forward } {
        continue
      }
      set inst [$other getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [boundary_is_register $inst] } {
        if { !$forward || [[$other getMTerm] getName] eq "D" } {
          lappend registers [$inst getName]
        }
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if { [$next isOutputSignal] == $forward && $next_net != "NULL" \
             && [$next_net getSigType] ni {POWER GROUND CLOCK} } {
          lappend pending $next_net
        }
      }
    }
  }
  return $registers
}

# Take the registers that meet one column's partitions only off the register
# root, before the tree builder runs
proc hold_boundary_registers {} {
  global column_list register_root boundary_excluded_pins boundary_tree_sinks
  set block [ord::get_db_block]
  set column_of [dict create]
  set index 0
  foreach column $column_list {
    foreach iterm [lindex $column 1] {
      dict set column_of [[$iterm getInst] getName] $index
    }
    incr index
  }
  set columns_of [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![dict exists $column_of [$inst getName]] } {
      continue
    }
    set column [dict get $column_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} \
           || [regexp $boundary_excluded_pins [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach name [pin_registers $iterm] {
        dict set columns_of $name $column 1
      }
    }
  }
  # Further rings where the level asks for them: the registers one register
  # stage from the last ring, in its column. Probe p24 with the first ring
  # alone: the paths from the combiner's column registers into its sums and
  # along the FFT bus into the partition-side registers, which the tree
  # builder had clocked alike, lost up to 108 ps to its leaves' spread.
  set rings [expr {[info exists ::boundary_rings] ? $::boundary_rings : 1}]
  set ring [dict keys $columns_of]
  set taken [dict create]
  foreach name $ring {
    dict set taken $name 1
  }
  for {set level 2} {$level <= $rings} {incr level} {
    set next {}
    foreach name $ring {
      set columns [dict keys [dict get $columns_of $name]]
      if { [llength $columns] > 1 } {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        if { [[$iterm getMTerm] getName] ni {D Q QN} || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach other [pin_registers $iterm] {
          if { [dict exists $taken $other] } {
            continue
          }
          dict set columns_of $other [lindex $columns 0] 1
          lappend next $other
        }
      }
    }
    set ring [lsort -unique $next]
    foreach name $ring {
      dict set taken $name 1
    }
    utl::info FLW 789 "Boundary ring $level: [llength $ring] registers."
  }

  set boundary_tree_sinks [dict create]
  set shared 0
  set elsewhere 0
  foreach name [lsort [dict keys $columns_of]] {
    set columns [dict keys [dict get $columns_of $name]]
    if { [llength $columns] > 1 } {
      incr shared
      continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] ne [$register_root getName] } {
      incr elsewhere
      continue
    }
    $iterm disconnect
    dict lappend boundary_tree_sinks [lindex $columns 0] $iterm
  }
  if { [dict size $boundary_tree_sinks] == 0 } {
    utl::error FLW 783 "No top register at a partition pin on the register root."
  }
  dict for {column sinks} $boundary_tree_sinks {
    utl::info FLW 784 "Boundary tree $column: [llength $sinks] registers held off the tree builder."
  }
  utl::info FLW 785 "Boundary registers left to the tree builder: $shared meeting several columns, $elsewhere behind a clock gate or on a port tree."
}

# Split a column's registers at the middle of the longer side until each
# part fits in a square of the given extent
proc boundary_clusters {sinks extent} {
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { max($width, $height) <= $extent || [llength $sinks] == 1 } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis == 0 ? $xs : $ys}]
  set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach iterm $sinks {
    if { [lindex [[$iterm getInst] getLocation] $axis] <= $cut } {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  return [concat [boundary_clusters $low $extent] [boundary_clusters $high $extent]]
}

# Build a tree for each cluster of a column's registers after the tree
# builder has run, fed from the trunk's centre until the column's branch
# exists, so that the scan stitching sees these registers on the core clock.
# A cluster is at most boundary_cluster_extent across, so that the delay of
# each cluster's own feed brings it to the target: one tree over a whole
# column, whose registers lie up to 500 um apart, spread them over 235 ps
# at SS (probe p24).
proc build_boundary_trees {} {
  global boundary_tree_sinks boundary_clusters boundary_cluster_extent centre_net port_tree_index dbu \
    clock_port_leaf_size clock_cluster_diameter clock_port_leaf_buffer boundary_leaf_size \
    boundary_leaf_diameter boundary_leaf_buffer
  set boundary_clusters {}

  # Larger leaves than the port trees', so that a cluster is one to three
  # levels deep: each level is uncommon clock path on a boundary path
  set port_leaf [list $clock_port_leaf_size $clock_cluster_diameter $clock_port_leaf_buffer]
  set clock_port_leaf_size $boundary_leaf_size
  set clock_cluster_diameter $boundary_leaf_diameter
  set clock_port_leaf_buffer $boundary_leaf_buffer
  dict for {column sinks} $boundary_tree_sinks {
    set first [expr {$port_tree_index + 1}]
    set clusters [boundary_clusters $sinks [expr {$boundary_cluster_extent * $dbu}]]
    foreach cluster $clusters {
      lassign [port_tree_node boundary$column $cluster] x y root
      [$root findITerm A] connect $centre_net
      lappend boundary_clusters [list $column $root $x $y $cluster]
    }
    utl::info FLW 786 [format "Boundary tree %s: %d registers in %d clusters, %d buffers." \
      $column [llength $sinks] [llength $clusters] [expr {$port_tree_index - $first + 1}]]
  }
  lassign $port_leaf clock_port_leaf_size clock_cluster_diameter clock_port_leaf_buffer
}

# A pin's clock arrival at one corner, midway between early and late, as the
# partition's views count theirs
proc corner_arrival {iterm corner} {
  global clock_trunk_port
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $clock_trunk_port $corner]]
}

proc mean_corner_arrival {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [corner_arrival $iterm $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The partitions' mean clock arrival at their data-pin registers, behind
# their clock pin, from their views
proc partition_port_latency {corner} {
  global chain_views
  set handle [open $chain_views/pnc_chain_$corner.port_latency]
  set latency [string trim [read $handle]]
  close $handle
  return $latency
}

# A buffered clock tree from a net at a point to pins at points, along the
# channels: the shortest paths round the partitions on a grid, merged where
# they share cells, with a BUFx12f wherever the wire that one buffer would
# drive passes the trunk's step. Feeds laid on a straight line crossed
# partitions, whose buffers the legalizer moved off their line, and one feed
# a cluster from a single point left that point's net 264 um across with 23
# loads (first run r28, stopped at the clock-tree stage).
proc channel_feed_tree {source_net source_x source_y pins} {
  global clock_trunk_step boundary_feed_grid block dbu
  set step [expr {$boundary_feed_grid * $dbu}]
  set limit [expr {$clock_trunk_step * $dbu}]
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die xMax] / double($step)))}]
  set rows [expr {int(ceil([$die yMax] / double($step)))}]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {int([$box xMin] / $step)}]} {$i <= int([$box xMax] / $step) && $i < $columns} {incr i} {
      for {set j [expr {int([$box yMin] / $step)}]} {$j <= int([$box yMax] / $step) && $j < $rows} {incr j} {
        set cx [expr {($i + 0.5) * $step}]
        set cy [expr {($j + 0.5) * $step}]
        if { $cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax] } {
          dict set blocked "$i,$j" 1
        }
      }
    }
  }
  set start "[expr {int($source_x / $step)}],[expr {int($source_y / $step)}]"
  set goals [dict create]
  foreach pin $pins {
    lassign $pin iterm x y
    set cell "[expr {int($x / $step)}],[expr {int($y / $step)}]"
    dict lappend goals $cell $iterm
    dict unset blocked $cell
  }
  dict unset blocked $start

  # Shortest paths from the source to every free cell
  set parent [dict create $start {}]
  set queue [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [split [lindex $queue $head] ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if { $i + $di < 0 || $j + $dj < 0 || $i + $di >= $columns || $j + $dj >= $rows
           || [dict exists $blocked $next] || [dict exists $parent $next] } {
        continue
      }
      dict set parent $next [lindex $queue $head]
      lappend queue $next
    }
  }

  # Merge the paths to the goals into one tree of cells
  set children [dict create]
  dict for {cell iterms} $goals {
    if { ![dict exists $parent $cell] } {
      utl::error FLW 778 "No channel path from ($source_x, $source_y) to the clock pin [[[lindex $iterms 0] getInst] getName]."
    }
    for {set node $cell} {[dict get $parent $node] ne {}} {set node $above} {
      set above [dict get $parent $node]
      if { [dict exists $children $above] && $node in [dict get $children $above] } {
        break
      }
      dict lappend children $above $node
    }
  }

  # Wire below each cell, leaves first; a child whose wire would take its
  # parent's net past the step gets a buffer, the longest first
  set order [list $start]
  for {set head 0} {$head < [llength $order]} {incr head} {
    if { [dict exists $children [lindex $order $head]] } {
      lappend order {*}[dict get $children [lindex $order $head]]
    }
  }
  set buffered [dict create]
  set load [dict create]
  foreach node [lreverse $order] {
    set edges {}
    if { [dict exists $children $node] } {
      foreach child [dict get $children $node] {
        lappend edges [list $child [expr {$step + [dict get $load $child]}]]
      }
    }
    set edges [lsort -real -decreasing -index 1 $edges]
    set total [tcl::mathop::+ 0 {*}[lmap edge $edges { lindex $edge 1 }]]
    foreach edge $edges {
      if { $total <= $limit } {
        break
      }
      dict set buffered [lindex $edge 0] 1
      set total [expr {$total - [lindex $edge 1] + $step}]
    }
    dict set load $node $total
  }

  # Build the nets from the source down
  set net_of [dict create $start $source_net]
  set added 0
  foreach node $order {
    set net [dict get $net_of $node]
    if { [dict exists $goals $node] } {
      foreach iterm [dict get $goals $node] {
        $iterm connect $net
      }
    }
    if { ![dict exists $children $node] } {
      continue
    }
    foreach child [dict get $children $node] {
      if { [dict exists $buffered $child] } {
        lassign [split $child ,] i j
        dict set net_of $child [trunk_buffer $net [expr {($i + 0.5) * $step}] [expr {($j + 0.5) * $step}]]
        incr added
      } else {
        dict set net_of $child $net
      }
    }
  }
  utl::info FLW 777 [format "Channel feed from (%.1f, %.1f) um: %d pins, %d cells of path, %d buffers." \
    [expr {$source_x / $dbu}] [expr {$source_y / $dbu}] [llength $pins] [llength $order] $added]
}

# Feed each cluster's tree from its column's branch, through a buffer at
# the branch's end and a tree along the channels, then delay the cluster's root until
# its registers' mean reaches the column's partition pins plus the
# partitions' port latency at the boundary corner. All clusters take a stage
# a round; each keeps the nearer of its last two stage counts.
proc feed_boundary_trees {} {
  global boundary_clusters boundary_targets column_list column_nets \
    trunk_y clock_delay_buffer clock_delay_limit boundary_delay_corner clock_delay_corner block
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set boundary_targets [dict create]
  foreach corner [lsort -unique [list $boundary_delay_corner $clock_delay_corner]] {
    dict set latency $corner [partition_port_latency $corner]
  }
  set index 0
  set feeds [dict create]
  foreach cluster $boundary_clusters {
    lassign $cluster column root x y sinks
    set root_input [$root findITerm A]
    $root_input disconnect
    dict lappend feeds $column [list $root_input $x $y]
    dict set stages $index 0
    incr index
  }
  dict for {column roots} $feeds {
    set column_x [lindex $column_list $column 0]
    set start [trunk_buffer [dict get $column_nets $column] $column_x $trunk_y]
    channel_feed_tree $start $column_x $trunk_y $roots
  }
  estimate_parasitics -placement
  dict for {column entry} $column_nets {
    set partition_pins [lindex $column_list $column 1]
    set report {}
    foreach corner [dict keys $latency] {
      set target [expr {[mean_corner_arrival $partition_pins $corner] + [dict get $latency $corner]}]
      if { $corner eq $boundary_delay_corner } {
        dict set boundary_targets $column $target
      }
      lappend report [format "%s %.1f" $corner $target]
    }
    utl::info FLW 787 "Boundary tree $column: target [join $report {, }]."
  }

  set open [dict keys $stages]
  set errors [dict create]
  for {set round 0} {[llength $open] > 0} {incr round} {
    set still {}
    foreach index $open {
      lassign [lindex $boundary_clusters $index] column root x y sinks
      set error [expr {[mean_corner_arrival $sinks $boundary_delay_corner] - [dict get $boundary_targets $column]}]
      dict lappend errors $index $error
      if { $error >= 0 || [dict get $stages $index] >= $clock_delay_limit } {
        continue
      }
      set root_input [$root findITerm A]
      set count [dict get $stages $index]
      set buffer [odb::dbInst_create $block $delay_master "clock_boundary_delay_${index}_$count"]
      set output [odb::dbNet_create $block "clock_boundary_delay_net_${index}_$count"]
      $output setSigType CLOCK
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$root_input getNet]
      $root_input disconnect
      [$buffer findITerm Y] connect $output
      $root_input connect $output
      dict set stages $index [expr {$count + 1}]
      lappend still $index
    }
    set open $still
    estimate_parasitics -placement
    utl::info FLW 788 "Boundary delay round $round: [llength $open] clusters took a stage."
  }

  # Take the last stage out where the count before it came nearer
  set removed 0
  dict for {index history} $errors {
    if { [llength $history] < 2 } {
      continue
    }
    set last [lindex $history end]
    set previous [lindex $history end-1]
    if { $last >= 0 && abs($previous) < abs($last) } {
      lassign [lindex $boundary_clusters $index] column root
      set count [expr {[dict get $stages $index] - 1}]
      set buffer [$block findInst clock_boundary_delay_${index}_$count]
      set root_input [$root findITerm A]
      set output [[$buffer findITerm Y] getNet]
      $root_input disconnect
      $root_input connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set stages $index $count
      incr removed
    }
  }
  estimate_parasitics -placement
  foreach index [lsort -integer [dict keys $stages]] {
    lassign [lindex $boundary_clusters $index] column root x y sinks
    set error [expr {[mean_corner_arrival $sinks $boundary_delay_corner] - [dict get $boundary_targets $column]}]
    utl::info FLW 779 [format "Boundary cluster %d of column %s: %d registers at (%.1f, %.1f) um, %d delay stages, off by %.1f at %s." \
      $index $column [llength $sinks] [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}] [dict get $stages $index] $error $boundary_delay_corner]
  }
}

# Registers of the boundary trees, which the register tree's delay leaves
# out of its mean
proc boundary_tree_pins {} {
  global boundary_tree_sinks
  set pins {}
  dict for {column sinks} $boundary_tree_sinks {
    lappend pins {*}$sinks
  }
  return $pins
}
