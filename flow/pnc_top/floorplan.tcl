# pnc_top floorplan
source flow/scripts/common.tcl
load_netlist SS
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops
swap_scan_flops scan_en

# Find the partitions: two rows of four with channels between and around
# them, and the keep-out column to the east
set chains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pnc_chain" } {
    lappend chains $inst
  }
}
if { [llength $chains] != 8 } {
  utl::error FLW 740 "Expected eight pnc_chain instances, found [llength $chains]."
}
set chain_master [[lindex $chains 0] getMaster]
set chain_width [expr {[$chain_master getWidth] / double($dbu)}]
set chain_height [expr {[$chain_master getHeight] / double($dbu)}]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Lay the columns and rows on the site grid from the south-west, rounding
# every step down, so that no channel comes out wider than its 12 um
# place_macro moves a partition by up to a few tens of nanometres to put its
# pins on tracks, so the steps aim 0.1 um short of the channel.
set step [expr {$channel - 0.1}]
set column_x {}
set x [expr {$core_margin + [snap [expr {$step - $core_margin}] $site_width]}]
foreach column {0 1 2 3} {
  lappend column_x $x
  set x [expr {$core_margin + [snap [expr {$x + $chain_width + $step - $core_margin}] $site_width]}]
}
set bottom_y [expr {$core_margin + [snap [expr {$step - $core_margin}] $row_height]}]
set top_y [expr {$core_margin + [snap [expr {$bottom_y + $chain_height + $step - $core_margin}] $row_height]}]

# Take the die frozen with the RTL; it must still close a channel past the
# top row, and the keep-out column past the last column
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set needed_width [expr {[snap [expr {[lindex $column_x 3] + $chain_width + $step + $keepout - 2 * $core_margin}] $site_width] + 2 * $core_margin}]
set needed_height [expr {[snap [expr {$top_y + $chain_height + $step - 2 * $core_margin}] $row_height] + 2 * $core_margin}]
if { $needed_width > $die_width + 1e-6 || $needed_height > $die_height + 1e-6 } {
  utl::error FLW 744 [format "Partitions of %.3f x %.3f um need a die of %.3f x %.3f um, over the frozen %.3f x %.3f um." \
    $chain_width $chain_height $needed_width $needed_height $die_width $die_height]
}
utl::info FLW 741 [format "Partition %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)." \
  $chain_width $chain_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions: chains 0 to 3 in the top row R0, 4 to 7 in the
# bottom row MX, columns 0 to 3 from the west, south edges facing the centre
foreach inst $chains {
  if { ![regexp {^u_chain([0-7])$} [$inst getName] -> chain] } {
    utl::error FLW 742 "Partition [$inst getName] does not follow the u_chainN names."
  }
  set column [expr {$chain % 4}]
  set x [lindex $column_x $column]
  if { $chain < 4 } {
    set y $top_y
    set orientation R0
  } else {
    set y $bottom_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep the PLL corner free of cells, and of wires below M5
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Cut the rows short of the keep-out, so that no tap lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box xMax] <= $x1 } {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - $row_x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient $direction $sites $spacing
  }
}

# Pins: FFT west, equalizer east below the keep-out, the rest south; the top
# row's buses toward the north channel and the bottom row's toward the south,
# core pins under the central channel and ring pins in the east strip
proc chain_ports {prefix chains data_bits} {
  set names {}
  foreach chain $chains {
    lappend names "${prefix}_valid\[$chain\]"
    if { $prefix eq "fft" } {
      lappend names "fft_first\[$chain\]"
    }
    for {set bit 0} {$bit < $data_bits} {incr bit} {
      lappend names "${prefix}_data\[[expr {32 * $chain + $bit}]\]"
    }
  }
  return $names
}
set middle [expr {$die_height / 2}]
set west_low [chain_ports fft {7 6 5 4} 32]
set west_high [concat [chain_ports fft {3 2 1 0} 32] fft_frame]
set east_low [chain_ports eq {7 6 5 4} 32]
set east_high [chain_ports eq {3 2 1 0} 32]
set south_core [ports_matching {scan_in* scan_en test_mode core_rst_n core_clk scan_out*}]
set south_ring [ports_matching {ring_clk ring_rst_n ring_in* ring_out*}]
set placed [concat $west_low $west_high $east_low $east_high $south_core $south_ring]
set others {}
foreach term [$block getBTerms] {
  if { [$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed } {
    lappend others [$term getName]
  }
}
if { [llength $others] > 0 } {
  utl::warn FLW 743 "Ports with no edge of their own go south, to the east end: $others"
  lappend south_ring {*}$others
}
set keepout_bottom [expr {$die_height - $keepout - 2.0}]
place_edge_pins $west_low west $channel [expr {$middle - 1.0}] M4
place_edge_pins $west_high west [expr {$middle + 1.0}] [expr {$die_height - $channel}] M4
place_edge_pins $east_low east $channel [expr {$middle - 1.0}] M4
place_edge_pins $east_high east [expr {$middle + 1.0}] $keepout_bottom M4
set central [expr {2.5 * $channel + 2 * $chain_width}]
place_edge_pins $south_core south [expr {$central - 0.6 * [llength $south_core]}] \
  [expr {$central + 0.6 * [llength $south_core]}] M5
place_edge_pins $south_ring south [expr {$die_width - $keepout - $channel}] [expr {$die_width - $channel}] M5
write_pin_order $results/pin_order.tsv [list west [concat $west_low $west_high] \
  east [concat $east_low $east_high] south [concat $south_core $south_ring]]

# Spread the tie cells
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Place the middle stage of each bus on its path
source flow/pnc_top/bus_regions.tcl

# Power grid
source flow/pnc_top/pdn.tcl

save_stage 2_floorplan
