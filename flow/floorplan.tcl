# ============================================================================
# floorplan.tcl
# Outline, macro placement, keep-outs and port buffers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze and comes from the flow settings. The
# report below shows what 46% starting utilization of this netlist would give,
# so that a change of synthesis that moves it is seen.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set ratio       $::env(CORE_HEIGHT_TO_WIDTH)
set derived_w   [expr {sqrt(($cell_area + $macro_area) / $utilization / $ratio)}]

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

puts [format "Floorplan: synthesized area %.1f um2 (cells %.1f, macros %.1f)" \
          [expr {$cell_area + $macro_area}] $cell_area $macro_area]
puts [format "Floorplan: %.0f%% of it at height/width %.2f gives a core of %.3f x %.3f um" \
          [expr {100 * $utilization}] $ratio $derived_w [expr {$derived_w * $ratio}]]
puts [format "Floorplan: core %.3f x %.3f um (%d sites, %d rows), height/width %.3f, utilization %.2f%%" \
          $core_w $core_h [expr {round($core_w / $site_width)}] [expr {round($core_h / $row_height)}] \
          [expr {$core_h / $core_w}] [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts [format "Floorplan: die %.3f x %.3f um" $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------------

# The banks are either one 256x64 macro each, in two columns, or two
# register files each, in a block of four sub-columns (section 6.7 of the
# specification); the register files of the banks are found by their names
set bank_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {g_bank} [$inst getName]]} {
        lappend bank_files $inst
    }
}
set register_file_banks [expr {[llength $bank_files] > 0}]

