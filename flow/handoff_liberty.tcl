# ============================================================================
# handoff_liberty.tcl
# Timing view of a routed database at one corner
# ============================================================================

# A session holds one corner only. With two loaded, the fast view can take
# the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Without TIMING_VIEW the constraints drive every input from a buffer, which
# the view would then count into each arc
if {![info exists ::env(TIMING_VIEW)]} {
    error "TIMING_VIEW must be set for a timing view"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) $::env(LIBERTY)
