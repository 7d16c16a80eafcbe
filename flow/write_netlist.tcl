read_db $::env(INPUT_DB)

# Taps and fill have no function, so the logic netlist leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match "TAPCELL*" [$cell getName]] || [string match "FILLER*" [$cell getName]] || [string match "DECAP*" [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
