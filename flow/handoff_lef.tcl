# ============================================================================
# handoff_lef.tcl
# Abstract LEF of a routed database
# ============================================================================

read_db $::env(ODB)

# Every layer that the block uses is blocked over the whole die. The block
# uses M1 to M9, so the top routes no signal across it.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
