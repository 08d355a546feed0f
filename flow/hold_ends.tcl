# ============================================================================
# hold_ends.tcl
# Classes of hold ends and a table of those under a slack, for the hold
# measurements (hold_padding.tcl, hold_probe.tcl)
# ============================================================================

# Class of a timing end: an output port, a macro input, a scan input (SI),
# or a data end; a data end whose worst hold path starts at an input port
# is an input end.
proc hold_end_class {pin {start ""}} {
    if {[get_property $pin is_port]} { return output }
    set ref [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $ref]} { return macro }
    if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
    if {$start ne "" && [get_property $start is_port]} { return input }
    return data
}

# Each end whose hold slack, the worst of both corners, lies under the given
# slack: end, class, startpoint kind, slack in ps and the corner, into FILE.
# Returns the number of ends written.
proc write_hold_ends {file slack_max} {
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $slack_max] {
            set end   [get_property $path endpoint]
            set name  [get_full_name $end]
            set slack [get_property $path slack]

            # The search takes ends up to the reach itself; one that the table
            # would print at the reach is left out, as the summary expects
            if {[format %.2f $slack] >= $slack_max} continue
            if {[dict exists $ends $name] && [lindex [dict get $ends $name] 2] <= $slack} continue
            set start [get_property $path startpoint]
            set start_kind [expr {[get_property $start is_port] ? "port" : "register"}]
            dict set ends $name [list [hold_end_class $end $start] $start_kind $slack $corner]
        }
    }
    set out [open $file w]
    puts $out "end,class,start,slack_ps,corner"
    dict for {name entry} $ends {
        lassign $entry class start_kind slack corner
        puts $out [format "%s,%s,%s,%.2f,%s" $name $class $start_kind $slack $corner]
    }
    close $out
    return [dict size $ends]
}
