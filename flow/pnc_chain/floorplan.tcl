# pnc_chain floorplan
source flow/scripts/common.tcl
load_netlist SS
read_constraints
set block [ord::get_db_block]

# Swap in scan flops before sizing, so that the core counts them
swap_scan_flops scan_en

# Size the core from cell and macro area
# The target holds for the placed block, so the synthesized cell area is
# scaled by the growth that taps, port buffers and repair were measured to add.
lassign [instance_areas] cell_area macro_area
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Choose the width that gives the top its 1.6:1 die
# The top's die is 5 channels and 4 partitions wide plus the keep-out
# column, and 3 channels and 2 partitions high, so for a partition of area A
# and width W: 5c + 4W + k = r (3c + 2A / W), a quadratic in W.
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
set linear [expr {5 * $top_channel + $top_keepout - 3 * $top_aspect * $top_channel}]
set width [expr {(-$linear + sqrt($linear ** 2 + 32 * $top_aspect * $core_area)) / 8}]
set core_width [expr {$width - 2 * $core_margin}]

# Leave room at least for four SRAM columns, two SRAM channels and the gap between the halves
set core_width [expr {max($core_width, 4 * $sram_width + 2 * $sram_channel + $half_gap)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {max($core_height, 2 * $sram_height + 20.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 720 [format "Cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %.1f%% now, %.1f%% when placed." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $placement_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs from their instance names: half to the west or east,
# lower sideband in the left column, bank 0 above bank 1
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
foreach inst $macros {
  set name [$inst getName]
  if { ![regexp {u_buf_h([01])_s([01])_b([01])} $name -> half side bank] } {
    utl::error FLW 721 "SRAM $name does not follow the u_buf_hH_sS_bB names of the symbol buffer."
  }
  if { $half == 0 } {
    set pair_left $core_left
  } else {
    set pair_left [expr {$core_right - 2 * $sram_width - $sram_channel}]
  }
  if { $side == 0 } {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $sram_width + $sram_channel}]
    set orientation R0
  }
  set x [expr {$core_margin + [snap [expr {$x - $core_margin}] $site_width]}]
  set y [expr {$core_top - ($bank + 1) * $sram_height}]
  set y [expr {$core_margin + [snap [expr {$y - $core_margin}] $row_height]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set macro_bottom [expr {$core_top - 2 * $sram_height - $macro_halo}]

# Pins: FFT west and equalizer east below the SRAMs, the rest south
set west_pins [ports_matching {fft_first fft_valid fft_data*}]
set east_pins [ports_matching {eq_valid eq_data*}]
set south_west [ports_matching {scan_in* scan_out* scan_en test_mode cfg_* sym_* pilot_* fill_* proc_done status_*}]
set south_middle [ports_matching {rst_n core_clk}]
set south_east [ports_matching {phase_est_* phase_common_*}]
set south_pins [concat $south_west $south_middle $south_east]
set placed [concat $west_pins $east_pins $south_pins]
set others {}
foreach term [$block getBTerms] {
  if { [$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed } {
    lappend others [$term getName]
  }
}
if { [llength $others] > 0 } {
  utl::warn FLW 722 "Ports with no edge of their own go south, to the east end: $others"
  lappend south_pins {*}$others
}
place_edge_pins $west_pins west [expr {$core_margin + 2.0}] [expr {$macro_bottom - 2.0}] M4
place_edge_pins $east_pins east [expr {$core_margin + 2.0}] [expr {$macro_bottom - 2.0}] M4
place_edge_pins $south_pins south [expr {$core_margin + 1.0}] [expr {$core_right - 1.0}] M5
write_pin_order $results/pin_order.tsv [list west $west_pins east $east_pins south $south_pins]

# Spread the tie cells
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pnc_chain/pdn.tcl

save_stage 2_floorplan
