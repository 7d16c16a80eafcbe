read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT_DB)]

# FILL
# Plain filler cells only, since decap cells placed after routing can break
# spacing to the wires. Taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Every cell is one row high, so the rows are full when the cells' area
# equals theirs.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set empty_sites [expr {($row_area - $cell_area) / ([$site getWidth] * [$site getHeight])}]
if {$empty_sites != 0} {
  error "finish: $empty_sites sites are left empty after fill"
}

global_connect

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $stem.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v

# PARASITICS
# The kit's extraction rules hold one process corner, so one SPEF serves both
# timing corners and is read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $stem.spef
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
cut_scan_pins
report_stage 6_final
