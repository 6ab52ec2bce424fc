# Block views for the top
# One corner per session: with several loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set ::pnc_timing_view 1
source flow/scripts/common.tcl
load_stage 3_place $corner
read_constraints
estimate_parasitics -placement

# Abstract from the placed database, once
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
utl::info FLW 730 "Wrote the $corner view of $design."
