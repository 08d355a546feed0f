# ============================================================================
# synth.tcl
# gatesyn synthesis of restharrow_ifu
# ============================================================================

set top       restharrow_ifu
set out_dir   $::env(SYNTH_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, one file at a time; the first sets the time unit (ps)
foreach flavour $::env(VT_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set date [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.$suffix
    }
}

# Macros last: their views are in ns and pF
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
    set tag [dict get {LVT L RVT R SLVT SL} $flavour]
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Weak cells are barred as in the platform. Every flop must have a scan twin
# of the same edge (DFFHQN to SDFH), so the Q-output, falling-edge and
# asynchronous flops and the latches go too. Scan flops and further clock
# gates are left to the layout flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, optimised across their borders
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# The wrapped ICG cells stay as placed, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Reset synchronizers by module, before synthesis renames the modules; their
# flops stay out of scan
set listing [open $out_dir/reset_synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name == ifu_reset_sync" *] {
    puts $listing [string map {/ .} [get_full_name $cell]]
}
close $listing

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 50 > $out_dir/paths.txt
report_cell_usage            > $out_dir/cell_usage.txt


# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Two levels of instances, each counting everything below it
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set path [lrange [split [get_full_name $cell] /.] 0 end-1]
    set units [list (all)]
    if {[llength $path] >= 1} { lappend units [lindex $path 0] } else { lappend units (top) }
    if {[llength $path] >= 2} { lappend units [join [lrange $path 0 1] .] }
    foreach unit $units {
        if {![info exists cells($unit)]} { set cells($unit) 0; set area($unit) 0.0 }
        incr cells($unit)
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
}
set report [open $out_dir/units.txt w]
puts $report [format "%-40s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names cells]] {
    puts $report [format "%-40s %8d %12.1f" $unit $cells($unit) $area($unit)]
}
close $report
