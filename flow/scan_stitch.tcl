set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock net, through clock gates and buffers.
proc clock_port {net} {
  set start [$net getName]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net $start passes $master_name [$inst getName]"
    }
  }
}

# What drives a pin through buffers and inverters: {port NAME}, {inst INST} or {}.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A chain never ends on a flop that may be a synchroniser's first stage, since
# its output would then also reach scan_out. That is a flop whose D comes
# straight from a port, another domain or an asynchronous flop, and every
# plain flop that shares a reset synchroniser's instance.
proc end_allowed {inst synchroniser_prefixes flop_domains} {
  set name [$inst getName]
  foreach prefix $synchroniser_prefixes {
    if {$prefix ne "" && [string first $prefix $name] == 0} {
      return 0
    }
  }
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return 0
  }
  if {$kind eq "inst"} {
    set master_name [[$source getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
      return 0
    }
    if {[string match SDFH* $master_name] && [dict get $flop_domains [$source getName]] ne [dict get $flop_domains $name]} {
      return 0
    }
  }
  return 1
}

# SCAN FLOPS
set clock_ports {}
set domains {}
set flop_domains {}
set synchroniser_prefixes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend synchroniser_prefixes [string range [$inst getName] 0 [string last . [$inst getName]]]
  } elseif {[string match SDFH* $master_name]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_ports [$net getName]]} {
      dict set clock_ports [$net getName] [clock_port $net]
    }
    set domain [dict get $clock_ports [$net getName]]
    dict lappend domains $domain $inst
    dict set flop_domains [$inst getName] $domain
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is no scan flop"
  }
}

set ports {}
while {[set port [$block findBTerm "scan_in\[[llength $ports]\]"]] ne "NULL"} {
  lappend ports $port
}
set chain_count [llength $ports]
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
if {$chain_count == 0 || $flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count scan_in ports"
}

# ORDER
# Each domain is walked in a serpentine of horizontal bands, the smaller domain
# first, so that at most one chain changes clock. The band count minimises
# the walk for flops spread evenly over the domain's bounding box.
set order {}
set sizes {}
dict for {domain flops} $domains {
  lappend sizes [list $domain [llength $flops]]
}
foreach domain [lsort -integer -index 1 $sizes] {
  set domain [lindex $domain 0]
  set flops [dict get $domains $domain]
  set x_min inf; set x_max -inf; set y_min inf; set y_max -inf
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
    lappend points [list $inst $x $y]
  }
  set width [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set bands [expr {max(1, int(round(sqrt([llength $flops] * $height / (3.0 * $width)))))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set band [expr {min($bands - 1, int(($y - $y_min) * $bands / double($height)))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}

# CHAINS
set chains {}
set chain_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [lrange $order $chain_start [expr {$chain_start + $length - 1}]]
  incr chain_start $length
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {[end_allowed [lindex $members $index] $synchroniser_prefixes $flop_domains]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain has no flop that may end it"
  }
  set last [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $last]]
  lappend chains $members
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port [lindex $ports $chain]
  set previous ""
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $source
  }
  set chain_lockups 0
  foreach inst $members {
    if {$previous ne "" && [dict get $flop_domains [$previous getName]] ne [dict get $flop_domains [$inst getName]]} {
      # A latch open while the launching clock is low holds the data over the
      # other domain's edge, so the crossing keeps half a period of hold margin.
      set name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set source $output
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
  }
  incr lockups $chain_lockups

  # The RTL ties scan_out low, so the port leaves its tie net or buffer, which
  # are removed once nothing else reads them.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set old [$port getNet]
  $port disconnect
  $port connect $source
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [net_driver $old]
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }

  puts [format "scan_stitch: chain %2d  %5d flops  %d lockup latches  %s .. %s" $chain \
    [llength $members] $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]]
}

if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"
