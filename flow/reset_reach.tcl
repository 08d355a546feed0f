# ============================================================================
# reset_reach.tcl
# Endpoints reached from the reset pins in one mode
# ============================================================================

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)

# The routed database's own extraction, for both corners
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Endpoints by reset pin
# ----------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -data_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc endpoint_kind {pin} {
    upvar register_pins register_pins
    if {[get_property $pin is_port]} { return port }
    if {[dict exists $register_pins [get_full_name $pin]]} { return register }
    return [get_property [get_property $pin instance] ref_name]
}

# How the worst path to an end is timed: by an exception's bound, by the
# capturing register or clock gate, or against an output delay
proc timed_by {end} {
    foreach {test name} {is_unconstrained none is_path_delay max_delay is_output_delay output_delay
                         is_gated_clock clock_gate is_check check} {
        if {[$end $test]} { return $name }
    }
    return other
}

# Hold paths from the pins that a false path removes are left out, so their
# ends show no hold slack
set rows {}
foreach port {rst_n reg_rst_n} {
    set hold {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay min -unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        dict set hold [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set pin  [get_property $end endpoint]
        set name [get_full_name $pin]
        set setup [expr {[$end is_unconstrained] ? "-" : [format %.1f [get_property $end slack]]}]
        set hold_slack [expr {[dict exists $hold $name] ? [format %.1f [dict get $hold $name]] : "-"}]
        lappend rows [list $port $name [endpoint_kind $pin] [timed_by $end] $setup $hold_slack]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set mode   $::env(MODE)
set report [open $::env(REPORT) w]
puts $report "Reset reach, $mode mode ([file tail $::env(SDC)])"
puts $report ""

set counts {}
foreach row $rows {
    lassign $row port name kind timing
    dict incr counts "$port $kind $timing"
}
puts $report [format "%-10s %-20s %-13s %6s" pin kind timed_by ends]
foreach key [lsort [dict keys $counts]] {
    lassign $key port kind timing
    puts $report [format "%-10s %-20s %-13s %6d" $port $kind $timing [dict get $counts $key]]
}
puts $report ""

puts $report [format "%-6s %-10s %-20s %-13s %10s %10s  %s" mode pin kind timed_by setup_ps hold_ps endpoint]
foreach row [lsort -index 0 -decreasing [lsort -index 1 $rows]] {
    lassign $row port name kind timing setup hold_slack
    puts $report [format "%-6s %-10s %-20s %-13s %10s %10s  %s" $mode $port $kind $timing $setup $hold_slack $name]
}
close $report
