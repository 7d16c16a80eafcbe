read_db $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# DETAILED ROUTE FROM THE GUIDES
# Every signal wire is destroyed and the whole design is routed again from
# the global route that the ECO stage updated. In run route-3 the router,
# given the kept wires and 1,236 changed nets, grew to 3.9 million
# violations and 44 GB and left m_axi_rdata[74] open.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_file $report_dir/5_4_eco_route_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1

# VIOLATIONS AND OPENS
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $report_dir/5_4_eco_route.rpt w]
puts $report "router violations $violations"
puts $report "unrouted nets [llength $unrouted] [lrange $unrouted 0 19]"
close $report
puts "eco route: $violations router violations, [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}

global_connect
write_db $::env(OUTPUT_DB)
