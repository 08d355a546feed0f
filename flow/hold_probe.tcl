# ============================================================================
# hold_probe.tcl
# The global-route stage replayed up to its hold repair, for measurement
# ============================================================================

# Run by the flow's 'run' target on a scratch copy of the tree stage's
# database (make hold-probe). The stage's own steps, as the flow's
# global_route.tcl runs them, up to its timing repair; then setup repair
# alone, a table of the hold ends, the hold repair with HOLD_PROBE_ARGS
# (after a delay cell on each end pin named in HOLD_PROBE_PAD, if set), and
# a table of the hold ends again. Nothing is written back to the flow.
#
# Out: $HOLD_PROBE_OUT.before.csv and .after.csv (ends under
# HOLD_PROBE_REACH ps), and a line 'Hold probe: ...' in the log. The delay
# cells of HOLD_PROBE_PAD are not counted among the hold buffers added; the
# 15 or so that setup repair adds ahead of the hold repair are not either.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] hold_ends.tcl]

# The stage's steps up to its timing repair
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(HOLD_PROBE_OUT).congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

# Setup repair alone; the flow's one call repairs setup, then hold
repair_timing_helper -setup
write_hold_ends $::env(HOLD_PROBE_OUT).before.csv $::env(HOLD_PROBE_REACH)
set before [hold_buffer_count]

# A delay cell on each named end pin, ahead of the hold repair
set padded 0
if {[info exists ::env(HOLD_PROBE_PAD)] && $::env(HOLD_PROBE_PAD) ne ""} {
    set pad [open $::env(HOLD_PROBE_PAD)]
    foreach name [split [string trim [read $pad]] "\n"] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            error "HOLD_PROBE_PAD names $name, which is no pin"
        }
        insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_PROBE_PAD_CELL) \
            -buffer_name probe_pad_$padded -net_name probe_pad_net_$padded
        incr padded
    }
    close $pad
    detailed_placement
    estimate_parasitics -global_routing
}

repair_timing_helper -hold {*}$::env(HOLD_PROBE_ARGS)
write_hold_ends $::env(HOLD_PROBE_OUT).after.csv $::env(HOLD_PROBE_REACH)
puts [format "Hold probe: %d ends given a delay cell, %d hold buffers added" \
          $padded [expr {[hold_buffer_count] - $before}]]
