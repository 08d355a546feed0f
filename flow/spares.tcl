# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# Hooked after global placement. Each cluster is placed at its point,
# legalized with the rest of the design and then fixed. Gate inputs and
# flop data inputs are tied low, gate outputs stay open, and spare flops are
# clocked from clk and linked into a clk chain next to their nearest flop.

source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clk_net     [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_flops {}

foreach {cluster x y kind} [spare_clusters] {
    set cells [spare_mix $kind [spare_phase $cluster]]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] "spare_${cluster}_TIELOx1"]
    set tie_net [odb::dbNet_create $block "spare_${cluster}_tie"]
    [$tie findITerm $::spare_tie_pin] connect $tie_net
    lappend spare_cells $tie

    set index 0
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set short [lindex [split $master_name _] 0]
        if {[string match SDFH* $master_name]} {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${short}_$index"]
            [$inst findITerm CLK] connect $clk_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
            lappend spare_flops $inst
        } else {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${short}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
        lappend spare_cells $inst
        incr index
    }

    foreach inst [concat [list $tie] [lrange $spare_cells end-[expr {[llength $cells] - 1}] end]] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A spare flop joins the chain of its nearest clk flop, right before it, so
# that every scan flop is on a chain before the restitch after the tree
proc clock_source {inst} {
    set net [spare_net $inst CLK]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} continue
    if {[clock_source $inst] ne "clk" || [spare_net $inst SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $x $y]
}

foreach spare $spare_flops {
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    set best_distance ""
    foreach entry $chain_flops {
        lassign $entry inst x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no clk chain flop for [$spare getName]" }

    set scan_input [$best findITerm SI]
    set link [$scan_input getNet]
    set onward [odb::dbNet_create $block "[$spare getName]_scan"]
    $scan_input disconnect
    $scan_input connect $onward
    [$spare findITerm SI] connect $link
    [$spare findITerm QN] connect $onward
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

global_connect
detailed_placement
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}
puts "Spares: [llength $spare_cells] cells in [expr {[llength [spare_clusters]] / 4}] clusters,\
      [llength $spare_flops] flops linked into clk chains"
