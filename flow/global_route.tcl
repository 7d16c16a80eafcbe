read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set report_dir $::env(REPORT_DIR)

# ROUTING RESOURCES
# M2 carries the cells' pin access and the rails' vias, so it keeps the most
# room for the detailed router. M8 and M9 are supply only.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CONSTRAINTS
# The router finds clock nets through the timer, so the SDC is read before
# routing. Without it the tree is routed as signal nets, off the clock layers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
cut_scan_pins

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that is left.
set congestion_file $report_dir/5_1_grt_congestion.rpt
pin_access
if {[catch {tee -file $report_dir/5_1_grt_route.rpt {global_route -congestion_report_file $congestion_file -verbose}} message]} {
  error "global route: overflow is not zero, see $congestion_file and the layer table in $report_dir/5_1_grt_route.rpt ($message)"
}

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# REPAIR
# Setup in functional mode without clock reconvergence pessimism removal, and
# hold with the scan pins free. The hold stage has already left its margin on
# most paths, so hold is repaired here to zero slack only, which keeps repair
# from adding a buffer an iteration inside the margin. Changed and moved cells are
# routed again incrementally.
global_route -start_incremental
repair_design
set scan_pins [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_pins
set sta_crpr_enabled 0
repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
set sta_crpr_enabled 1
unset_case_analysis $scan_pins
# The platform bars the HB delay cells with every other fractional drive.
# Hold repair may use them, since with BUFx2 alone it needed about five
# buffers at each SRAM input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Reaching the bound stops the resizer with RSZ-0060, which is reported
# and passed over, since the stage report gives the hold that is left.
if {[catch {repair_timing -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "hold repair: stopped at $::env(HOLD_BUFFER_PERCENT)% buffers ($message)"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
# The incremental route of the repaired nets ended congested in run route-1
# once the clock nets were held to M4 to M7 (GRT-0116), so the whole design
# is routed again after it.
global_route -end_incremental -allow_congestion
if {[catch {tee -file $report_dir/5_1_grt_repair.rpt {global_route -congestion_report_file $congestion_file -verbose}} message]} {
  error "global route: overflow after repair, see $congestion_file and the layer table in $report_dir/5_1_grt_repair.rpt ($message)"
}
estimate_parasitics -global_routing
report_stage 5_1_grt

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so any
# violation found here stops the flow.
set antenna_nets [check_antennas -report_file $report_dir/5_1_grt_antenna.rpt]
if {$antenna_nets > 0} {
  error "global route: $antenna_nets nets break antenna rules, see $report_dir/5_1_grt_antenna.rpt"
}

global_connect
write_db $::env(OUTPUT_DB)
