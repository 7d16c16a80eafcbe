read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
cut_scan_pins
estimate_parasitics -placement

# HOLD REPAIR
# With both pins free, hold is repaired on the functional and the shift
# paths, at the fast corner above all, with a small margin for extraction.
# Repair is bounded in buffers, since in runs cts-2 and cts-3 it went on
# adding one buffer an iteration for endpoints inside the margin once the
# worst slack had stopped at -1.4 ps. Global routing repairs hold again.
# The platform bars the HB delay cells with every other fractional drive.
# Hold repair may use them, since with BUFx2 alone it needed about five
# buffers at each SRAM input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Reaching the bound stops the resizer with RSZ-0060, which is reported
# and passed over, since the stage report gives the hold that is left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "hold repair: stopped at $::env(HOLD_BUFFER_PERCENT)% buffers ($message)"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_2_hold

global_connect
write_db $::env(OUTPUT_DB)