if {!$register_file_banks} {
    # Planned widths in um, west to east (REGION_WIDTHS): west port band, fetch
    # control, west bank column, bank channel, east bank column, decode, east
    # port band. The logic regions scale with the core; the bank columns and the
    # channel between them do not.
    lassign $::env(REGION_WIDTHS) west_band_w fetch_w west_column_w channel_w east_column_w decode_w east_band_w
    set fixed_w [expr {$west_column_w + $channel_w + $east_column_w}]
    set scale   [expr {($core_w - $fixed_w) / ($west_band_w + $fetch_w + $decode_w + $east_band_w)}]
    set fetch_x1      [expr {$core_x0 + ($west_band_w + $fetch_w) * $scale}]
    set west_banks_x0 $fetch_x1
    set east_banks_x0 [expr {$west_banks_x0 + $west_column_w + $channel_w}]

    puts [format "Floorplan: regions west to east from x = %.3f um: port band %.2f, fetch control %.2f, banks from %.3f and %.3f, decode %.2f, port band %.2f um" \
              $core_x0 [expr {$west_band_w * $scale}] [expr {$fetch_w * $scale}] $west_banks_x0 $east_banks_x0 \
              [expr {$decode_w * $scale}] [expr {$east_band_w * $scale}]]
} else {
    # Planned widths in um, west to east (REGION_WIDTHS): west port band, fetch
    # control, west channel, east channel, decode, east port band. The bank
    # block is four register files wide with seven halos and the two
    # channels; the logic regions scale to what it leaves.
    lassign $::env(REGION_WIDTHS) west_band_w fetch_w west_channel_w east_channel_w decode_w east_band_w
    set file_w  [expr {double([[[lindex $bank_files 0] getMaster] getWidth]) / $dbu}]
    set fixed_w [expr {4 * $file_w + 7 * $::env(MACRO_HALO_UM) + $west_channel_w + $east_channel_w}]
    set scale   [expr {($core_w - $fixed_w) / ($west_band_w + $fetch_w + $decode_w + $east_band_w)}]
    set fetch_x1 [expr {$core_x0 + ($west_band_w + $fetch_w) * $scale}]

    puts [format "Floorplan: regions west to east from x = %.3f um: port band %.2f, fetch control %.2f, bank block from %.3f (%.2f), decode %.2f, port band %.2f um" \
              $core_x0 [expr {$west_band_w * $scale}] [expr {$fetch_w * $scale}] $fetch_x1 $fixed_w \
              [expr {$decode_w * $scale}] [expr {$east_band_w * $scale}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo $::env(MACRO_HALO_UM)

# Instances of a master in the order of the index that their name gives
proc macros_by_index {block master pattern {others error}} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> major minor]} {
            if {$others eq "skip"} continue
            error "macro [$inst getName] does not match $pattern"
        }
        if {$minor eq ""} { set minor 0 }
        lappend found [list [expr {$major * 4 + $minor}] $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# x on the site grid; place_macro then lifts y by up to one M4 track (0.048 um)
# to put the pins on tracks, which the positions below leave room for
#
# The pins stand on the macro's edge, 0.024 um deep, and the register file's
# supply pins start 0.024 um behind them on M4, outside its M4 obstruction.
# Where a track of the layer above ran through the pins' far side, the
# router dropped its vias there and their M4 landings broke the spacing and
# end-of-line rules against the supply pins. Each macro is therefore moved
# by up to seven sites so that the nearest such track runs 6 nm outside the
# pin edge, which is where the routes of a clean macro stood.
proc place_on_grid {inst x y orientation origin pitch} {
    set x [expr {$origin + floor(($x - $origin) / $pitch + 1e-6) * $pitch}]

    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set pin_layer ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
    set above  [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set tracks [[$block findTrackGrid $above] getGridX]
    set offset [expr {double([lindex $tracks 0]) / $dbu}]
    set step   [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set width  [expr {double([$master getWidth]) / $dbu}]

    set best ""
    for {set sites 0} {$sites < 8} {incr sites} {
        set at [expr {$x + $sites * $pitch}]
        if {$orientation eq "MY"} {
            set edge [expr {$at + $width}]
            set gap  [expr {$step - fmod($edge - $offset + 1e-6, $step)}]
        } else {
            set edge $at
            set gap  [expr {fmod($edge - $offset + 1e-6, $step)}]
        }
        set miss [expr {abs($gap - 0.006)}]
        if {$best eq "" || $miss < $best_miss - 1e-6} {
            set best $at
            set best_miss $miss
        }
    }
    place_macro -macro_name [$inst getName] -location [list $best $y] -orientation $orientation
    return $best
}
set track 0.048

if {!$register_file_banks} {
    # Code buffer banks: 0 to 3 in the west column, pins east into the channel;
    # 4 to 7 in the east column, pins west into the channel
    set banks [macros_by_index $block fakeram_256x64 {g_bank\[(\d+)\]()}]
    set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
    set bank_pitch  [expr {($core_h - $bank_height - $track) / 3.0}]
    foreach bank $banks index {0 1 2 3 4 5 6 7} {
        set y [expr {$core_y0 + ($index % 4) * $bank_pitch}]
        if {$index < 4} {
            place_on_grid $bank $west_banks_x0 $y MY $core_x0 $site_width
        } else {
            place_on_grid $bank $east_banks_x0 $y R0 $core_x0 $site_width
        }
    }

    # Tag ways: one column at the north end of fetch control, against the west
    # bank column, pins west into the fetch logic
    set tags [macros_by_index $block fakeram7_64x28 {g_tag_copy\[(\d+)\]\.g_tag_way\[(\d+)\]}]
    set tag_width  [expr {double([[[lindex $tags 0] getMaster] getWidth]) / $dbu}]
    set tag_height [expr {double([[[lindex $tags 0] getMaster] getHeight]) / $dbu}]
    set tag_x [expr {$west_banks_x0 - 2 * $halo - $tag_width}]
    foreach tag $tags index {0 1 2 3 4 5 6 7} {
        place_on_grid $tag $tag_x [expr {$core_y1 - $track - ($index + 1) * $tag_height - $index * $halo}] R0 $core_x0 $site_width
    }

    # Page-version halves: two columns of two at the south end of fetch control
    set versions [macros_by_index $block fakeregfile_128x64 {g_copy\[(\d+)\]\.g_half\[(\d+)\]}]
    set version_width  [expr {double([[[lindex $versions 0] getMaster] getWidth]) / $dbu}]
    set version_height [expr {double([[[lindex $versions 0] getMaster] getHeight]) / $dbu}]
    foreach version $versions index {0 1 2 3} {
        set column [expr {$index / 2}]
        set x [expr {$west_banks_x0 - ($column + 1) * (2 * $halo + $version_width)}]
        set y [expr {$core_y0 + ($index % 2) * ($version_height + $halo)}]
        place_on_grid $version $x $y R0 $core_x0 $site_width
    }
} else {
    # Bank block: four sub-columns of five register files, A to D from west
    # to east. A (mirrored) and B face each other across the west channel and
    # hold banks 0 to 3, C (mirrored) and D across the east channel banks 4
    # to 7, half 0 west and half 1 east at one height. B's and C's backs are
    # one halo apart. Page-version copy 1, which the stitch decision reads,
    # takes the middle place of A and B, nearest fetch control, and copy 0
    # that of C and D.
    set banks    [macros_by_index $block fakeregfile_128x64 {g_bank\[(\d+)\]\.u_bank\.g_half\[(\d+)\]} skip]
    set versions [macros_by_index $block fakeregfile_128x64 {g_copy\[(\d+)\]\.g_half\[(\d+)\]} skip]
    set file_h     [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
    set file_pitch [expr {($core_h - $file_h - $track) / 4.0}]

    # Each sub-column starts from where the one west of it was placed
    set column_x(A) [expr {$fetch_x1 + $halo}]
    set column_x(A) [place_on_grid [lindex $versions 2] $column_x(A) [expr {$core_y0 + 2 * $file_pitch}] MY $core_x0 $site_width]
    set column_x(B) [expr {$column_x(A) + $file_w + 2 * $halo + $west_channel_w}]
    set column_x(B) [place_on_grid [lindex $versions 3] $column_x(B) [expr {$core_y0 + 2 * $file_pitch}] R0 $core_x0 $site_width]
    set column_x(C) [expr {$column_x(B) + $file_w + $halo}]
    set column_x(C) [place_on_grid [lindex $versions 0] $column_x(C) [expr {$core_y0 + 2 * $file_pitch}] MY $core_x0 $site_width]
    set column_x(D) [expr {$column_x(C) + $file_w + 2 * $halo + $east_channel_w}]
    set column_x(D) [place_on_grid [lindex $versions 1] $column_x(D) [expr {$core_y0 + 2 * $file_pitch}] R0 $core_x0 $site_width]

    set orientation(A) MY
    set orientation(B) R0
    set orientation(C) MY
    set orientation(D) R0
    set position 0
    foreach file $banks {
        set bank [expr {$position / 2}]
        set half [expr {$position % 2}]
        incr position
        set column [lindex {A B C D} [expr {2 * ($bank / 4) + $half}]]
        set place  [lindex {0 1 3 4} [expr {$bank % 4}]]
        place_on_grid $file $column_x($column) [expr {$core_y0 + $place * $file_pitch}] $orientation($column) $core_x0 $site_width
    }

    puts [format "Floorplan: sub-columns at x = %.3f, %.3f, %.3f and %.3f um, channels %.3f and %.3f um between halos" \
              $column_x(A) $column_x(B) $column_x(C) $column_x(D) \
              [expr {$column_x(B) - $column_x(A) - $file_w - 2 * $halo}] \
              [expr {$column_x(D) - $column_x(C) - $file_w - 2 * $halo}]]

    # Tag ways: one column in the middle third of fetch control, against
    # sub-column A as placed, pins west into the fetch logic. Its halo meets
    # A's, since a strip of row between them could take no supply stack.
    set tags [macros_by_index $block fakeram7_64x28 {g_tag_copy\[(\d+)\]\.g_tag_way\[(\d+)\]}]
    set tag_width  [expr {double([[[lindex $tags 0] getMaster] getWidth]) / $dbu}]
    set tag_height [expr {double([[[lindex $tags 0] getMaster] getHeight]) / $dbu}]
    set tag_x   [expr {$column_x(A) - 2 * $halo - $tag_width}]
    set tag_top [expr {$core_y0 + ($core_h + 8 * $tag_height + 7 * $halo) / 2.0}]
    foreach tag $tags index {0 1 2 3 4 5 6 7} {
        place_on_grid $tag $tag_x [expr {$tag_top - ($index + 1) * $tag_height - $index * $halo}] R0 $core_x0 $site_width
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard placement blockage round each macro; the tap step also cuts the
# rows there
foreach inst [concat $banks $tags $versions] {
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    set x0 [expr {max([$box xMin] - $pad, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $pad, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $pad, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $pad, [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port keeps a buffer of its own through the later repairs. Repair on
# global routes had rebuilt the logic behind rst_n onto the port's net,
# which the sign-off rule on port buffers fails.
set_opt_config -keep_port_buffers 1

