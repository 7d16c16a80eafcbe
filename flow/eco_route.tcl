read_db $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# DETAILED ROUTE OF THE CHANGED NETS
# The ECO stage destroyed the wires of the nets it changed and kept every
# other wire as the router left it, so the router completes only those nets.
# ECO_ROUTE=full destroys every signal wire first and routes the whole design
# again from the guides, as runs route-3 to route-10 did. The make rule takes
# it when the incremental route stops on a pin without access point.
set open_nets 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$::env(ECO_ROUTE) eq "full"} {
  puts "eco route: full route of every signal net (ECO_ROUTE=full), $open_nets nets changed by the ECO"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} elseif {$::env(ECO_ROUTE) eq "incremental"} {
  puts "eco route: incremental route of $open_nets changed nets on the kept wires"
} else {
  error "eco route: ECO_ROUTE is $::env(ECO_ROUTE), not incremental or full"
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
  if {[signal_net $net] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $report_dir/5_4_eco_route.rpt w]
puts $report "route $::env(ECO_ROUTE), nets changed by the ECO $open_nets"
puts $report "router violations $violations"
puts $report "unrouted nets [llength $unrouted] [lrange $unrouted 0 19]"
close $report
puts "eco route: $violations router violations, [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
if {$violations > 0} {
  error "eco route: $violations router violations left by the $::env(ECO_ROUTE) route; ECO_ROUTE=full routes the whole design again"
}

global_connect
write_db $::env(OUTPUT_DB)
