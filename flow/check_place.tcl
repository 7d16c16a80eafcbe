read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# SUPPLY PINS
# Every supply pin of every cell and macro must sit on a supply net.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  puts "FAIL supplies: [llength $open_pins] supply pins on no supply net, first [lrange $open_pins 0 4]"
  incr failures
} else {
  puts "PASS supplies: every supply pin is on a supply net"
}

# MACROS
# Each macro is fixed, inside the die, on the manufacturing grid, and clear of the others.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macros: $name is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macros: $name lies outside the die"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macros: $name is off the manufacturing grid"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "FAIL macros: $name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checked [llength $boxes] macros"

if {$failures > 0} {
  puts "check_place: $failures failures on $::env(CHECK_DB)"
  exit 1
}
puts "check_place: all checks passed on $::env(CHECK_DB)"
