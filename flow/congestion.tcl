# ============================================================================
# congestion.tcl
# Global-route usage by layer and floorplan region
# ============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Bank columns from the placed banks with their keep-outs, or the register
# files' sub-columns and the channels between their pin edges; the port
# bands from their planned widths, scaled as the floorplan scales them
set core_w [expr {double([$core dx]) / $dbu}]
set files {A {} B {} C {} D {}}
set tags {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram7_64x28"} {
        lappend tags [$inst getBBox]
    } elseif {[regexp {g_bank\[(\d+)\]\.u_bank\.g_half\[(\d+)\]} $name -> bank half]} {
        dict lappend files [lindex {A B C D} [expr {2 * ($bank / 4) + $half}]] [$inst getBBox]
    }
}

if {[llength [dict get $files A]] == 0} {
    set columns {west {} east {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        set side [expr {$index < 4 ? "west" : "east"}]
        dict lappend columns $side [$inst getBBox]
    }
    foreach side {west east} {
        set boxes [dict get $columns $side]
        set x0($side) [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $halo}]
        set x1($side) [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $halo}]
    }

    lassign $::env(REGION_WIDTHS) west_band_w fetch_w west_column_w channel_w east_column_w decode_w east_band_w
    set scale  [expr {($core_w - $west_column_w - $channel_w - $east_column_w) / ($west_band_w + $fetch_w + $decode_w + $east_band_w)}]
    set west_band_x1 [expr {[$core xMin] + round($west_band_w * $scale * $dbu)}]
    set east_band_x0 [expr {[$core xMax] - round($east_band_w * $scale * $dbu)}]

    set regions [list \
        "west port band"   [$core xMin]  $west_band_x1 [$core yMin] [$core yMax] \
        "fetch control"    $west_band_x1 $x0(west)     [$core yMin] [$core yMax] \
        "west bank column" $x0(west)     $x1(west)     [$core yMin] [$core yMax] \
        "bank channel"     $x1(west)     $x0(east)     [$core yMin] [$core yMax] \
        "east bank column" $x0(east)     $x1(east)     [$core yMin] [$core yMax] \
        "decode"           $x1(east)     $east_band_x0 [$core yMin] [$core yMax] \
        "east port band"   $east_band_x0 [$core xMax]  [$core yMin] [$core yMax]]
} else {
    foreach column {A B C D} {
        set boxes [dict get $files $column]
        set x0($column) [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set x1($column) [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    }
    set tag_x0 [expr {[tcl::mathfunc::min {*}[lmap box $tags { $box xMin }]] - $halo}]
    set tag_x1 [expr {[tcl::mathfunc::max {*}[lmap box $tags { $box xMax }]] + $halo}]
    set tag_y0 [expr {[tcl::mathfunc::min {*}[lmap box $tags { $box yMin }]] - $halo}]
    set tag_y1 [expr {[tcl::mathfunc::max {*}[lmap box $tags { $box yMax }]] + $halo}]

    lassign $::env(REGION_WIDTHS) west_band_w fetch_w west_channel_w east_channel_w decode_w east_band_w
    set file_w [expr {double($x1(A) - $x0(A)) / $dbu}]
    set fixed_w [expr {4 * $file_w + 7 * $::env(MACRO_HALO_UM) + $west_channel_w + $east_channel_w}]
    set scale  [expr {($core_w - $fixed_w) / ($west_band_w + $fetch_w + $decode_w + $east_band_w)}]
    set west_band_x1 [expr {[$core xMin] + round($west_band_w * $scale * $dbu)}]
    set east_band_x0 [expr {[$core xMax] - round($east_band_w * $scale * $dbu)}]

    # The channels run from pin edge to pin edge, halos included
    set regions [list \
        "west port band"   [$core xMin]  $west_band_x1 [$core yMin] [$core yMax] \
        "fetch control"    $west_band_x1 [expr {$x0(A) - $halo}] [$core yMin] [$core yMax] \
        "tag column"       $tag_x0       $tag_x1       $tag_y0      $tag_y1 \
        "sub-column A"     $x0(A)        $x1(A)        [$core yMin] [$core yMax] \
        "west channel"     $x1(A)        $x0(B)        [$core yMin] [$core yMax] \
        "sub-column B"     $x0(B)        $x1(B)        [$core yMin] [$core yMax] \
        "sub-column C"     $x0(C)        $x1(C)        [$core yMin] [$core yMax] \
        "east channel"     $x1(C)        $x0(D)        [$core yMin] [$core yMax] \
        "sub-column D"     $x0(D)        $x1(D)        [$core yMin] [$core yMax] \
        "decode"           [expr {$x1(D) + $halo}] $east_band_x0 [$core yMin] [$core yMax] \
        "east port band"   $east_band_x0 [$core xMax]  [$core yMin] [$core yMax]]
}

# ----------------------------------------------------------------------------
# Guide length by layer and region
# ----------------------------------------------------------------------------

# Each guide box stands for one wire along the layer's direction; its length
# inside a region, against the region's tracks times their length, gives the
# share of the layer that the global routes take there
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 7} continue
    lappend layers [$layer getName]
    set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch([$layer getName]) [$layer getPitch]
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![info exists pitch($layer)]} continue
        set box [$guide getBox]
        foreach {name rx0 rx1 ry0 ry1} $regions {
            set gx0 [expr {max([$box xMin], $rx0)}]
            set gx1 [expr {min([$box xMax], $rx1)}]
            set gy0 [expr {max([$box yMin], $ry0)}]
            set gy1 [expr {min([$box yMax], $ry1)}]
            if {$gx1 <= $gx0 || $gy1 <= $gy0} continue
            set along [expr {$horizontal($layer) ? $gx1 - $gx0 : $gy1 - $gy0}]
            set key "$name,$layer"
            if {![info exists used($key)]} { set used($key) 0.0 }
            set used($key) [expr {$used($key) + $along}]
        }
    }
}

set report [open $::env(REPORT) w]
puts $report [format "%-18s %8s  %s" "region" "width" [join [lmap layer $layers { format "%6s" $layer }] " "]]
foreach {name rx0 rx1 ry0 ry1} $regions {
    set cells {}
    foreach layer $layers {
        set across [expr {$horizontal($layer) ? $ry1 - $ry0 : $rx1 - $rx0}]
        set length [expr {$horizontal($layer) ? $rx1 - $rx0 : $ry1 - $ry0}]
        set capacity [expr {double($across) / $pitch($layer) * $length}]
        set key "$name,$layer"
        set share [expr {[info exists used($key)] ? 100.0 * $used($key) / $capacity : 0.0}]
        lappend cells [format "%5.1f%%" $share]
    }
    puts $report [format "%-18s %8.2f  %s" $name [expr {double($rx1 - $rx0) / $dbu}] [join $cells " "]]
}
close $report
