# ============================================================================
# port_slack.tcl
# Setup slack of the port paths at SS, by interface
# ============================================================================

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Interface, its clock, its share of that clock's period
set interfaces {
    redirect_*   clk      0.45
    tlb_fill_*   clk      0.50
    fill_*       clk      0.55
    snoop_*      clk      0.50
    window_*     clk      0.40
    invalidate_* clk      0.40
    csr_*        reg_clk  0.40
}

proc worst {paths} {
    if {![llength $paths]} { return [list - -] }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    list [format "%.1f" [get_property $path slack]] "$start -> $end"
}

set report [open $::env(REPORT) w]
puts $report [format "Ports: %s, SS, func, clk at %s ps" $::env(STAGE) $::env(CLK_PERIOD)]
puts $report [format "%-14s %-8s %9s %9s %9s %9s  %s" interface clock outside inside input_ps output_ps \
                  "worst path (start -> end)"]
foreach {pattern clock share} $interfaces {
    set period [get_property [get_clocks $clock] period]
    set inputs  [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    lassign [worst [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -sort_by_slack]] \
        input_slack input_path
    lassign [worst [find_timing_paths -to $outputs -path_delay max -group_path_count 1 -sort_by_slack]] \
        output_slack output_path
    set path [expr {$input_slack eq "-" || ($output_slack ne "-" && $output_slack < $input_slack) ?
                    $output_path : $input_path}]
    puts $report [format "%-14s %-8s %9.1f %9.1f %9s %9s  %s" $pattern $clock \
                      [expr {$share * $period}] [expr {(1 - $share) * $period}] \
                      $input_slack $output_slack $path]
}
close $report
