# ============================================================================
# power_ir.tcl
# Vectorless power and static IR drop of a routed database
# ============================================================================

# Stands in for the sign-off command's power and IR checks where they cannot
# run. Cell power is vectorless (input activity 0.1 a clk period, duty 0.5)
# at the typical corner, and each macro takes its estimate from MACRO_MW,
# since the macros have no power data. Both supply nets are fed along their
# M9 pins, a source every 10.8 um of each strap.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set volts  $::env(VOLTS)
set limit  $::env(LIMIT_PCT)
set report [open $::env(REPORT) w]

proc result {status text} {
    upvar report report
    puts $report "CHECK power_ir $status $text"
    close $report
    puts "CHECK power_ir $status $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set_power_activity -input -activity 0.1 -duty 0.5

with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage cell_w]} {
    result FAIL "no total in the power report"
}

array set macro_mw $::env(MACRO_MW)
set macro_w 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![info exists macro_mw($master)]} {
        result FAIL "macro [$inst getName] ($master) has no power estimate"
    }
    set watts [expr {$macro_mw($master) / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_w [expr {$macro_w + $watts}]
    incr macros
}
puts $report [format "power: cells %.1f mW (internal %.1f, switching %.1f, leakage %.3f), %d macros %.1f mW, total %.1f mW" \
                  [expr {$cell_w * 1000}] [expr {$internal * 1000}] [expr {$switching * 1000}] [expr {$leakage * 1000}] \
                  $macros [expr {$macro_w * 1000}] [expr {($cell_w + $macro_w) * 1000}]]

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

set worst 0.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set sources [open $::env(WORK)/$net_name.vsrc w]
    set count 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < 10 * $dbu} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set size [expr {double([$box getDX]) / $dbu}]
                for {set y [expr {[$box yMin] / double($dbu) + 5.4}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 10.8}]} {
                    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net_name eq "VDD" ? $volts : 0.0}]]
                    incr count
                }
            }
        }
    }
    close $sources
    if {$count == 0} {
        result FAIL "no M9 pin of $net_name to feed it"
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
    analyze_power_grid -net $net_name -vsrc $::env(WORK)/$net_name.vsrc -voltage_file $::env(WORK)/$net_name.csv

    # Worst pin voltage from the instance pin table
    set table [open $::env(WORK)/$net_name.csv]
    gets $table
    set extreme ""
    while {[gets $table line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} {
            result FAIL "unreadable line in the $net_name voltage table: $line"
        }
        if {$extreme eq "" || ($net_name eq "VDD" ? $value < $extreme : $value > $extreme)} {
            set extreme $value
        }
    }
    close $table
    if {$extreme eq ""} {
        result FAIL "empty $net_name voltage table"
    }
    set drop [expr {$net_name eq "VDD" ? $volts - $extreme : $extreme}]
    set pct  [expr {100.0 * $drop / $volts}]
    set worst [expr {max($worst, $pct)}]
    puts $report [format "ir: %s fed at %d points, worst drop %.2f mV (%.2f%% of %.2f V)" $net_name $count [expr {$drop * 1000}] $pct $volts]
}

if {$worst <= $limit} {
    result PASS [format "worst static drop %.2f%% (limit %g%%), total power %.1f mW vectorless" $worst $limit [expr {($cell_w + $macro_w) * 1000}]]
}
result FAIL [format "worst static drop %.2f%% over the limit of %g%%" $worst $limit]
