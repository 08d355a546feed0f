# ============================================================================
# path_groups.tcl
# Setup ends near failing, grouped by cause
# ============================================================================

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement has no tree yet, so its clocks stay ideal
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Group, start pattern, end pattern (regular expressions on the full names).
# The first match wins.
set groups {
    "stitch loop"                  {^u_front\.u_page_versions\.version_second|^u_front\.u_fetch_control\.stage4_second_}  {.}
    "bank read through rotator"    {g_bank\[\d+\]\.u_bank\.(g_half\[\d+\]\.u_macro/|u_macro/|half_q)} {^u_back\.s5_bytes}
    "tag address"                  {.}                                                  {g_tag_way\[\d+\]\.u_tag\.u_macro/}
    "predecode from s5_bytes"      {^u_back\.s5_bytes}                                  {^u_back\.u_predecode\.}
    "predecode into marking"       {^u_back\.u_predecode\.}                             {^u_back\.u_boundary_marker\.|^u_back\.u_cut_control\.}
    "redirect queue to micro-TLB"  {^u_front\.u_redirect_queue\.|^u_front\.u_fetch_control\.(sequential|replay)_} {^u_front\.u_micro_tlb\.}
    "cut control"                  {.}                                                  {^u_back\.u_cut_control\.|^u_back\.s8_}
    "reset bypass"                 {^(rst_n|reg_rst_n)$}                                {.}
    "input ports"                  {^[a-z_]+(\[\d+\])?$}                                {.}
    "output ports"                 {.}                                                  {^[a-z_]+(\[\d+\])?$}
    "tag read"                     {g_tag_way\[\d+\]\.u_tag\.u_macro/}                  {.}
    "other"                        {.}                                                  {.}
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $::env(SLACK_MAX) -sort_by_slack]

set listing [open $::env(OUT) w]
puts $listing "slack_ps,group,start,end"
foreach end $ends {
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack  [get_property $end slack]
    foreach {group start_pattern end_pattern} $groups {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $finish]} break
    }
    puts $listing [format "%.1f,%s,%s,%s" $slack $group $start $finish]
    if {![info exists count($group)]} {
        set count($group) 0
        set worst($group) [list $slack $start $finish]
    }
    incr count($group)
}
close $listing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [format "Groups: %s, %s, clk at %s ps, ends within %s ps" $::env(STAGE) \
                  [file rootname [file tail $::env(SDC)]] $::env(CLK_PERIOD) $::env(SLACK_MAX)]
puts $report [format "%-28s %6s %9s  %s" group ends worst_ps "worst path (start -> end)"]
foreach {group start_pattern end_pattern} $groups {
    if {![info exists count($group)]} {
        puts $report [format "%-28s %6d %9s" $group 0 -]
        continue
    }
    lassign $worst($group) slack start finish
    puts $report [format "%-28s %6d %9.1f  %s -> %s" $group $count($group) $slack $start $finish]
}
close $report
