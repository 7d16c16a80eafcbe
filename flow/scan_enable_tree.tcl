# SCAN ENABLE TREE
# scan_en reaches every scan flop's SE pin and every clock gate copy's SE pin,
# about 21,000 loads. Left to repair_design, run route-3 got a chain of buffers
# twelve and more levels deep, whose nets of up to 93 pins ran 100 um, and 21
# gate SE pins ended over the kit's 320 ps slew at SS once the design was
# routed again. Here the tree is planned: the loads are split by region into
# clusters, as the clock gates are, each cluster gets a buffer at its centre,
# and the buffers are clustered again level by level up to the port's buffer.
#
# SCAN_TREE_LEVELS lists, from the loads upwards, triples of the most loads a
# buffer drives, the largest half perimeter of its cluster in um (0 for no
# bound) and the buffer's master.

proc scan_tree_split {loads max_loads diameter} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && ($diameter == 0 || $width + $height <= $diameter)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max_loads $diameter] \
    [scan_tree_split [lrange $sorted $half end] $max_loads $diameter]]
}

# Returns the net that the port's input buffer drives, or the port's net if
# the port drives anything else.
proc scan_tree_root {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [list [[$inst findITerm Y] getNet] $inst]
    }
  }
  return [list $port_net NULL]
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [scan_tree_root] root_net root_driver

  # Loads below the root, through the buffers that earlier repair added.
  set sinks {}
  set buffers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set loads $sinks
  set level 0
  set summary {}
  foreach {max_loads diameter master_name} $::env(SCAN_TREE_LEVELS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan_enable_tree: no master $master_name"
    }
    set clusters [scan_tree_split $loads $max_loads [ord::microns_to_dbu $diameter]]
    set next {}
    set index 0
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double([llength $cluster]))}]
      set name scan_en_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach load $cluster {
        [lindex $load 0] connect $net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    lappend summary "level $level: [llength $loads] loads in [llength $clusters] clusters on $master_name"
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $root_net
  }
  global_connect
  puts "scan_enable_tree: [llength $buffers] buffers removed, [llength $sinks] loads"
  foreach line $summary {
    puts "scan_enable_tree: $line"
  }
  puts "scan_enable_tree: [llength $loads] top buffers on [$root_net getName]"
}

# SHIFT HOLD AT THE ROOT
# Shift mode times scan_en from its port, whose earliest change is the mean
# clock arrival. Delay buffers go between the port's buffer and the tree's
# top until the worst hold slack from scan_en, at every loaded corner, is
# SCAN_TREE_HOLD_TARGET ps or more, so that hold repair has nothing to add on
# 21,000 SE pins. The delay is common to all loads, so it moves no skew.
proc scan_tree_hold_slack {} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "scan_enable_tree: no hold path from scan_en"
  }
  return [get_property [lindex $ends 0] slack]
}

proc delay_scan_enable_root {max_buffers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_TREE_DELAY_BUFFER)]
  lassign [scan_tree_root] root_net root_driver
  if {$root_driver eq "NULL"} {
    error "scan_enable_tree: scan_en has no input buffer"
  }
  lassign [$root_driver getLocation] x y
  set target $::env(SCAN_TREE_HOLD_TARGET)
  set added 0
  set slack [scan_tree_hold_slack]
  puts [format "scan_enable_tree: worst hold slack from scan_en %.1f ps with no delay" $slack]
  while {$slack < $target && $added < $max_buffers} {
    set name scan_en_delay_$added
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set root_net $net
    incr added
    set slack [scan_tree_hold_slack]
    puts [format "scan_enable_tree: worst hold slack from scan_en %.1f ps with %d delay buffers" $slack $added]
  }
  if {$slack < $target} {
    puts [format "scan_enable_tree: %.1f ps is short of the %s ps target after %d delay buffers, left to hold repair" $slack $target $added]
  }
}
