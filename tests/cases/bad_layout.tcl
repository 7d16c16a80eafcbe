read_db $::env(CASE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
proc dbu {um} { return [ord::microns_to_dbu $um] }

set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]

set macros {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend logic $inst
  }
}
set out $::env(CASE_DIR)

# KEEP-OUT
# One inverter is placed 0.5 um east of the first macro, inside its halo, and
# this database is written before the other faults go in.
set halo_cell ""
foreach inst $logic {
  if {[string match INV* [[$inst getMaster] getName]]} {
    set halo_cell $inst
    break
  }
}
set macro_box [[lindex $macros 0] getBBox]
lassign [$halo_cell getLocation] home_x home_y
$halo_cell setLocation [expr {[$macro_box xMax] + [dbu 0.5]}] [expr {[$macro_box yMin] + [dbu 10]}]
puts "case keep_out: [$halo_cell getName] 0.5 um east of [[lindex $macros 0] getName]"

# NOTCH KEEP-OUT
# The blockage over the notch and the strips along its inner edges goes, and
# a second inverter moves 2 um west of the notch's west edge, 20 um above its
# corner, into the west strip.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] < $notch_x} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set strip_cell ""
foreach inst $logic {
  if {$inst ne $halo_cell && [string match INV* [[$inst getMaster] getName]]} {
    set strip_cell $inst
    break
  }
}
lassign [$strip_cell getLocation] strip_home_x strip_home_y
$strip_cell setLocation [expr {$notch_x - [dbu 2.0]}] [expr {$notch_y + [dbu 20.0]}]
puts "case notch_keep_out: $removed notch blockages removed, [$strip_cell getName] in the west strip"
write_db $out/bad_keep_out.odb
$halo_cell setLocation $home_x $home_y
$strip_cell setLocation $strip_home_x $strip_home_y

# CELL IN THE NOTCH
set notch_cell [lindex $logic 100]
$notch_cell setLocation [expr {($notch_x + [$die xMax]) / 2}] [expr {($notch_y + [$die yMax]) / 2}]
puts "case notch: [$notch_cell getName] at the centre of the notch"

# SLVT
# Cells go to the _SL master of the same function and size until 36% of the
# logic cells are SLVT.
set target [expr {int(ceil(0.36 * [llength $logic]))}]
set slvt 0
foreach inst $logic {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL slvt_name]} {
    continue
  }
  set slvt_master [$db findMaster $slvt_name]
  if {$slvt_master ne "NULL" && [$inst swapMaster $slvt_master]} {
    incr slvt
  }
}
puts "case slvt_share: $slvt of [llength $logic] logic cells on _SL masters"

# PIN ON THE WRONG SIDE
# sen_tvalid belongs on the west edge and moves to the south edge.
set bterm [$block findBTerm sen_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pin_width [$box getDY]
set pin_depth [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [dbu 150] 0 [expr {[dbu 150] + $pin_width}] $pin_depth
puts "case pin_sides: sen_tvalid moved to (150, 0) on the south edge"

# MACRO TURNED
# The kit refuses to turn a fixed instance, so it is unfixed for the turn.
set turned [lindex $macros end]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
puts "case orientation: [$turned getName] turned to R90"

# SIGNAL WIRING
# One net climbs from M7 through VIA78 to M8 west of the notch, another runs
# on M2 inside the notch and drops a VIA23 there, and a third gets special
# wiring on M8.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
    lappend signal_nets $net
    if {[llength $signal_nets] == 3} {
      break
    }
  }
}
lassign $signal_nets high_net notch_net special_net
set encoder [odb::new_dbWireEncoder]
foreach {net layer_name via_name x0 y0 x1} [list $high_net M7 VIA78 20 150 40 $notch_net M2 VIA23 150 250 160] {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint [dbu $x0] [dbu $y0]
  $encoder addPoint [dbu $x1] [dbu $y0]
  $encoder addTechVia [$tech findVia $via_name]
  $encoder addPoint [dbu $x1] [dbu [expr {$y0 + 5}]]
  $encoder end
}
puts "case signal_layers: [$high_net getName] has VIA78 and an M8 wire at (40, 150)"
puts "case notch_wiring: [$notch_net getName] has an M2 wire at (150, 250) and VIA23 at (160, 250)"
set swire [odb::dbSWire_create $special_net ROUTED]
odb::dbSBox_create $swire [$tech findLayer M8] [dbu 20] [dbu 120] [dbu 40] [dbu 120.5] STRIPE
puts "case routing_layers: [$special_net getName] has an M8 stripe at (20, 120)"

# BROKEN CHAIN
# The scan input of one flop is cut, which breaks its chain there.
foreach inst $logic {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
      puts "case scan_chains: [$inst getName]/SI cut"
      break
    }
  }
}

write_db $out/bad_layout.odb
