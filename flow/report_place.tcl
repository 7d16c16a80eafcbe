read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# TIMING AT SS
# Functional mode, with ideal clocks and placement parasitics.
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/3_3_place_paths.rpt
tee -file $report_dir/3_3_place_timing.rpt -quiet {puts "placement parasitics"}
tee -file $report_dir/3_3_place_timing.rpt -append {report_wns -digits 1}
tee -file $report_dir/3_3_place_timing.rpt -append {report_tns -digits 1}
tee -file $report_dir/3_3_place_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout}
set violations "violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
tee -file $report_dir/3_3_place_timing.rpt -append -quiet [list puts $violations]

# AREA AND THRESHOLD VOLTAGES
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set l_area [expr {0.75 * $die_area}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours {L 0 SL 0 R 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
}
set report [open $report_dir/3_3_place_area.rpt w]
puts $report [format "die %.3f x %.3f um, L area %.1f um2" [um [$die dx]] [um [$die dy]] $l_area]
puts $report [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts $report [format "utilization of the L: %.3f (cells and macros), %.3f (with taps)" \
  [expr {($cell_area + $macro_area) / $l_area}] [expr {($cell_area + $tap_area + $macro_area) / $l_area}]]
dict for {flavour count} $flavours {
  puts $report [format "%-3s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# LOCAL DENSITY
# Cell area over free row area in 10 um bins, for bins at least half free.
set bin [ord::microns_to_dbu 10.0]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set lines [expr {([$die dy] + $bin - 1) / $bin}]
array set free {}
array set used {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set x_end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    set key [expr {$x / $bin}],[expr {[$box yMin] / $bin}]
    set free($key) [expr {[info exists free($key)] ? $free($key) : 0.0}]
    set free($key) [expr {$free($key) + [um [expr {$x_end - $x}]] * [um [$box dy]]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + [um [$box getDX]] * [um [$box getDY]]}]
}
set bin_area [expr {[um $bin] * [um $bin]}]
set densities {}
puts $report "\nlocal density in 10 um bins, north up (. under 40%, digit d for d0%, # for 100% and over)"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$line
    if {![info exists free($key)] || $free($key) < 0.5 * $bin_area} {
      append text " "
      continue
    }
    set density [expr {([info exists used($key)] ? $used($key) : 0.0) / $free($key)}]
    lappend densities $density
    if {$density >= 1.0} {
      append text "#"
    } elseif {$density < 0.4} {
      append text "."
    } else {
      append text [expr {int($density * 10)}]
    }
  }
  puts $report $text
}
set densities [lsort -real $densities]
set over 0
foreach density $densities {
  if {$density > 0.65} {
    incr over
  }
}
puts $report [format "bins %d, median %.2f, 95th percentile %.2f, max %.2f, over 0.65: %d" [llength $densities] \
  [lindex $densities [expr {[llength $densities] / 2}]] \
  [lindex $densities [expr {int(0.95 * [llength $densities])}]] [lindex $densities end] $over]
close $report

# CONGESTION
# A global route on the placed cells, kept out of the checkpoint.
tee -file $report_dir/3_3_place_route.rpt {global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_3_place_congestion.rpt}
estimate_parasitics -global_routing
tee -file $report_dir/3_3_place_timing.rpt -append -quiet {puts "global route parasitics"}
tee -file $report_dir/3_3_place_timing.rpt -append {report_wns -digits 1}
tee -file $report_dir/3_3_place_timing.rpt -append {report_tns -digits 1}

# PICTURE SHAPES
# One line a shape (class and box in dbu) for flow/layout_image.py.
set shapes [open $report_dir/3_3_place_shapes.txt w]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? "channel" : "blockage"}]
  puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|DLL|ICG)} $name]} {
    set kind register
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set kind [expr {[$bterm getSigType] eq "SIGNAL" ? "pin" : "supply"}]
      puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $shapes
