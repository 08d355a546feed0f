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

# Bank columns from the placed banks with their keep-outs; the port bands
# from their planned widths, scaled as the floorplan scales them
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
set core_w [expr {double([$core dx]) / $dbu}]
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
