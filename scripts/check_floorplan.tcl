read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set failures 0
proc verdict {name problems detail} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr failures
  puts "FAIL $name: $detail"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# TARGETS
set utilization_target 0.52
set utilization_tolerance 0.01
set utilization_placed_max 0.65
set notch_keepout_target 3.0
set chain_limit 12
set top_signal_layer M7
set slvt_limit 0.35
set pin_sides {
  m_axi_*     south
  clk         middle
  lite_clk    middle
  rst_n       middle
  lite_rst_n  middle
  sen_*       west
  score_*     west
  s_axil_*    west
  scan_*      west
  feat_*      notch
}

# OUTLINE
# The notch is the northeast quarter of the die's bounding box.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set l_area [expr {[um $width] * [um $height] - [um [expr {$width - $notch_x}]] * [um [expr {$height - $notch_y}]]}]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION ON THE L
# Fill and decap (CORE_SPACER masters) are left out, because after finishing
# they fill every row and the figure would no longer compare with placement.
set cell_area 0.0
set spacers 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set problems {}
if {$::env(FP_UTILIZATION) != $utilization_target} {
  lappend problems "the flow sizes the outline at FP_UTILIZATION = $::env(FP_UTILIZATION), the target is $utilization_target"
}
if {$utilization < $utilization_target - $utilization_tolerance} {
  lappend problems [format "%.3f is under the starting target of %.2f, so the outline is too large" $utilization $utilization_target]
}
if {$utilization > $utilization_placed_max} {
  lappend problems [format "%.3f is over %.2f" $utilization $utilization_placed_max]
}
verdict utilization $problems [format "cells and macros %.1f um2 over the L's %.1f um2 = %.3f (%d fill and decap cells not counted)" \
  [expr {$cell_area + $macro_area}] $l_area $utilization $spacers]

# NOTCH
set problems {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
    lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) is in the notch"
  }
}
set notch_insts [llength $problems]
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr special_shapes
      if {[overlaps $sbox $notch_x $notch_y $width $height]} {
        set kind [expr {[$sbox isVia] ? "via" : "[[$sbox getTechLayer] getName] strap"}]
        lappend problems "[$net getName] has a $kind at ([um [$sbox xMin]], [um [$sbox yMin]]) in the notch"
      }
    }
  }
}
set notch_straps [expr {[llength $problems] - $notch_insts}]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0} && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
      && [$box xMax] >= $width && [$box yMax] >= $height} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend problems "no hard placement blockage covers the notch"
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no $layer_name obstruction covers the notch"
  }
}
verdict notch $problems [format "(%.3f, %.3f) to (%.3f, %.3f) um holds %d instances and %d of %d strap and via shapes of special nets, blocked on M1 to M9" \
  [um $notch_x] [um $notch_y] [um $width] [um $height] $notch_insts $notch_straps $special_shapes]

# NOTCH KEEP-OUT
# Two strips run along the notch's inner edges, found from the notch: the west
# one from (notch_x - K, notch_y - K) to (notch_x, H), the south one from
# (notch_x - K, notch_y - K) to (W, notch_y). Each lies wholly inside one hard
# placement blockage, and no instance overlaps it.
set keepout [dbu $notch_keepout_target]
set strips [list \
  west [list [expr {$notch_x - $keepout}] [expr {$notch_y - $keepout}] $notch_x $height] \
  south [list [expr {$notch_x - $keepout}] [expr {$notch_y - $keepout}] $width $notch_y]]
set problems {}
if {![info exists ::env(NOTCH_KEEPOUT)] || $::env(NOTCH_KEEPOUT) != $notch_keepout_target} {
  lappend problems "the flow keeps cells [expr {[info exists ::env(NOTCH_KEEPOUT)] ? $::env(NOTCH_KEEPOUT) : {no}}] um from the notch, the target is $notch_keepout_target um"
}
foreach {edge strip} $strips {
  lassign $strip x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0} && [$box xMin] <= $x0 && [$box yMin] <= $y0 \
        && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems [format "no hard placement blockage covers the %s keep-out (%.3f, %.3f) to (%.3f, %.3f)" $edge [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1] && ![overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
      lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) is in the $edge keep-out"
    }
  }
}
verdict notch_keep_out $problems [format "strips %.1f um wide along the notch's west and south inner edges are blocked and hold no instance" $notch_keepout_target]

# MACROS
# Orientations without a 90 degree turn, and a keep-out of MACRO_HALO on every
# side that no cell enters.
set halo [dbu $::env(MACRO_HALO)]
set problems {}
set keep_outs {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "[$inst getName] is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lappend keep_outs [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
verdict orientation $problems "[llength $macros] macros at R0, R180, MX or MY, fixed"

set problems {}
foreach keep_out $keep_outs {
  lassign $keep_out macro x0 y0 x1 y1
  foreach inst $macros {
    if {$inst ne $macro && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend problems "[$inst getName] is within $::env(MACRO_HALO) um of [$macro getName]"
    }
  }
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend problems "[$inst getName] is within $::env(MACRO_HALO) um of [$macro getName]"
    }
  }
}
verdict keep_out $problems "no cell or macro within $::env(MACRO_HALO) um of a macro"

