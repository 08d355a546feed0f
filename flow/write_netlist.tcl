# ============================================================================
# write_netlist.tcl
# Placed database to a netlist without tap cells
# ============================================================================

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
