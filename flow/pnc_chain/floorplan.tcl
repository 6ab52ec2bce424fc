# pnc_chain floorplan
source flow/scripts/common.tcl
load_netlist SS
read_constraints
set block [ord::get_db_block]

# Swap in scan flops before sizing, so that the core counts them
swap_scan_flops scan_en

# Take the die frozen with the RTL, and check that the SRAM columns fit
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
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if { $core_width < 4 * $sram_width + 2 * $sram_channel + $half_gap || $core_height < 2 * $sram_height + 20.0 } {
  utl::error FLW 721 [format "Core %.3f x %.3f um holds no four SRAM columns with their channels." $core_width $core_height]
}
utl::info FLW 720 [format "Cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %.1f%% utilization." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
