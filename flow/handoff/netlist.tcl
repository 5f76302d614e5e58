read_db $::env(HANDOFF_ODB)

# functional netlist
# Fillers, decaps and tap cells carry no signal and appear only in the netlist with supplies.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : 1 } }]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)

# netlist with supplies
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_OUT)
