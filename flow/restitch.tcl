# ============================================================================
# restitch.tcl
# Scan chains restitched in clock tree order
# ============================================================================

# Chains stitched by position join flops on different clock gates, whose
# skew and uncommon clock paths cost hold buffers. Once the tree stands, each
# chain is stitched again in the tree's depth-first order: the flops of one
# leaf in a row, leaves under one gate together, and neighbouring subtrees
# next to each other. Chains 0 to 6 take equal shares of the clk flops and
# chain 7 takes the reg_clk flops.

set ::restitch_block  [ord::get_db_block]
set ::restitch_chains {}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc restitch_is_scan {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Scan flops below a net of the tree, with the sum of their positions
proc restitch_weigh {net} {
    if {[info exists ::restitch_weight($net)]} { return $::restitch_weight($net) }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[restitch_is_scan $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [restitch_centre $inst] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        } else {
            set output [restitch_output $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $net} continue
            if {[[$output getNet] getSigType] ne "CLOCK" && ![restitch_clock_cell $inst]} continue
            lassign [restitch_weigh [$output getNet]] below below_x below_y
            incr count $below
            incr sum_x $below_x
            incr sum_y $below_y
        }
    }
    set ::restitch_weight($net) [list $count $sum_x $sum_y]
}

# Buffers, inverters and clock gates carry the tree
proc restitch_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]
          || [string match HB* $master]}
}

# Depth first from a tree net. The net's own flops come first, nearest
# first from the current position; then its subtrees, nearest centroid
# first.
proc restitch_walk {net} {
    set flops {}
    set subtrees {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[restitch_is_scan $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
            continue
        }
        if {![restitch_clock_cell $inst]} continue
        set output [restitch_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set below [$output getNet]
        lassign [restitch_weigh $below] count sum_x sum_y
        if {$count} {
            lappend subtrees [list $below [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }

    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $flops {
            lassign [restitch_centre $inst] x y
            set distance [expr {abs($x - $::restitch_x) + abs($y - $::restitch_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                lassign [list $index $distance] best best_distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ::restitch_order $inst
        lassign [restitch_centre $inst] ::restitch_x ::restitch_y
    }

    while {[llength $subtrees]} {
        set best 0
        set best_distance ""
        set index 0
        foreach subtree $subtrees {
            lassign $subtree below x y
            set distance [expr {abs($x - $::restitch_x) + abs($y - $::restitch_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                lassign [list $index $distance] best best_distance
            }
            incr index
        }
        set below [lindex $subtrees $best 0]
        set subtrees [lreplace $subtrees $best $best]
        restitch_walk $below
    }
}

proc restitch_tree_order {port} {
    set bterm [$::restitch_block findBTerm $port]
    lassign [restitch_centre_bterm $bterm] ::restitch_x ::restitch_y
    set ::restitch_order {}
    restitch_walk [$bterm getNet]
    return $::restitch_order
}

proc restitch_centre_bterm {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops of each clock
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$::restitch_block getInsts] {
    if {[restitch_is_scan $inst]} { lappend scan_flops $inst }
}

set clk_order     [restitch_tree_order clk]
set reg_clk_order [restitch_tree_order reg_clk]
set reached [expr {[llength $clk_order] + [llength $reg_clk_order]}]
if {$reached != [llength $scan_flops] || [llength [lsort -unique [concat $clk_order $reg_clk_order]]] != $reached} {
    error "restitch: the clock trees reach $reached of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Equal shares of the clk order, each given to the scan port pair nearest its
# centroid from west to east, and turned so that its ends lie nearer its ports
set clk_chains 7
set count [llength $clk_order]
set pieces {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set piece [lrange $clk_order [expr {$chain * $count / $clk_chains}] [expr {($chain + 1) * $count / $clk_chains - 1}]]
    set sum_x 0
    foreach inst $piece {
        incr sum_x [lindex [restitch_centre $inst] 0]
    }
    lappend pieces [list [expr {$sum_x / [llength $piece]}] $piece]
}
set ports {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend ports [list [lindex [restitch_centre_bterm [$::restitch_block findBTerm "scan_in\[$chain\]"]] 0] $chain]
}
set assigned {}
foreach piece [lsort -integer -index 0 $pieces] port [lsort -integer -index 0 $ports] {
    lappend assigned [lindex $port 1] [lindex $piece 1]
}
lappend assigned 7 $reg_clk_order

proc restitch_span {bterm inst} {
    lassign [restitch_centre_bterm $bterm] port_x port_y
    lassign [restitch_centre $inst] x y
    expr {abs($x - $port_x) + abs($y - $port_y)}
}

proc restitch_net_of {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::restitch_block "[string map {\\ {}} [$inst getName]]_scan"]
        $iterm connect $net
    }
    return $net
}

# The port buffers stay: a chain starts on the net behind its input buffers
# and its last flop drives the first of its output buffers
proc restitch_only_load {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} { return [lindex $loads 0] }
    return NULL
}

proc restitch_chain_input {bterm} {
    set net [$bterm getNet]
    while {1} {
        set load [restitch_only_load $net]
        if {$load eq "NULL" || ![restitch_clock_cell [$load getInst]]} { return $net }
        set net [[restitch_output [$load getInst]] getNet]
    }
}

proc restitch_chain_output {bterm} {
    set net   [$bterm getNet]
    set input NULL
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![restitch_clock_cell [$driver getInst]]} { return $input }
        set cell [$driver getInst]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
        if {[restitch_only_load $net] eq "NULL"} { return $input }
    }
}

foreach {chain flops} $assigned {
    set scan_in  [$::restitch_block findBTerm "scan_in\[$chain\]"]
    set scan_out [$::restitch_block findBTerm "scan_out\[$chain\]"]
    set forward  [expr {[restitch_span $scan_in [lindex $flops 0]] + [restitch_span $scan_out [lindex $flops end]]}]
    set backward [expr {[restitch_span $scan_in [lindex $flops end]] + [restitch_span $scan_out [lindex $flops 0]]}]
    if {$backward < $forward} { set flops [lreverse $flops] }

    # A chain never ends on a synchronizer's first stage
    if {[string match *first_stage* [[lindex $flops end] getName]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    set first_net  [restitch_chain_input $scan_in]
    set last_input [restitch_chain_output $scan_out]
    set ::restitch_ends($chain) [list $first_net $last_input]
    lappend ::restitch_chains $chain $flops
}

foreach {chain flops} $::restitch_chains {
    lassign $::restitch_ends($chain) net last_input
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [restitch_net_of $inst]
    }
    if {$last_input eq "NULL"} {
        set scan_out [$::restitch_block findBTerm "scan_out\[$chain\]"]
        $scan_out disconnect
        $scan_out connect $net
    } else {
        $last_input disconnect
        $last_input connect $net
    }
    puts "Scan: chain $chain restitched in tree order, [llength $flops] flops"
}
