# ============================================================================
# anchors.tcl
# Bank registers fixed in their channels
# ============================================================================

# In the register-file derivative each bank's half-bit flop and its 64
# write-data registers are fixed in the bank's channel, between its two
# halves at their mid-height. Left free, the placer put the half-bit flops
# of banks 4 and 5 in the west channel, and their selects with them, so that
# both halves' read data crossed B and C westward and the selected data
# crossed back. It put the write-data registers of every bank in fetch
# control, and the write data of the sub-columns whose pins face east (A and
# C) then crossed the register file itself and dropped to its pins in the
# gcells inside its pin edge, which the crossings on M6 already filled.
#
# This runs after the taps are placed, and every register takes the first
# free place in its row. Databases without register-file banks are left as
# they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Register files of the banks by bank and half
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_half\\?\[(\d+)\\?\]} [$inst getName] -> bank half]} {
        dict set files $bank $half $inst
    }
}

if {[dict size $files] > 0} {
    # Rows by their y, and the spans that placed cells already take in each
    set rows {}
    foreach row [$block getRows] {
        dict lappend rows [lindex [$row getOrigin] 1] $row
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # The first free x at or after x in a row segment of row y that holds
    # width before x1, or "" if there is none
    proc free_place {y x x1 width} {
        upvar rows rows taken taken
        if {![dict exists $rows $y]} { return "" }
        foreach row [dict get $rows $y] {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set at [expr {max($x, [$box xMin])}]
            set at [expr {$origin + ($at - $origin + $site - 1) / $site * $site}]
            set end [expr {min($x1, [$box xMax])}]
            while {$at + $width <= $end} {
                set clash ""
                if {[dict exists $taken $y]} {
                    foreach span [dict get $taken $y] {
                        if {[lindex $span 0] < $at + $width && $at < [lindex $span 1]} {
                            set clash [lindex $span 1]
                        }
                    }
                }
                if {$clash eq ""} { return [list $at $row] }
                set at [expr {$origin + ($clash - $origin + $site - 1) / $site * $site}]
            }
        }
        return ""
    }

    proc fix_at {inst place y} {
        upvar taken taken
        lassign $place x row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_y0    [[$block getCoreArea] yMin]
    foreach bank [lsort -integer [dict keys $files]] {
        set west_box [[dict get $files $bank 0] getBBox]
        set east_box [[dict get $files $bank 1] getBBox]
        if {[$west_box xMin] > [$east_box xMin]} {
            lassign [list $west_box $east_box] east_box west_box
        }
        set x0 [expr {[$west_box xMax] + $halo}]
        set x1 [expr {[$east_box xMin] - $halo}]
        set mid_row [expr {$core_y0 + (([$west_box yMin] + [$west_box yMax]) / 2 - $core_y0) / $row_height * $row_height}]

        # Half-bit flop in the middle of the mid-height row
        set flop ""
        foreach inst [$block getInsts] {
            if {[string match "*g_bank?$bank?.u_bank.half_q*" [string map {\\ {}} [$inst getName]]]} { set flop $inst }
        }
        if {$flop eq ""} { error "no half-bit flop of bank $bank" }
        set width [[$flop getMaster] getWidth]
        set place [free_place $mid_row [expr {($x0 + $x1 - $width) / 2}] $x1 $width]
        if {$place eq ""} { error "no place for the half-bit flop of bank $bank" }
        fix_at $flop $place $mid_row

        # Write-data registers in the rows above and below it in turn
        set step 0
        foreach inst [$block getInsts] {
            if {![string match "*g_bank?$bank?.u_slice.bank_write_data*" [string map {\\ {}} [$inst getName]]]} continue
            set width [[$inst getMaster] getWidth]
            while 1 {
                set y [expr {$mid_row + ($step % 2 ? -1 : 1) * ($step / 2 + 1) * $row_height}]
                set place [free_place $y $x0 $x1 $width]
                if {$place ne ""} break
                incr step
                if {$step > 200} { error "no room for the write-data registers of bank $bank" }
            }
            fix_at $inst $place $y

            # A register's width is left free after it, so that the block
            # keeps the pin density of the cells around it
            dict lappend taken $y [list [lindex $place 0] [expr {[lindex $place 0] + 2 * $width}]]
        }
        puts [format "Anchors: bank %d, half-bit flop and write-data registers in rows %d to %d of its channel" \
                  $bank [expr {($mid_row - $core_y0) / $row_height - $step / 2 - 1}] [expr {($mid_row - $core_y0) / $row_height + $step / 2 + 1}]]
    }
}
