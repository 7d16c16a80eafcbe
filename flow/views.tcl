read_db $::env(INPUT_DB)

set view_dir $::env(VIEW_DIR)
set top $::env(TOP)

# ABSTRACT
# The abstract covers each occupied layer over the whole die, so its
# obstructions are cut back to the L and the notch is left free for the
# parent. The notch is the routing obstruction in the die's northeast corner.
if {$::env(VIEW) eq "lef"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "views: no obstruction marks the notch"
  }
  set lef_file $view_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  proc lef_um {dbu} { return [format %.4f [ord::dbu_to_microns $dbu]] }
  set south [list [lef_um [$die xMin]] [lef_um [$die yMin]] [lef_um [$die xMax]] [lef_um [$notch yMin]]]
  set west [list [lef_um [$die xMin]] [lef_um [$notch yMin]] [lef_um [$notch xMin]] [lef_um [$die yMax]]]
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstructions 0
  set cut 0
  set text {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {[string trim $line] eq "END"} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && [lef_um [ord::microns_to_dbu $x1]] == [lef_um [$die xMax]]
        && [lef_um [ord::microns_to_dbu $y1]] == [lef_um [$die yMax]]} {
      lappend text "${indent}RECT $south ;" "${indent}RECT $west ;"
      incr cut
    } else {
      lappend text $line
    }
  }
  if {$cut == 0} {
    error "views: the abstract has no obstruction over the whole die"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts "views: $cut layers of $lef_file cut back to the L"
} elseif {$::env(VIEW) eq "sdc"} {
  # MODE CONSTRAINTS
  # Read on the final tree at the slow corner, whose clock arrivals the port
  # budgets count from, and written back with every value resolved.
  set ::env(CORNERS) slow
  source [file join [file dirname [info script]] corners.tcl]
  read_spef [file rootname $::env(INPUT_DB)].spef
  set ::env(SCAN_PINS_FREE) 0
  set ::clock_tree_built 1
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp -digits 2 $view_dir/$::env(VIEW_MODE).sdc
} else {
  # TIMING MODEL
  # One corner a session, since with several loaded the fast model takes the
  # slow corner's clock-to-output.
  set ::env(CORNERS) $::env(VIEW)
  source [file join [file dirname [info script]] corners.tcl]
  read_spef [file rootname $::env(INPUT_DB)].spef

  # The model is written from a copy of the SDC without the port drivers, which
  # write_timing_model would count into every arc. Scan pins are held as in
  # functional operation.
  set ::env(SCAN_PINS_FREE) 0
  set model_sdc $::env(BUILD_DIR)/7_views_$::env(VIEW).sdc
  set source [open $::env(FUNC_SDC)]
  set copy [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  set ::clock_tree_built 1
  read_sdc $model_sdc
  write_timing_model -library_name ${top}_$::env(VIEW) $view_dir/${top}_$::env(VIEW).lib
}
