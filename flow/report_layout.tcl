# ============================================================================
# report_layout.tcl
# Timing, clock and cell figures of a stage's layout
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
source $::env(PLATFORM_DIR)/setRC.tcl

# The extraction rules have one model, read for both corners
set parasitics $::env(PARASITICS)
switch $parasitics {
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
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
proc figure {name value} {
    upvar report report
    puts $report [format "Layout: %-28s %s" $name $value]
}
figure stage "$::env(STAGE), $parasitics, [file rootname [file tail $::env(SDC)]] mode"

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        figure "${check}_${corner}" [format "WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
                                         [get_property $worst slack] $tns [llength $ends]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Registers as the sign-off skew rule takes them: edge-triggered, neither
# macros nor clock gates
proc is_counted {pin} {
    set cell [$pin instance]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return 0 }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out is_clock]} { return 0 }
    }
    return 1
}

# Registers on port paths, by their clock pins
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        dict set port_registers [get_full_name $pin] 1
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [lmap pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[is_counted $pin]} { set pin } else continue
    }]
    if {![llength $pins]} continue
    foreach corner {slow fast} {
        set arrivals {}
        set on_ports {}
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner $pin }
            if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                set arrival [expr {($early + $late) / 2}]
                lappend arrivals $arrival
                if {[dict exists $port_registers [get_full_name $pin]]} { lappend on_ports $arrival }
            }
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread 0.0
        foreach arrival $on_ports {
            set spread [expr {max($spread, abs($arrival - $mean))}]
        }
        figure "clock_${name}_${corner}" [format "mean %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps  %d registers" \
                                              $mean [lindex $arrivals 0] [lindex $arrivals end] \
                                              [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
        figure "port_registers_${name}_${corner}" [format "%5.1f ps at most from the mean, %d registers" \
                                                       $spread [llength $on_ports]]
    }
}

# ----------------------------------------------------------------------------
# Cells, threshold voltages and area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set hold_count 0
set spares [dict create]
set spare_places [dict create]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match hold* [$inst getName]]} { incr hold_count }
        if {[string match spare_* [$inst getName]]} {
            dict incr spares [lindex [split [$master getName] _] 0]
            set box [$inst getBBox]
            dict incr spare_places [spare_region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        }
    }
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
figure cells              [format "%d (logic %d, hold buffers %d, spares %d)" $cells \
                              [expr {$cells - $hold_count - $spare_count}] $hold_count $spare_count]
figure spares_by_type     [join [lmap type [lsort [dict keys $spares]] { format "%s %d" $type [dict get $spares $type] }] ", "]
figure spares_by_region   [join [lmap {edge region} $::spare_regions {
                              if {![dict exists $spare_places $region]} continue
                              format "%s %d" $region [dict get $spare_places $region] }] ", "]
figure slvt_share         [format "%.2f%% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
figure cell_area          [format "%.1f um2" $cell_area]
figure utilization        [format "%.2f%% of the core (cells, taps and macros)" \
                              [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure die                [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
figure die_area           [format "%.1f um2" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Hold buffers by the ends that they serve
# ----------------------------------------------------------------------------

# Buffers of hold repair keep the name that the repair gives them. Each is
# counted once: at a macro input, at a scan input, on a path from an input
# port, or between registers.
set hold [dict create macro 0 scan 0 input 0 register 0]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set kind register
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        if {[string match fake* [get_property [get_property $end instance] ref_name]]} { set kind macro; break }
        if {[get_property $end name] eq "SI"} { set kind scan; break }
    }
    if {$kind eq "register"} {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} { set kind input; break }
        }
    }
    dict incr hold $kind
}
figure hold_buffers [format "%d (macro inputs %d, scan inputs %d, from input ports %d, between registers %d)" \
                         [tcl::mathop::+ {*}[dict values $hold]] {*}[dict values $hold]]

close $report
