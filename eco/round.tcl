# ============================================================================
# round.tcl
# One timing ECO round on the routed database
# ============================================================================

set round   $::env(ECO_ROUND)
set moves   $::env(ECO_MOVES)
set report  [open $::env(ECO_REPORT) w]
set eco_dir [file dirname $::env(ECO_REPORT)]

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

# Scan controls stay free as in the layout flow, so that one session times
# the functional and the shift paths
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/global_route.tcl

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(ECO_SPEF)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc line {text} {
    upvar #0 report report
    puts $report $text
    puts "ECO: $text"
}

# The worst paths over all groups, one an endpoint
proc sorted_paths {side corner count} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1]
    set paths [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths]
    lrange $paths 0 [expr {$count - 1}]
}

proc slack_figures {label} {
    foreach corner $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach end $ends {
                set tns [expr {$tns + [get_property $end slack]}]
            }
            set worst [lindex [sorted_paths $side $corner 1] 0]
            line [format "%-7s %-6s %-5s WNS %8.1f ps  TNS %9.1f ps  %5d failing endpoints" \
                      $label $check $corner [get_property $worst slack] $tns [llength $ends]]
        }
    }
}

# The unit of a cell or pin: the first two levels of its instance's hierarchy
proc unit_of {name} {
    set levels [lrange [split [lindex [split [string map {\\ {}} $name] /] 0] .] 0 end-1]
    if {![llength $levels]} { return top }
    join [lrange $levels 0 1] .
}

# Slack at 1.2987 ns beside each path: between registers the period alone
# moves, so it is the slack plus the difference of the periods
proc worst_paths {label count} {
    set index 0
    foreach path [sorted_paths max slow $count] {
        incr index
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set slack [get_property $path slack]
        set base  [expr {[get_property $start is_port] || [get_property $end is_port] ? "port" :
                         [format "%7.1f" [expr {$slack + 1298.7 - $::env(CLK_PERIOD)}]]}]
        line [format "%-7s path %2d  slack %7.1f ps (%s ps at 1298.7)  %s -> %s  %s" $label $index \
                  $slack $base [unit_of [get_full_name $start]] [unit_of [get_full_name $end]] \
                  "[get_full_name $start] -> [get_full_name $end]"]
    }
}

# Failing endpoints by the units that their worst paths join
proc failing_classes {label} {
    set classes {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set class "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
        dict lappend classes $class [get_property $path slack]
    }
    dict for {class slacks} $classes {
        line [format "%-7s class %-60s %3d endpoints, worst %7.1f ps" $label $class [llength $slacks] \
                  [lindex [lsort -real $slacks] 0]]
    }
}

# Master and place of every cell that counts: no fill, tap or decap
proc counted_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
            [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Cell name without its threshold voltage suffix
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Touches against the database of an earlier round
proc touches {before after} {
    set sized 0
    set swapped 0
    set added 0
    set moved 0
    set removed 0
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        lassign [dict get $before $name] old_master old_x old_y
        lassign $entry new_master new_x new_y
        if {$old_master ne $new_master} {
            if {[footprint $old_master] eq [footprint $new_master]} {
                incr swapped
            } else {
                incr sized
            }
        } elseif {$old_x != $new_x || $old_y != $new_y} {
            incr moved
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} { incr removed }
    }
    list $sized $swapped $added $moved $removed
}

proc slvt_share {cells} {
    set slvt 0
    dict for {name entry} $cells {
        if {[string match *_SL [lindex $entry 0]]} { incr slvt }
    }
    format "%.2f%% (%d of %d cells)" [expr {100.0 * $slvt / [dict size $cells]}] $slvt [dict size $cells]
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

line "round $round, moves: $moves"
slack_figures before
worst_paths before 10
failing_classes before

set before [counted_cells]

# The frozen start's cells, written by the first round
proc write_cells {path cells} {
    set file [open $path w]
    dict for {name entry} $cells {
        puts $file [list $name {*}$entry]
    }
    close $file
}
proc read_cells {path} {
    set cells {}
    set file [open $path]
    while {[gets $file text] >= 0} {
        dict set cells [lindex $text 0] [lrange $text 1 end]
    }
    close $file
    return $cells
}
if {![file exists $::env(ECO_START_CELLS)]} {
    write_cells $::env(ECO_START_CELLS) $before
}
set start [read_cells $::env(ECO_START_CELLS)]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement and routing follow the edits made from here on
source $::env(ECO_EDITS_TCL)
begin_edits

# The clock tree stays as it is: its nets and the cells that drive them
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
line "clock tree held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# No logic is rebuilt, copied or taken out
set setup_options [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
                       -skip_buffer_removal -skip_last_gasp -verbose]
foreach move $moves {
    switch $move {
        size {
            repair_timing {*}$setup_options -skip_buffering
        }
        buffer {
            repair_timing {*}$setup_options
        }
        hold {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        }
        default {
            error "unknown ECO move $move"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------

finish_edits

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

set after [counted_cells]
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        line "changed $name: added as [lindex $entry 0]"
    } elseif {[dict get $before $name] ne $entry} {
        line "changed $name: [lindex [dict get $before $name] 0] -> [lindex $entry 0]"
    }
}
lassign [touches $before $after] sized swapped added moved removed
set round_total [expr {$sized + $swapped + $added + $moved + $removed}]

slack_figures after
worst_paths after 10
failing_classes after
line [format "touched in round %s: %d (sized %d, Vt swapped %d, added %d, moved %d, removed %d)" \
          $round $round_total $sized $swapped $added $moved $removed]
lassign [touches $start $after] sized swapped added moved removed
line [format "touched since the start: %d (sized %d, Vt swapped %d, added %d, moved %d, removed %d) of %d cells" \
          [expr {$sized + $swapped + $added + $moved + $removed}] $sized $swapped $added $moved $removed \
          [dict size $start]]
line "SLVT share after round $round: [slvt_share $after]"

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_SDC)
close $report
