# ==============================================================================
# scan_netlist.tcl  Logic netlist of a database for the shift simulation
# ==============================================================================

read_db $::env(SCAN_DATABASE)
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# Taps, fill and decaps have no logic and no model.
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
