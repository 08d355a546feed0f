# ============================================================================
# tapcell.tcl
# Row cutting around the macros, taps and end caps
# ============================================================================

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Where two macro halos nearly meet, cutting leaves pieces of row a few sites
# wide that hold only their end caps. The M9 straps of the power grid can
# miss such a piece and leave its rails unfed, so the pieces narrower than
# 1.08 um (20 sites) are removed with their end caps.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set min_width [expr {round(1.08 * $dbu)}]
set removed   0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $min_width} continue
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
            [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr removed
}
puts "Rows: $removed pieces narrower than 1.08 um removed"
