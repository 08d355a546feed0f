# ============================================================================
# hold_padding.tcl
# Hold ends before repair, and the ends that each hold buffer serves
# ============================================================================

# Two tables, for the question where the hold buffers of the layout go:
#
# - ENDS (tree stage, before hold repair): each timing end whose hold slack,
#   the worst of both corners, lies under SLACK_MAX, with its class and its
#   slack, as the flow's repair sees it (flow SDC, scan controls free, both
#   corners); the summary counts those under the margin apart;
# - BUFFERS (a later stage): each buffer of hold repair, with the kinds of
#   end that it serves, whether a port starts a path through it, and the
#   names of the data and macro ends that it serves.
#
# Classes of an end: a macro input, a scan input (SI), a data end whose worst
# hold path starts at an input port, a data end between registers.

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
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(SPEF)
        read_spef -corner slow $::env(SPEF)
        read_spef -corner fast $::env(SPEF)
    }
    default {
        error "PARASITICS is $::env(PARASITICS), not placement, global_route or extraction"
    }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]

source [file join [file dirname [info script]] hold_ends.tcl]

# ----------------------------------------------------------------------------
# Ends under the margin
# ----------------------------------------------------------------------------

if {$::env(TABLE) eq "ends"} {
    set count [write_hold_ends $::env(OUT) $::env(SLACK_MAX)]
    puts "Hold padding: $count ends under $::env(SLACK_MAX) ps"
    exit
}

# ----------------------------------------------------------------------------
# Hold buffers and the ends that they serve
# ----------------------------------------------------------------------------

if {$::env(TABLE) ne "buffers"} {
    error "TABLE is $::env(TABLE), not ends or buffers"
}

# Buffers of hold repair keep the name that the repair gives them
set out [open $::env(OUT) w]
puts $out "buffer,master,scan_ends,data_ends,macro_ends,output_ends,from_port,slack_ps,served"
set count 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} {
        error "hold buffer [$inst getName] has no output pin"
    }
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set served [dict create scan 0 data 0 macro 0 output 0]
    set names {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set class [hold_end_class $end]
        dict incr served $class
        if {$class in {data macro}} { lappend names [get_full_name $end] }
    }
    set from_port 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} { set from_port 1; break }
    }
    set slack [get_property $pin slack_min]
    puts $out [format "%s,%s,%d,%d,%d,%d,%d,%.2f,%s" [$inst getName] [[$inst getMaster] getName] \
                   {*}[dict values $served] $from_port [expr {$slack * 1.0}] [join [lsort $names] ";"]]
    incr count
}
close $out
puts "Hold padding: $count hold buffers"
