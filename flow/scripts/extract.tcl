# Parasitics of a routed stage

# Extract in a session of its own that never saves the database, because
# extraction re-encodes the wires that it measures, and not always to the
# same shapes. In one session with the ECO's router it left 58,239 violations
# a tenth into the first pass, against 119 in an ECO of r16 that read its
# parasitics from a file.
source flow/scripts/common.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $stage SS

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
utl::info FLW 764 "Wrote the parasitics of $stage."
