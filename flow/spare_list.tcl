# ============================================================================
# spare_list.tcl
# Every spare cell with its master, place and cluster
# ============================================================================

source [file join [file dirname [info script]] spare_plan.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {cluster x y kind} [spare_clusters] {
    set point($cluster) [list $x $y $kind]
}

# A spare flop's output that reaches only scan inputs and scan outputs,
# through buffers and inverters, which timing repair may put on a chain
proc scan_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} continue
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && ![scan_only [$output getNet]]} { return 0 }
        }
    }
    return 1
}

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+\d+)_} $name -> cluster]} continue
    if {![info exists point($cluster)]} { error "spares: $name belongs to no cluster" }
    lassign $point($cluster) cluster_x cluster_y kind
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Pins that a change has wired past the tie net and the chain
    set wired {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI} || [string match spare_*_tie [$net getName]]} continue
        if {$pin eq "QN" && [scan_only $net]} continue
        lappend wired $pin
    }
    lappend rows [list $name [[$inst getMaster] getName] $x $y [$inst getOrient] $cluster $kind \
                      [spare_region $x] [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}] \
                      [$inst getPlacementStatus] [expr {[llength $wired] ? [join $wired /] : "free"}]]
}

set out [open $::env(OUT) w]
puts $out [format "%-28s %-22s %8s %8s %-3s %-7s %-8s %-17s %8s %-6s %s" \
               name master x_um y_um ori cluster kind region dist_um status use]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name master x y orient cluster kind region distance status use
    puts $out [format "%-28s %-22s %8.3f %8.3f %-3s %-7s %-8s %-17s %8.2f %-6s %s" \
                   $name $master $x $y $orient $cluster $kind [string map {" " _} $region] $distance $status $use]
}
close $out
puts "Spares: [llength $rows] cells listed in $::env(OUT)"
