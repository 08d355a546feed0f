# ============================================================================
# handoff_netlist.tcl
# Netlist of a routed database without physical cells
# ============================================================================

read_db $::env(ODB)

# Without taps and fill
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