# PIN SIDES
# A pin touches its edge of the die, or for the feature stream one of the
# notch's two inner edges from the L's side. Clocks and resets stand on the
# south edge within W/8 of the middle.
set problems {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern pattern_side} $pin_sides {
    if {[string match $pattern $name]} {
      set side $pattern_side
      break
    }
  }
  if {$side eq ""} {
    lappend problems "$name has no side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "$name is on [$layer getName]"
      }
      switch $side {
        south { set ok [expr {[$box yMin] == 0}] }
        middle { set ok [expr {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - $width / 2) <= $width / 8}] }
        west { set ok [expr {[$box xMin] == 0}] }
        notch {
          set ok [expr {([$box yMax] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= $width)
            || ([$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= $height)}]
        }
      }
      if {!$ok} {
        lappend problems [format "%s at (%.3f, %.3f) is not on the %s edge" $name [um [$box xMin]] [um [$box yMin]] $side]
      }
      incr placed
    }
  }
}
verdict pin_sides $problems "$placed pins on their sides, on $top_signal_layer or below"

# ROUTING LAYERS
# Signal wires and pins stay on M1 to M7, and M8 and M9 carry supplies only.
set problems {}
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$max_layer eq "NULL" || [$max_layer getRoutingLevel] > $top_level} {
  lappend problems "the flow routes signals up to MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "signal net [$net getName] has special wiring above $top_signal_layer"
        break
      }
    }
  }
}
verdict routing_layers $problems "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), and no signal net has special wiring above $top_signal_layer"

# SIGNAL WIRING
# Wires are judged once the database is routed. CHECK_ROUTED=1 demands
# routing, so a finished database that lost its wires fails instead of
# skipping these checks.
set signal_nets 0
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr signal_nets
    incr routed_nets
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr signal_nets
    lappend unrouted [$net getName]
  }
}
set require_routing [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]

if {$routed_nets == 0 && !$require_routing} {
  puts "NOT RUN signal_layers, notch_wiring: none of $signal_nets signal nets has wires in $::env(CHECK_DB)"
} else {
  set layer_problems {}
  set notch_problems {}
  set shapes 0
  set vias 0
  set top_used 0
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr shapes
        if {[$shape isVia]} {
          incr vias
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getTopLayer]
          set what "via [$via getName]"
        } else {
          set layer [$shape getTechLayer]
          set what "[$layer getName] wire"
        }
        set level [$layer getRoutingLevel]
        set top_used [expr {max($top_used, $level)}]
        if {$level > $top_level} {
          lappend layer_problems [format "%s has a %s at (%.3f, %.3f)" [$net getName] $what [um [$shape xMin]] [um [$shape yMin]]]
        }
        if {[overlaps $shape $notch_x $notch_y $width $height]} {
          lappend notch_problems [format "%s has a %s at (%.3f, %.3f) in the notch" [$net getName] $what [um [$shape xMin]] [um [$shape yMin]]]
        }
      }
    }
  }

  set missing {}
  if {$routed_nets == 0} {
    lappend missing "none of $signal_nets signal nets has wires, so no shape can be judged"
  } elseif {[llength $unrouted] > 0} {
    lappend missing "[llength $unrouted] signal nets have no wires, first [lindex $unrouted 0]"
  }
  set top_name [expr {$top_used ? [[$tech findRoutingLayer $top_used] getName] : "none"}]
  set layer_failed [llength $layer_problems]
  verdict signal_layers [concat $missing $layer_problems] \
    "$layer_failed of $shapes shapes ($vias vias) on $routed_nets routed signal nets above $top_signal_layer, highest layer used $top_name"
  set notch_failed [llength $notch_problems]
  verdict notch_wiring [concat $missing $notch_problems] \
    "$notch_failed of $shapes signal wire and via shapes on $routed_nets routed nets in the notch"
}

# SLVT SHARE
# Taps, fill and decap (CORE_WELLTAP and CORE_SPACER masters) carry no logic
# and are left out, since fill alone would otherwise dilute the share.
set standard_cells 0
set physical_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical_cells
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set problems {}
if {$standard_cells == 0} {
  lappend problems "no standard cell to count"
  set slvt_share 1.0
} else {
  set slvt_share [expr {double($slvt_cells) / $standard_cells}]
}
if {$slvt_share > $slvt_limit} {
  lappend problems [format "%.2f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
verdict slvt_share $problems [format "%d of %d standard cells on _SL masters = %.2f%%, at most %.0f%% (%d macros and %d tap, fill and decap cells not counted)" \
  $slvt_cells $standard_cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}] [llength $macros] $physical_cells]

# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers, inverters and lockup
# latches, from SI to the scan flop's output, until it reaches scan_out[i].
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set problems {}
set lengths {}
set chained {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [llength $cells]} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend problems "chain $chain meets [$object getName] a second time"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain from scan_in\[$chain\] ends at $end"
  }
  if {$length > 0} {
    lappend lengths $length
  }
  incr chain
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
if {[llength $lengths] == 0} {
  lappend problems "no stitched chain from a scan_in port"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[llength $lengths] > $chain_limit} {
    lappend problems "[llength $lengths] chains, the limit is $chain_limit"
  }
  if {$longest - $shortest > 1} {
    lappend problems "chains from $shortest to $longest flops differ by more than one"
  }
}
set sizes [expr {[llength $lengths] ? "of [join [lsort -integer -unique $lengths] { or }] flops" : "stitched"}]
verdict scan_chains $problems "[llength $lengths] chains $sizes, [dict size $chained] of $scan_flops scan flops on them"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DB)"
