# ============================================================================
# stitch_loop.tcl
# Setup of the stitch loop at SS, by path, and the ten worst ends of clk
# ============================================================================

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed database has estimates and ideal clocks, a routed one extraction
set placed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {$placed} {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# The decision's final gate: the base's AND, or the spare gate of the patch.
# A database laid out from the RTL has neither name, and is read from the
# registers alone.
set block [ord::get_db_block]
set gate ""
foreach name [list $::env(PATCHED_GATE) $::env(BASE_GATE)] {
    if {$gate eq "" && $name ne "" && [$block findInst $name] ne "NULL" && [[[$block findInst $name] findITerm Y] getNet] ne "NULL"} {
        set gate $name
    }
}

set report [open $::env(REPORT) w]
puts $report "Stitch loop: $::env(STAGE), clk at $::env(CLK_PERIOD) ps, SS[expr {$gate ne {} ? ", through $gate/Y" : ""}]"

proc path_lines {paths} {
    upvar report report
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        puts $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] $start $end]
    }
}

if {$gate ne ""} {
    # Worst path to each of the ten worst ends through the decision
    set paths [find_timing_paths -through [get_pins $gate/Y] -path_delay max -group_path_count 10 \
                   -endpoint_path_count 1 -sort_by_slack]
    puts $report "Worst ends through the decision:"
    path_lines $paths
    with_output_to_variable text {
        report_checks -through [get_pins $gate/Y] -path_delay max -fields {fanout cap} -digits 1
    }
    puts $report $text
}

# From the registered version and micro-TLB result alone
set sources [get_cells {u_front.u_page_versions.version_second* u_front.u_fetch_control.stage4_second_*}]
if {$gate ne ""} {
    set paths [find_timing_paths -from $sources -through [get_pins $gate/Y] -path_delay max -group_path_count 10 \
                   -endpoint_path_count 1 -sort_by_slack]
} else {
    set paths [find_timing_paths -from $sources -to [get_cells u_front.u_fetch_control.replay_valid*] -path_delay max \
                   -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
}
puts $report "Worst ends from the version and micro-TLB registers:"
path_lines $paths
if {$gate eq ""} {
    with_output_to_variable text {
        report_checks -from $sources -to [get_cells u_front.u_fetch_control.replay_valid*] -path_delay max \
            -fields {fanout cap} -digits 1
    }
    puts $report $text
}

# The new register's paths, timed as ordinary single-cycle paths
if {[$block findInst $::env(PATCH_FLOP)] ne "NULL"} {
    set paths [find_timing_paths -from [get_cells $::env(PATCH_FLOP)] -path_delay max -group_path_count 5 \
                   -endpoint_path_count 1 -sort_by_slack]
    puts $report "Worst ends from $::env(PATCH_FLOP):"
    path_lines $paths
}

# The ten worst ends of clk in the whole block, in its own path group (the
# register port's max delays form another), for the run records
set paths [find_timing_paths -path_group clk -group_path_count 10 -endpoint_path_count 1 -path_delay max -sort_by_slack \
               -to [all_registers -data_pins -clock clk]]
puts $report "Worst ends of clk in the block:"
path_lines $paths
close $report
