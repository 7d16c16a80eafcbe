read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
cut_scan_pins
estimate_parasitics -placement

proc scan_wire {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_feeder [$inst findITerm SI]] kind feeder
    if {$kind eq "inst"} {
      lassign [$inst getLocation] x y
      lassign [$feeder getLocation] feeder_x feeder_y
      incr total [expr {abs($x - $feeder_x) + abs($y - $feeder_y)}]
    }
  }
  return [format %.0f [ord::dbu_to_microns $total]]
}

# NEW ORDER
puts "scan_order_trial: scan wire [scan_wire] um as stitched"
order_scan_chains
detailed_placement
estimate_parasitics -placement
puts "scan_order_trial: scan wire [scan_wire] um in tree order"
report_stage scan_order_before_hold

# HOLD REPAIR AS IN 4_2_HOLD
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "scan_order_trial: hold repair stopped at $::env(HOLD_BUFFER_PERCENT)% buffers"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement
estimate_parasitics -placement
report_stage scan_order_hold
write_db $::env(OUTPUT_DB)
