# ============================================================================
# eco_forecast.tcl
# Touch forecast of the 800 MHz timing ECO
# ============================================================================

set period_ps   1250.0
set touch_share 0.03

# What an SLVT twin saves of a cell's delay at the slow corner. The kit's
# Liberty gives 15 to 18% from LVT and 32 to 38% from RVT, and the lower ends
# are taken.
set swap_gain [dict create L 0.15 R 0.32]

# ----------------------------------------------------------------------------
# Routed database at the ECO's period
# ----------------------------------------------------------------------------

if {[catch {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::clock_tree_built 1
    set ::env(CLK_PERIOD) $period_ps
    read_sdc $::env(SDC)
} message]} {
    puts "CHECK eco_forecast FAIL could not load the database: $message"
    exit 1
}

set period [get_property [get_clocks clk] period]
if {abs($period - $period_ps) > 0.01} {
    puts "CHECK eco_forecast FAIL clk is timed at $period ps, not $period_ps"
    exit 1
}

# Instances that an ECO could touch: macros and logic cells, no fill or taps
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]]} continue
    incr instances
}
set limit [expr {int(floor($touch_share * $instances))}]

# ----------------------------------------------------------------------------
# Failing endpoints and their touches
# ----------------------------------------------------------------------------

# A path's cells gain by swapping to SLVT, largest delay first, until the
# slack is recovered. A path that swaps can't close is counted at all of its
# cells, for sizing and buffering.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max 0 -sort_by_slack]
set rows {}
set touched [dict create]
set tns 0.0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set tns [expr {$tns + $slack}]

    # Delay of each cell on the path, from the arrivals at its pins
    set cells {}
    set last_arrival 0.0
    set last_inst ""
    foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst    ""
        if {![get_property $pin is_port]} {
            set inst [get_full_name [$pin instance]]
        }
        if {$inst ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_property [$pin instance] ref_name]
            set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
            if {$last_inst eq $inst} {
                set delay [expr {$arrival - $last_arrival}]
            } elseif {[llength $clock_pin] == 1} {
                set delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
            } else {
                set delay 0.0
            }
            lappend cells [list $inst $cell $delay]
        }
        set last_arrival $arrival
        set last_inst $inst
    }

    # SLVT swaps, best first
    set candidates {}
    foreach entry $cells {
        lassign $entry inst cell delay
        if {![regexp {^(.*)_(L|R)$} $cell -> base flavour]} continue
        if {![llength [get_lib_cells -quiet */${base}_SL]]} continue
        lappend candidates [list $inst [expr {$delay * [dict get $swap_gain $flavour]}]]
    }
    set needed [expr {-$slack}]
    set gained 0.0
    set chosen {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        if {$gained >= $needed} break
        lassign $candidate inst gain
        lappend chosen $inst
        set gained [expr {$gained + $gain}]
    }
    set note ""
    if {$gained < $needed} {
        set chosen [lmap entry $cells { lindex $entry 0 }]
        set note "swaps short by [format %.1f [expr {$needed - $gained}]] ps, whole path"
    }
    foreach inst $chosen {
        dict set touched $inst 1
    }
    lappend rows [list [get_full_name [get_property $end endpoint]] $slack [llength $cells] \
                      [llength $candidates] [llength $chosen] $note]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [dict size $touched]
set summed [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 4 }]]

set report [open $::env(REPORT) w]
set header [format "%-60s %9s %6s %8s %7s  %s" endpoint slack_ps cells not_slvt touches note]
puts $report $header
foreach row $rows {
    lassign $row endpoint slack cells candidates touches note
    puts $report [format "%-60s %9.1f %6d %8d %7d  %s" $endpoint $slack $cells $candidates $touches $note]
}
puts $report ""
puts $report [format "%d failing endpoints at %.0f ps, TNS %.1f ps" [llength $rows] $period_ps $tns]
puts $report [format "%d touches forecast (%d summed over paths), limit %d (3%% of %d instances)" \
                  $total $summed $limit $instances]
close $report

puts $header
foreach row [lrange $rows 0 19] {
    lassign $row endpoint slack cells candidates touches note
    puts [format "%-60s %9.1f %6d %8d %7d  %s" $endpoint $slack $cells $candidates $touches $note]
}
if {[llength $rows] > 20} {
    puts "... [expr {[llength $rows] - 20}] more in $::env(REPORT)"
}

set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK eco_forecast %s %d touches for %d failing endpoints at %.0f ps (limit %d, 3%% of %d instances)" \
          $verdict $total [llength $rows] $period_ps $limit $instances]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
