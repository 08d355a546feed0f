# ============================================================================
# pdn.tcl
# Power grid: rails, M8/M9 straps, macro straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 under every row, straps on M8 (across) and M9 (up) over
# the whole block. The M9 straps reach the rails through via stacks at their
# own pitch. Cut pitches above M5 are widened to the deck's via spacing
# (V6 0.078 um, V8 0.114 um), which the default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 runs along the rails. A strap joined to the rail under it takes vias
# along its whole length, whose M3 to M7 bars cut every vertical track, so
# each M8 strap lies in the middle of a row, clear of both rails and of the
# stacks that rise from them, and joins the M9 straps alone. At 0.12 um wide
# it keeps 0.055 um from the M8 landings of those stacks.
#
# M8 feeds only the macros, each through single-cut stacks from its M5
# straps. At a pitch of 20 rows a 6 um tag macro got one strap of each net
# and dropped 4.8% of the supply. At 4 rows, with VSS two rows above VDD,
# every tag macro gets five or six straps of each net.
set block      [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set bottom_row ""
foreach row [$block getRows] {
    if {$bottom_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} { set bottom_row $row }
}
# A row in R0 has VSS at its foot and VDD at its head
set vdd_rail   [expr {[$bottom_row getOrient] eq "R0" ? $row_height : 2 * $row_height}]
set m8_width   0.12

# The register-file derivative crosses its bank block on M6 alone. Every
# stack from a macro's M5 straps to M8 lands on M6 under the M8 strap, and
# since the straps run across the whole block, the M6 tracks under them are
# lost over every register file. At 4 rows they took about a third of M6
# there and the crossings came out over the router's capacity, so its M8
# straps are 6 rows apart, VSS three rows above VDD, which still gives every
# tag macro three or four straps of each net.
set m8_rows 4
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *g_bank* [$inst getName]]} {
        set m8_rows 6
        break
    }
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {$m8_rows * $row_height}] \
    -offset [expr {$vdd_rail + $row_height / 2}] -spacing [expr {$m8_rows / 2 * $row_height - $m8_width}] \
    -starts_with POWER

# The macros cut the rows' rails into segments, and a segment between two
# macros can be shorter than the M9 pitch, so that no stack of one net lands
# on it and that piece of the supply floats. The M9 offset is therefore the
# one nearest 2.7 um, on the site grid, at which every rail segment lies under
# a strap of each net by at least 0.6 um.
set m9_width   1.6
set m9_spacing 2.0
set m9_pitch   10.8
set m9_overlap 0.6
set dbu        [$block getDbUnitsPerMicron]
set core_x0    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set segments   {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [expr {double([$box xMin]) / $dbu - $core_x0}] [expr {double([$box xMax]) / $dbu - $core_x0}]]
    if {$segment ni $segments} {
        lappend segments $segment
    }
}

proc strap_overlap {start x0 x1} {
    global m9_width m9_pitch
    set best 0.0
    for {set k [expr {int(floor(($x0 - $start - $m9_width) / $m9_pitch))}]} {$start + $k * $m9_pitch < $x1} {incr k} {
        set left [expr {$start + $k * $m9_pitch}]
        set best [expr {max($best, min($x1, $left + $m9_width) - max($x0, $left))}]
    }
    return $best
}

set m9_offset ""
for {set step 0} {$step < 200 && $m9_offset eq ""} {incr step} {
    foreach offset [list [expr {2.7 + $step * 0.054}] [expr {2.7 - $step * 0.054}]] {
        if {$offset < 0 || $m9_offset ne ""} continue
        set fed 1
        foreach segment $segments {
            lassign $segment x0 x1
            foreach start [list $offset [expr {$offset + $m9_width + $m9_spacing}]] {
                if {[strap_overlap $start $x0 $x1] < $m9_overlap} {
                    set fed 0
                }
            }
        }
        if {$fed} {
            set m9_offset $offset
        }
    }
}
if {$m9_offset eq ""} {
    error "no M9 offset puts a stack of each net on all [llength $segments] rail segments"
}
puts [format "Power grid: M9 straps at offset %.3f um feed all %d rail segments" $m9_offset [llength $segments]]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Every rail reaches the M9 straps through a stack at each crossing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Every macro has horizontal VDD and VSS pins on M4 across its width: M5
# straps over it meet them and climb to the M8 straps.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}
