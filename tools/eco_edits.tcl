# ============================================================================
# eco_edits.tcl
# Incremental placement and routing of ECO edits
# ============================================================================

# laypnr places the changed cells, routes their nets and extracts again in
# one command; its first call opens the session of edits
proc begin_edits {} {
    follow_edits
}

proc finish_edits {} {
    follow_edits -detailed
}
