read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]

set out $::env(PROBE_DIR)/$::env(PROBE_NAME)

# The ECO stage extracts before it repairs, and then keeps the wires of every
# net that repair did not touch. The router's checker reads the database only
# once a session, so each case is checked in a session of its own.
if {$::env(PROBE_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_db $out.odb
} else {
  write_def $out.def
  drt::check_drc -box $::env(PROBE_BOX) -output_file ${out}_drc.rpt
}
