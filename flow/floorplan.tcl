set platform_dir $::env(PLATFORM_DIR)

# TECHNOLOGY AND CELLS
# The R library is read for its tap cell, the others for the netlist and repair.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# MACRO QUERIES
# Each group is matched by master and by a pattern on the instance path, in
# this order, so that the RTL may rename its hierarchy without edits below.
# The parameter buffers are sorted by path, and members 0 and 1 form the
# first pair.
set macro_groups {
  codebook      fakeram_256x128  {coarse|codebook}  1
  header        fakeram_256x128  {header|hdr}       1
  param_buffer  fakeram_256x128  {.}                4
  score_cache   fakeram7_2048x39 {.}                2
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found {}
foreach {group master pattern count} $macro_groups {
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $found $inst] < 0 \
        && [regexp -- $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  if {[llength $members] != $count} {
    set names {}
    foreach inst $macros {
      lappend names "[$inst getName] ([[$inst getMaster] getName])"
    }
    error "floorplan: $group matched [llength $members] instances, expected $count. Macros:\n  [join $names "\n  "]"
  }
  dict set macro_sets $group $members
  lappend found {*}$members
}
if {[llength $found] != [llength $macros]} {
  error "floorplan: [expr {[llength $macros] - [llength $found]}] macros belong to no group"
}

# OUTLINE
# The L is the bounding box less its northeast quarter, so its area is 3/4 W H.
# Cells and macros from synthesis fill FP_UTILIZATION of it at the aspect
# FP_ASPECT (H / W). FP_WIDTH and FP_HEIGHT, once set, fix the outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $::env(FP_UTILIZATION)}]

# W snaps to two sites and H to two rows, so that the notch corner lies on the
# site and row grid.
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  if {[set found_site [$lib findSite $site_name]] ne "NULL"} {
    set site $found_site
  }
}
set step_x [expr {2 * [$site getWidth]}]
set step_y [expr {2 * [$site getHeight]}]
if {$::env(FP_WIDTH) ne "" && $::env(FP_HEIGHT) ne ""} {
  set width [dbu $::env(FP_WIDTH)]
  set height [dbu $::env(FP_HEIGHT)]
} else {
  set width [dbu [expr {sqrt($l_area / (0.75 * $::env(FP_ASPECT)))}]]
  set height [expr {round($width * $::env(FP_ASPECT))}]
}
set width [expr {int(ceil(double($width) / $step_x)) * $step_x}]
set height [expr {int(ceil(double($height) / $step_y)) * $step_y}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# DIE AND ROWS
# The core stands four rows in from the die, which leaves the edge pins clear
# of the supply straps. The same margin runs along the notch's inner edges.
set margin [expr {4 * [$site getHeight]}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$width - $margin}]] [um [expr {$height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl

# OpenROAD builds an L die's rows and grid but still spreads cells over the
# bounding box in global placement, so the die is the bounding box and rows
# end short of the notch.
#
# The rows end NOTCH_KEEPOUT um short of the notch's two inner edges, rounded
# up to whole sites and rows, and the notch's placement blockage covers that
# strip too. In run route-3 the router left one M4 wire end within the wide
# metal spacing (72 nm) of the notch's routing obstruction. Its net's loads
# sat at the row ends 2.3 um from the notch's west edge and its driver below
# the notch, so the wire ran up along the edge. With no cell pin near the
# edge, fewer connections run there. check_floorplan holds the strip.
set keepout_x [expr {int(ceil([dbu $::env(NOTCH_KEEPOUT)] / double([$site getWidth]))) * [$site getWidth]}]
set keepout_y [expr {int(ceil([dbu $::env(NOTCH_KEEPOUT)] / double([$site getHeight]))) * [$site getHeight]}]
if {$keepout_x < $margin || $keepout_y < $margin} {
  error "floorplan: NOTCH_KEEPOUT = $::env(NOTCH_KEEPOUT) um is narrower than the row margin of [um $margin] um"
}
set row_end_x [expr {$notch_x - $keepout_x}]
set row_end_y [expr {$notch_y - $keepout_y}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_end_y || [$box xMax] <= $row_end_x} {
    continue
  }
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  set sites [expr {($row_end_x - $origin_x) / [$row_site getWidth]}]
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites [$row_site getWidth]
}

# NOTCH
set tech [ord::get_db_tech]
create_blockage -region [list [um $row_end_x] [um $row_end_y] [um $width] [um $height]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x $notch_y $width $height
}

# MACROS
# South leg, from the south edge up: the AXI R strip, then one row of facing
# pairs. Each pair has its left member at R180 (pins east) and its right member
# at MX (pins west), so wd_in is low and rd_out high on both sides of the
# channel. The header buffer and codebook pair stands flush west, the second
# parameter pair flush east, and the first pair shares out the rest.
set halo [dbu $::env(MACRO_HALO)]
set r_strip [dbu 12.0]
set pair_channel [dbu 14.0]
set buffer_master [[lindex [dict get $macro_sets param_buffer] 0] getMaster]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set core_width [expr {$width - 2 * $margin}]
set pair_gap [expr {($core_width - 6 * $buffer_width - 3 * $pair_channel) / 2}]
if {$pair_gap < 2 * $halo + [dbu 4.0]} {
  error "floorplan: W = [um $width] um leaves [um $pair_gap] um between pairs"
}
set buffer_y [expr {$margin + $r_strip}]
set buffer_top [expr {$buffer_y + $buffer_height}]

set pairs [list \
  [list [dict get $macro_sets header] [dict get $macro_sets codebook]] \
  [lrange [dict get $macro_sets param_buffer] 0 1] \
  [lrange [dict get $macro_sets param_buffer] 2 3]]
set x $margin
set channels {}
foreach pair $pairs {
  lassign $pair left right
  place_macro -macro_name [$left getName] -location [list [um $x] [um $buffer_y]] -orientation R180
  set channel_x [expr {$x + $buffer_width}]
  set x [expr {$channel_x + $pair_channel}]
  place_macro -macro_name [$right getName] -location [list [um $x] [um $buffer_y]] -orientation MX
  lappend channels [list $channel_x $buffer_y $x $buffer_top]
  set x [expr {$x + $buffer_width + $pair_gap}]
}

# West leg: the score caches stand upright and flush with the north edge of the
# core, facing a channel for the lookup logic, with a column for the port logic
# and register block west of them.
set port_column [dbu 12.0]
set cache_channel [dbu 14.0]
lassign [dict get $macro_sets score_cache] cache_west cache_east
set cache_width [[$cache_west getMaster] getWidth]
set cache_height [[$cache_west getMaster] getHeight]
set cache_y [expr {$height - $margin - $cache_height}]
set cache_x [expr {$margin + $port_column}]
if {$cache_y - $buffer_top < [dbu 20.0]} {
  error "floorplan: H = [um $height] um leaves [um [expr {$cache_y - $buffer_top}]] um between caches and buffers"
}
if {$cache_x + 2 * $cache_width + $cache_channel + $halo > $row_end_x} {
  error "floorplan: W = [um $width] um is too narrow for the score caches in the west leg"
}
place_macro -macro_name [$cache_west getName] -location [list [um $cache_x] [um $cache_y]] -orientation MY
set channel_x [expr {$cache_x + $cache_width}]
place_macro -macro_name [$cache_east getName] \
  -location [list [um [expr {$channel_x + $cache_channel}]] [um $cache_y]] -orientation R0
lappend channels [list $channel_x $cache_y [expr {$channel_x + $cache_channel}] [expr {$height - $margin}]]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROOM
# Every SRAM input needs about five hold buffers beside its pin, so global
# placement keeps the facing channels half empty.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  create_blockage -region [list [um [expr {$x0 + $halo}]] [um $y0] [um [expr {$x1 - $halo}]] [um $y1]] -max_density 50
}

# TAPS AND SUPPLIES
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $::env(MACRO_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(MACRO_HALO)
source $platform_dir/openRoad/tapcell.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PINS
# Pins are spread evenly along their edge segment in bus order, on the routing
# tracks of their layer, and reach 0.2 um into the L from its outline.
proc place_pin_row {names layer edge from to {gap {}}} {
  global block tech width height notch_y
  set layer_object [$tech findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set pin_width [$layer_object getWidth]
  set pin_depth [dbu 0.2]

  set length [expr {$to - $from}]
  if {$gap ne ""} {
    lassign $gap gap_from gap_to
    set length [expr {$length - ($gap_to - $gap_from)}]
  }
  set count [llength $names]
  set spacing [expr {double($length) / $count}]
  if {$spacing < 2 * $pitch} {
    error "floorplan: [llength $names] pins on $layer between [um $from] and [um $to] um are too dense"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    if {$gap ne "" && $along >= $gap_from} {
      set along [expr {$along + ($gap_to - $gap_from)}]
    }
    set along [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
      west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $pin_width] }
      notch { set location [list $along [expr {$notch_y - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      -pin_size [list [um [lindex $size 0]] [um [lindex $size 1]]]
    incr index
  }
}

proc ports {args} {
  global block
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# South edge: the AR channel under the header buffer, the R channel under the
# parameter buffers, and clocks and resets at the middle.
set middle [expr {$width / 2}]
set clock_gap [list [expr {$middle - [dbu 4.0]}] [expr {$middle + [dbu 4.0]}]]
lassign [lindex $channels 0] - - codebook_x
place_pin_row [ports m_axi_ar*] M5 south $margin [expr {$codebook_x + $buffer_width}]
lassign [lindex $channels 1] first_channel_x
place_pin_row [ports m_axi_r*] M5 south [expr {$first_channel_x - $buffer_width}] [expr {$width - $margin}] $clock_gap
place_pin_row [ports clk lite_clk rst_n lite_rst_n] M5 south {*}$clock_gap

# West edge, above the header buffer: register interface, senone IDs, scores and scan.
place_pin_row [ports s_axil_* sen_* score_* scan_*] M4 west [expr {$buffer_top + $halo + [dbu 2.0]}] [expr {$height - $margin}]

# Notch's south edge, over the register file: the feature stream.
place_pin_row [ports feat_*] M5 notch [expr {$notch_x + $margin}] [expr {$width - $margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

write_db $::env(OUTPUT_DB)

# REPORT
set report [open $::env(REPORT_DIR)/2_1_floorplan.rpt w]
puts $report [format "cell area (synthesis)   %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "L area at %.2f          %10.1f um2" $::env(FP_UTILIZATION) $l_area]
puts $report [format "outline W x H           %6.3f x %.3f um (notch %.3f x %.3f um)" \
  [um $width] [um $height] [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]]]
puts $report [format "L area as built         %10.1f um2, utilization %.3f" \
  [expr {0.75 * [um $width] * [um $height]}] \
  [expr {($cell_area + $macro_area) / (0.75 * [um $width] * [um $height])}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-48s %-16s %-4s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
