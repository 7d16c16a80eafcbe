read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(FUNC_SDC)

# TIE CELLS
# Synthesis maps every constant to one tie cell of each kind.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# scan_en and scan_mode stay free here, or their nets of 18,000 pins get no
# buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGALIZATION
# The detailed placer takes a partial blockage for a full one and strands the
# cells that global placement spread into the SRAM channels. The channel limits
# have done their work by now, so they are removed, and the sites they leave
# free take the hold buffers later.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired, in functional mode.
# Resizing may move a cell between the LVT and SLVT libraries.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100

# FINAL LEGALIZATION
# Legalizing moves cells after repair, so the slews are checked once more.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Tie, port and repair buffers come without supply connections.
global_connect

write_db $::env(OUTPUT_DB)
