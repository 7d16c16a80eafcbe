# SCAN ORDER ON THE CLOCK TREE
# The chains are stitched by location before the tree exists, so most hops
# pass between flops on different gated leaves, and at the fast corner the
# leaves' skew and the derate on their own clock paths take more than the
# hop's clock-to-QN (run route-7, 3,506 scan inputs within the hold margin
# after the tree). Each chain keeps its flops, and each of its clock domain
# segments is walked again in the order of the tree: the flops of one leaf
# in a row, and the leaves below one tree net from the latest to the earliest,
# so that a hop between leaves mostly goes to an earlier clock.

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The element that feeds a scan input through buffers: {port NAME}, {inst INST}.
proc scan_feeder {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      error "scan_order: [[$iterm getInst] getName] has an undriven scan input"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(INV)} $master_name]} {
      error "scan_order: an inverter ([$inst getName]) lies on a scan path"
    }
    if {![regexp {^(BUF|HB)} $master_name]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_order: scan input of [[$iterm getInst] getName] is open"
}

# The clock tree above a clock pin, root first: the driving instances.
proc scan_clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return $path
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
}

proc scan_min_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    error "scan_order: no clock at [[$iterm getInst] getName]"
  }
  return [$path arrival]
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd min

  # CHAINS AS STITCHED
  # Each scan element (flop or lockup latch) is linked to the one it feeds.
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      set input [$inst findITerm SI]
    } elseif {[string match DLL* $master_name]} {
      set input [$inst findITerm D]
    } else {
      continue
    }
    lassign [scan_feeder $input] kind feeder
    if {$kind eq "port"} {
      dict set heads $feeder $inst
    } else {
      dict set next [$feeder getName] $inst
    }
  }

  # Arrival of every flop, and mean arrival below each tree net.
  set total {}
  set count {}
  set arrival {}
  set paths {}
  dict for {port head} $heads {
    for {set inst $head} {$inst ne ""} {set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]} {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set time [scan_min_arrival $clock_pin]
      set path [scan_clock_path $clock_pin]
      dict set arrival [$inst getName] $time
      dict set paths [$inst getName] $path
      foreach node $path {
        dict incr count $node
        dict set total $node [expr {([dict exists $total $node] ? [dict get $total $node] : 0.0) + $time}]
      }
    }
  }

  set moved 0
  set removed 0
  dict for {port head} $heads {
    # Segments between lockup latches, each in one clock domain.
    set segments {}
    set segment {}
    set latches {}
    for {set inst $head} {$inst ne ""} {set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]} {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend segments $segment
        lappend latches $inst
        set segment {}
      } else {
        lappend segment $inst
      }
    }
    lappend segments $segment

    # The last flop of the chain as stitched is one that may end it, and it
    # stays last.
    set last [lindex $segments end end]
    set chain_index 0
    set new_segments {}
    foreach segment $segments {
      set keyed {}
      foreach inst $segment {
        if {$inst eq $last} {
          continue
        }
        set key {}
        foreach node [dict get $paths [$inst getName]] {
          set mean [expr {[dict get $total $node] / [dict get $count $node]}]
          lappend key [format "%012.3f" [expr {1e6 - [sta::time_sta_ui $mean]}]] $node
        }
        lassign [$inst getLocation] x y
        lappend key [format "%09d" $x] [format "%09d" $y]
        lappend keyed [list [join $key /] $inst]
      }
      set ordered [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]
      if {[lsearch -exact $segment $last] >= 0} {
        lappend ordered $last
      }
      lappend new_segments $ordered
    }

    # RESTITCH
    # The first element keeps the net that fed the chain's first element, and
    # each latch and scan_out take the QN of their new last flop. Buffers left
    # with no load are removed.
    set source [[$head findITerm SI] getNet]
    set old_outputs {}
    set index 0
    foreach segment $new_segments {
      foreach inst $segment {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $source} {
          $input disconnect
          $input connect $source
          incr moved
        }
        set source [[$inst findITerm QN] getNet]
      }
      if {$index < [llength $latches]} {
        set latch [lindex $latches $index]
        set input [$latch findITerm D]
        $input disconnect
        $input connect $source
        set previous [lindex $segment end]
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        $latch setLocation {*}[$previous getLocation]
        set source [[$latch findITerm Q] getNet]
      }
      incr index
    }
  }

  # Buffers that fed only scan inputs now drive nothing.
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan_order: [dict size $heads] chains, $moved scan inputs moved, $removed buffers removed"
}
