# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode as applied to a routed database
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The port delays take as reference the register whose clock arrival lies
# nearest the mean at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc $::env(OUT_SDC)
