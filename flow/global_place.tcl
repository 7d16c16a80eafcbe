read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(FUNC_SDC)

# FUNCTIONAL MODE
# Left free, scan_en's 500 ps input delay at 1 GHz fails setup at all 18,000
# SE pins, and the placer would chase paths that only shift mode uses.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# GLOBAL PLACEMENT
# Macros are FIRM and pins FIRM from the floorplan, so only cells move.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SUPPLIES
# The buffers of timing-driven placement come without supply connections.
global_connect

write_db $::env(OUTPUT_DB)
