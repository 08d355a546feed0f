# ============================================================================
# layout_image.tcl
# Picture of the macros, placed cells and pins
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Name pattern, highlight group, legend colour and legend text. The first
# matching pattern wins. The legend colours of the dark groups are lighter
# than their fill so that the text can be read on black.
set units {
    spare_*                    6 #a040a0 "spare cells"
    u_front.u_code_buffer.*    2 cyan    u_front.u_code_buffer
    u_front.*                  1 yellow  u_front
    u_back.u_predecode.*       0 green   u_back.u_predecode
    u_back.u_boundary_marker.* 3 magenta u_back.u_boundary_marker
    u_back.u_trace_buffer.*    4 red     u_back.u_trace_buffer
    u_back.u_cut_control.*     4 red     u_back.u_cut_control
    u_back.*                   5 #00a000 "u_back, top level and buffers"
    *                          5 #00a000 ""
}
set macro_group 7

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Bank columns from the code buffer banks on either side of the middle, or
# the block of register-file sub-columns
set west_x0 $die_x1
set west_x1 0.0
set east_x0 $die_x1
set east_x1 0.0
set block_x0 $die_x1
set block_x1 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {$master eq "fakeregfile_128x64" && [regexp {g_bank} [$inst getName]]} {
        set block_x0 [expr {min($block_x0, $x0)}]
        set block_x1 [expr {max($block_x1, $x1)}]
    }
    if {$master ne "fakeram_256x64"} continue
    if {$x1 < $die_x1 / 2} {
        set west_x0 [expr {min($west_x0, $x0)}]
        set west_x1 [expr {max($west_x1, $x1)}]
    } else {
        set east_x0 [expr {min($east_x0, $x0)}]
        set east_x1 [expr {max($east_x1, $x1)}]
    }
}
if {$block_x1 > $block_x0} {
    set regions [list \
        fetch        $core_x0  $block_x0 \
        "bank block" $block_x0 $block_x1 \
        decode       $block_x1 $core_x1]
} else {
    set regions [list \
        fetch   $core_x0 $west_x0 \
        banks   $west_x0 $west_x1 \
        channel $west_x1 $east_x0 \
        banks   $east_x0 $east_x1 \
        decode  $east_x1 $core_x1]
}

# Macros are one highlight group and carry a label by master
set macro_labels {
    fakeram_256x64     "256x64"
    fakeram7_64x28     "tag"
    fakeregfile_128x64 "rf"
}

# Layers of the signal pins
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend pin_layers $layer
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Spares in use, from the list of make spares when there is one
set ::used_spares {}
if {[info exists ::env(SPARE_LIST)] && [file exists $::env(SPARE_LIST)]} {
    set listing [open $::env(SPARE_LIST)]
    gets $listing
    while {[gets $listing line] >= 0} {
        if {[lindex $line end] ne "free"} { lappend ::used_spares [lindex $line 0] }
    }
    close $listing
}

proc draw {} {
    global block units macro_group regions pin_layers die_x1 die_y1 dbu

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true

    # Standard cells are drawn through their highlight groups alone. Their
    # grey outlines would make the file about half as large again.
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set name [$inst getName]
        if {[$master isBlock]} {
            gui::highlight_inst $name $macro_group
            continue
        }
        foreach {pattern group color text} $units {
            if {[string match $pattern $name]} {
                gui::highlight_inst $name $group
                break
            }
        }
    }

    # Pin markers are drawn with the pin names, in the colour of the pin
    # layer, and only for nets that are shown. The wires stay hidden.
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Pin Names" visible true
    foreach layer $pin_layers {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color white
    }

    # Macro labels by master
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::macro_labels $master]} continue
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -color white -size 7 [dict get $::macro_labels $master]
    }

    # Region names above the north pins
    foreach {text x0 x1} $regions {
        add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$die_y1 + 9}]] \
            -color white -size 9 $text
    }

    # Spare clusters, and the spares that a change has wired
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_[a-z]+\d+_TIELOx1$} $name]} continue
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -color white -size 7 "+"
    }
    foreach name $::used_spares {
        set box [[$block findInst $name] getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -color orange -size 12 "x"
    }

    # Legend east of the die
    set x [expr {$die_x1 + 14}]
    set y [expr {$die_y1 - 4}]
    add_label -position [list $x $y] -anchor "left center" -color white -size 9 [$block getName]
    set legend {}
    foreach {pattern group color text} $units {
        if {$text ne ""} { lappend legend $color $text }
    }
    lappend legend white "+ spare cluster" orange "x spare in use" #6060ff macros
    foreach {master label} $::macro_labels {
        lappend legend #6060ff "  $label: $master"
    }
    lappend legend white "signal pins"
    foreach {color text} $legend {
        set y [expr {$y - 8}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size 9 $text
    }

    # At 0.32 um a pixel the file stays under 400 KB. At finer steps the
    # texture of the placement does not compress.
    save_image -resolution 0.32 -area [list -12 -12 [expr {$die_x1 + 88}] [expr {$die_y1 + 16}]] \
        $::env(PNG)
}
gui::show draw false
