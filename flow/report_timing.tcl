# ============================================================================
# report_timing.tcl
# Placed setup timing by unit at the slow corner
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Units are the first two instance levels, as in the synthesis cell count
proc unit_of {pin} {
    set path [split [string map {\\ {}} [get_full_name [$pin instance]]] .]
    if {[llength $path] <= 1} { return (top) }
    join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] .
}

set report [open $::env(REPORT) w]
set period $::env(CLK_PERIOD)
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# ----------------------------------------------------------------------------
# Worst endpoints by unit
# ----------------------------------------------------------------------------

# Endpoints within 100 ps of failing, so that the 770 MHz run shows what the
# 800 MHz one will need
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
              -slack_max 100 -sort_by_slack]
set failing 0
foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set finish [get_property $end endpoint]
    set unit   [unit_of $finish]
    if {![info exists worst($unit)]} {
        set worst($unit) [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $finish]]
        set count($unit) 0
        set negative($unit) 0.0
    }
    incr count($unit)
    if {$slack < 0} {
        incr failing
        set negative($unit) [expr {$negative($unit) + $slack}]
    }
}

puts $report [format "Timing: clk %.1f ps, WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
                  $period [expr {min(0.0, $wns)}] $tns $failing]
puts $report [format "Timing: worst slack %.1f ps" $wns]
puts $report ""
puts $report [format "%-28s %9s %9s %10s  %s" unit worst_ps near_100 tns_ps "worst path (start -> end)"]
foreach unit [lsort -command {apply {{a b} {
        upvar worst worst
        expr {[lindex $worst($a) 0] < [lindex $worst($b) 0] ? -1 : 1}
    }}} [array names worst]] {
    lassign $worst($unit) slack start finish
    puts $report [format "%-28s %9.1f %9d %10.1f  %s -> %s" $unit $slack $count($unit) $negative($unit) $start $finish]
}
puts $report ""
close $report

# The worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $::env(REPORT)
