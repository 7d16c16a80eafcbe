proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Late clock arrival at a clock pin, at the slow corner, in seconds. The
# timer searches arrivals only on demand, which the worst slack forces.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [$path arrival]
}

# Clock pins of a clock's registers, without SRAMs and clock gates.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {clock} {
  set total 0.0
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers that a functional port reaches or is reached
# from. Scan, clock and reset ports are left out.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst_n$|lite_rst_n$)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$pin instance]
    if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $pins]
}

# Slack and clock figures of a stage into REPORT_DIR/STAGE.rpt, its worst
# paths into STAGE_paths.rpt.
proc report_stage {stage} {
  set file [file join $::env(REPORT_DIR) $stage.rpt]
  set report [open $file w]

  # Setup in functional mode, hold with the scan pins free so that shift
  # paths count too.
  set scan_pins [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $scan_pins
  set slacks {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    dict set slacks $corner setup [list [sta::worst_slack_scene $scene max] \
      [sta::total_negative_slack_scene_cmd $scene max]]
  }
  set paths [file join $::env(REPORT_DIR) ${stage}_paths.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
  unset_case_analysis $scan_pins
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    dict set slacks $corner hold [list [sta::worst_slack_scene $scene min] \
      [sta::total_negative_slack_scene_cmd $scene min]]
  }
  dict for {corner checks} $slacks {
    dict for {check values} $checks {
      lassign $values worst total
      puts $report [format "%-8s %-5s worst %8s ps  total %10s ps" $corner $check \
        [sta::format_time $worst 1] [sta::format_time $total 1]]
    }
  }

  # Registers' clock arrivals, late at the slow corner, the worst slew at a
  # clock pin, and how far the registers on port paths lie from their
  # clock's mean.
  set port_pins [port_register_pins]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
      lappend arrivals [clock_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrivals [lsort -real $arrivals]
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "%-8s %5d registers, slow late arrival min %s mean %s max %s ps, clock pin slew up to %.1f ps" \
      $name [llength $arrivals] [sta::format_time [lindex $arrivals 0] 1] [sta::format_time $mean 1] \
      [sta::format_time [lindex $arrivals end] 1] $slew]
    set offsets {}
    foreach pin $port_pins {
      if {[get_name [get_property $pin clocks]] eq $name} {
        lappend offsets [expr {[clock_arrival $pin] - $mean}]
      }
    }
    if {[llength $offsets] > 0} {
      set offsets [lsort -real $offsets]
      set limit [sta::time_ui_sta $::env(PORT_SKEW_LIMIT)]
      set outside 0
      foreach offset $offsets {
        if {abs($offset) > $limit} {
          incr outside
        }
      }
      puts $report [format "%-8s %5d port registers, from the mean %s to %s ps, %d beyond %s ps" $name \
        [llength $offsets] [sta::format_time [lindex $offsets 0] 1] [sta::format_time [lindex $offsets end] 1] \
        $outside $::env(PORT_SKEW_LIMIT)]
    }
  }
  close $report

  tee -file $file -append -quiet {report_clock_skew -setup -digits 1}
  tee -file $file -append -quiet {report_clock_skew -hold -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_flavours $stage
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# Logic cells by threshold voltage. Taps, fill and macros are not counted.
# SLVT_LIMIT is the largest share of SLVT cells that a stage may leave.
proc report_flavours {stage} {
  set counts {L 0 SL 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts SL]) / $cells}]
  set report [open [file join $::env(REPORT_DIR) $stage.rpt] a]
  puts $report [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d" $cells \
    [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] [dict get $counts R]]
  close $report
  if {$share > $::env(SLVT_LIMIT)} {
    error [format "%s: %.1f%% of the cells are SLVT, over the limit of %.0f%%" $stage \
      [expr {100 * $share}] [expr {100 * $::env(SLVT_LIMIT)}]]
  }
}
