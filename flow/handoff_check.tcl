# ============================================================================
# handoff_check.tcl
# Checks of one database's hand-off views
# ============================================================================

read_db $::env(ODB)

set db       [ord::get_db]
set block    [ord::get_db_block]
set top      [$block getName]
set views    $::env(VIEWS)
set corners  {ss tt ff}
set modes    {func shift}
set failures 0
set report   [open $::env(REPORT) w]

proc line {text} {
    puts $::report $text
    puts $text
}

proc check {name passed detail} {
    line [format "Check: %-26s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} { incr ::failures }
}

proc read_text {path} {
    if {![file exists $path]} { return "" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc sample {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} { lappend shown "..." }
    return [join $shown ", "]
}

line "Views of $::env(ODB), clk period $::env(CLK_PERIOD) ps"

# ----------------------------------------------------------------------------
# Ports of the database
# ----------------------------------------------------------------------------

set inputs  {}
set outputs {}
set unread  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
        lappend unread [$bterm getName]
    }
    switch [$bterm getIoType] {
        INPUT   { lappend inputs  [$bterm getName] }
        OUTPUT  { lappend outputs [$bterm getName] }
        default { lappend inputs  [$bterm getName]; lappend outputs [$bterm getName] }
    }
}
set ports   [lsort [concat $inputs $outputs]]
set clocks  {clk reg_clk}
set held    {scan_en test_mode}
set timed_inputs [lmap name $inputs { if {$name in [concat $clocks $held $unread]} continue; set name }]

line "      [llength $inputs] inputs, [llength $outputs] outputs, [llength $unread] inputs unread ([sample $unread])"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set files [list $top.gds $top.lef $top.v]
foreach corner $corners { lappend files ${top}_$corner.spef ${top}_$corner.lib }
foreach mode $modes { lappend files ${top}_$mode.sdc }

set missing [lmap file $files {
    if {[file exists $views/$file] && [file size $views/$file] > 0} continue
    set file
}]
check files [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $files] views"}]
foreach file $files {
    if {[file exists $views/$file]} {
        line [format "      %-28s %12d bytes" $file [file size $views/$file]]
    }
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Compared in blocks, to keep two layouts out of memory
set same [expr {[file exists $views/$top.gds] && [file size $views/$top.gds] == [file size $::env(GDS_SOURCE)]}]
if {$same} {
    set copy   [open $views/$top.gds rb]
    set source [open $::env(GDS_SOURCE) rb]
    while {$same && ![eof $copy]} {
        set same [expr {[read $copy 4194304] eq [read $source 4194304]}]
    }
    close $copy
    close $source
}
check gds_copy $same "against $::env(GDS_SOURCE)"

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

set master NULL
if {[file exists $views/$top.lef]} {
    read_lef -library $views/$top.lef
    set master [$db findMaster $top]
}
if {$master eq "NULL"} {
    check lef_macro 0 "no macro $top"
} else {
    set die    [$block getDieArea]
    set width  [$master getWidth]
    set height [$master getHeight]
    check lef_size [expr {$width == [$die dx] && $height == [$die dy]}] \
        [format "%.3f x %.3f um" [expr {double($width) / [$block getDbUnitsPerMicron]}] \
             [expr {double($height) / [$block getDbUnitsPerMicron]}]]

    set pins        {}
    set off_edge    {}
    set side_count  {}
    set side_layers {}
    set supplies    {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set sides  {}
        set count  0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend layers [$layer getName]
                incr count
                if {[$box xMin] == 0}       { lappend sides west }
                if {[$box xMax] == $width}  { lappend sides east }
                if {[$box yMin] == 0}       { lappend sides south }
                if {[$box yMax] == $height} { lappend sides north }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] $layers $count]
            continue
        }
        lappend pins $name
        set sides [lsort -unique $sides]
        if {[llength $sides] != 1} {
            lappend off_edge $name
            continue
        }
        dict incr side_count $sides
        dict lappend side_layers $sides {*}$layers
    }
    set pins  [lsort $pins]
    set lost  [lmap name $ports { if {$name in $pins} continue; set name }]
    set extra [lmap name $pins { if {$name in $ports} continue; set name }]
    check lef_pins [expr {![llength $lost] && ![llength $extra]}] \
        "[llength $pins] signal pins, [llength $ports] ports in the database[expr {[llength $lost] ? ", missing [sample $lost]" : ""}][expr {[llength $extra] ? ", unknown [sample $extra]" : ""}]"
    check lef_pins_on_edge [expr {![llength $off_edge]}] \
        [expr {[llength $off_edge] ? "off the edge: [sample $off_edge]" : "every signal pin touches one die edge"}]
    foreach side {west east north south} {
        if {[dict exists $side_count $side]} {
            line [format "      %-6s %5d pins on %s" $side [dict get $side_count $side] \
                      [join [lsort -unique [dict get $side_layers $side]] ", "]]
        }
    }

    set grid_ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
    dict for {name supply} $supplies {
        lassign $supply use layers count
        line [format "      %-6s %-6s %3d shapes on %s" $name $use $count [join $layers ", "]]
        if {$layers ne "M9"} { set grid_ok 0 }
    }
    check lef_supply_pins $grid_ok "VDD and VSS on M9 only"

    set obstructed {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { lappend obstructed [[$box getTechLayer] getName] }
    }
    set obstructed [lsort -unique $obstructed]
    check lef_obstructions [expr {[llength $obstructed] > 0}] "on [join $obstructed {, }]"
}

