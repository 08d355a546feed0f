# ============================================================================
# pins_spread.tcl
# North and south pins spread along their edges
# ============================================================================

# The pins of the two short edges are fixed at even spacing over the core's
# width, in the order of the mean x of the cells that each one serves after
# the first global placement. The pin placer then places the west and east
# edges alone, in the interface regions of pins.tcl.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set grid  [$block findTrackGrid $layer]
set track_x0    [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_x0}]
set pin_width   [expr {[$layer getWidth]}]
set pin_depth   [expr {round(0.084 * $dbu)}]

proc served_x {bterm} {
    set sum 0.0
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

foreach {edge patterns y} [list \
        north {csr_* reg_clk reg_rst_n} [expr {[$die yMax] - $pin_depth / 2}] \
        south {clk rst_n scan_en test_mode scan_in* scan_out*} [expr {[$die yMin] + $pin_depth / 2}]] {
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins [list $name [served_x $bterm]]
                break
            }
        }
    }
    set pins [lsort -real -index 1 $pins]
    set step [expr {double([$core dx]) / [llength $pins]}]
    foreach entry $pins index [lsearch -all $pins *] {
        set x [expr {[$core xMin] + ($index + 0.5) * $step}]
        set x [expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}]
        place_pin -pin_name [lindex $entry 0] -layer $::env(IO_PLACER_V) \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_depth) / $dbu}]]
    }
    puts [format "Pins: %d %s pins spread %.2f um apart" [llength $pins] $edge [expr {$step / $dbu}]]
}