# ----------------------------------------------------------------------------
# Liberty timing views
# ----------------------------------------------------------------------------

# Arcs by pin, each keyed by type, related pin and early or late, with the
# first entry of its delay or constraint table
proc liberty_arcs {path} {
    set arcs   {}
    set clocks {}
    set pin    ""
    set key    ""
    set early  0
    set type   ""
    set related ""
    set channel [open $path]
    while {[gets $channel text] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $text -> pin]} continue
        if {[regexp {^\s*clock : true} $text]} { lappend clocks $pin; continue }
        if {[regexp {^\s*timing\(\)} $text]} { set early 0; set type ""; set related ""; continue }
        if {[regexp {^\s*related_pin : "([^"]+)"} $text -> related]} continue
        if {[regexp {^\s*timing_type : (\w+)} $text -> type]} continue
        if {[regexp {^\s*sdf_cond} $text]} { set early 1; continue }
        if {[regexp {^\s*(cell_rise|rise_constraint)\(} $text]} {
            set key [list $type $related [expr {$early ? "early" : "late"}]]
            continue
        }
        if {$key ne "" && [regexp {values\("([-0-9.e]+)} $text -> value]} {
            dict set arcs $pin $key $value
            set key ""
        }
    }
    close $channel
    return [list $arcs $clocks]
}

proc first_arc {arcs pin type} {
    if {![dict exists $arcs $pin]} { return "" }
    dict for {key value} [dict get $arcs $pin] {
        if {[lindex $key 0] eq $type && [lindex $key 2] eq "late"} { return $value }
    }
    return ""
}

foreach corner $corners {
    set path $views/${top}_$corner.lib
    if {![file exists $path]} continue
    set library ${top}_$corner
    read_liberty $path
    set cells [get_lib_cells -quiet $library/*]
    check "liberty_${corner}_cell" [expr {[llength $cells] == 1 && [get_name [lindex $cells 0]] eq $top}] \
        "[llength $cells] cell in $library"

    lassign [liberty_arcs $path] arcs clock_pins
    set arcs_$corner $arcs
    check "liberty_${corner}_clocks" [expr {"clk" in $clock_pins && "reg_clk" in $clock_pins}] \
        "clock pins [join $clock_pins {, }]"

    set untimed {}
    foreach name $outputs {
        if {[first_arc $arcs $name rising_edge] eq ""} { lappend untimed $name }
    }
    foreach name $timed_inputs {
        if {[first_arc $arcs $name setup_rising] eq "" || [first_arc $arcs $name hold_rising] eq ""} {
            lappend untimed $name
        }
    }
    set groups [tcl::mathop::+ {*}[lmap {pin keys} $arcs { dict size $keys }]]
    check "liberty_${corner}_arcs" [expr {![llength $untimed]}] \
        "$groups timing groups[expr {[llength $untimed] ? ", none at [sample $untimed]" : ", every output and read input"}]"

    set minimum [first_arc $arcs clk minimum_period]
    regexp {nom_voltage : ([0-9.]+)} [read_text $path] -> voltage
    line [format "      %s: nominal %s V, clk minimum period %s ps" $corner $voltage $minimum]
}

# Clock-to-output must fall from the slow to the fast corner on every output.
# A view written with two corners loaded breaks this.
if {[info exists arcs_ss] && [info exists arcs_tt] && [info exists arcs_ff]} {
    set disordered {}
    foreach name $outputs {
        set delays [lmap corner $corners { first_arc [set arcs_$corner] $name rising_edge }]
        lassign $delays slow typical fast
        if {"" in $delays || !($slow > $typical && $typical > $fast)} { lappend disordered $name }
    }
    check liberty_corner_order [expr {![llength $disordered]}] \
        [expr {[llength $disordered] ? "out of order: [sample $disordered]" : "clock-to-output SS > TT > FF on [llength $outputs] outputs"}]

    line "      first table entry of the late arcs (ps): SS, TT, FF"
    foreach {name type} {window_valid rising_edge invalidate_valid rising_edge redirect_ready rising_edge
                         csr_ack rising_edge window_ready setup_rising redirect_valid setup_rising
                         fill_data[0] setup_rising csr_req setup_rising window_ready hold_rising
                         redirect_valid hold_rising fill_data[0] hold_rising} {
        set values [lmap corner $corners { first_arc [set arcs_$corner] $name $type }]
        line [format "      %-18s %-13s %s" $name $type [join $values ", "]]
    }
}

# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

# Routed nets, and the nets of unread inputs, which have a pin and no wire
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
set extracted [expr {$routed + [llength $unread]}]

set texts {}
foreach corner $corners {
    set text [read_text $views/${top}_$corner.spef]
    set nets [regexp -all -line {^\*D_NET } $text]
    set named [regexp -line "^\\*DESIGN \"$top\"" $text]
    check "spef_$corner" [expr {$named && $nets == $extracted}] \
        "$nets nets, $routed routed nets and [llength $unread] unread inputs in the database"
    lappend texts $text
}
# The platform has one set of extraction rules, so a difference means that
# the files come from different databases
set equal [expr {[lindex $texts 0] eq [lindex $texts 1] && [lindex $texts 1] eq [lindex $texts 2]}]
check spef_corners_equal $equal "SS, TT and FF files [expr {$equal ? "identical" : "differ"}]"
unset texts

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set logic 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr logic
    }
}
set text [read_text $views/$top.v]
set written [regexp -all -line {^ [A-Za-z]\w* \S+ +\(} $text]
set modules [regexp -all -line "^module $top " $text]
check netlist [expr {$modules == 1 && $written == $logic}] "$written instances, $logic in the database without taps and fill"
unset text

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

foreach mode $modes {
    set text [read_text $views/${top}_$mode.sdc]
    set expected [dict create clk [expr {$mode eq "func" ? $::env(CLK_PERIOD) : 10000.0}] reg_clk 10000.0]
    set wrong {}
    dict for {clock period} $expected {
        if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> found] || abs($found - $period) > 0.001} {
            lappend wrong $clock
        }
    }
    check "sdc_${mode}_clocks" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "wrong or missing: [join $wrong {, }]" : "clk [dict get $expected clk] ps, reg_clk 10000 ps"}]

    set delays {}
    foreach {-> command side name} [regexp -all -line -inline \
            {^(set_input_delay|set_output_delay) .*-(max|min) .*\[get_ports \{([^\}]+)\}\]$} $text] {
        dict set delays "$command $side $name" 1
    }
    set bare {}
    foreach name $timed_inputs {
        foreach side {max min} {
            if {![dict exists $delays "set_input_delay $side $name"]} { lappend bare $name }
        }
    }
    foreach name $outputs {
        foreach side {max min} {
            if {![dict exists $delays "set_output_delay $side $name"]} { lappend bare $name }
        }
    }
    set bare [lsort -unique $bare]
    check "sdc_${mode}_ports" [expr {![llength $bare]}] \
        [expr {[llength $bare] ? "no delay at [sample $bare]" : "[llength $timed_inputs] inputs and [llength $outputs] outputs with both delays"}]

    set value [expr {$mode eq "func" ? 0 : 1}]
    set cases [llength [lmap name $held {
        if {![regexp "set_case_analysis $value \\\[get_ports \\{$name\\}\\\]" $text]} continue
        set name
    }]]
    set drivers [regexp -all -line {^set_driving_cell } $text]
    check "sdc_${mode}_controls" [expr {$cases == 2 && $drivers == [llength $inputs]}] \
        "scan_en and test_mode at $value, $drivers inputs with a driving cell"
    unset text
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

line "Check: $failures failed"
close $report
if {$failures} {
    error "$failures hand-off checks failed"
}
