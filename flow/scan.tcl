# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching
# ============================================================================

# Hooked twice: after the floorplan it replaces the flops with their scan
# twins, and after the first global placement it stitches the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains 0 to 6 on clk, chain 7 on reg_clk
set clk_chains 7
set reg_clk_chain 7

# Reset synchronizer instances, listed by synthesis; their flops stay out
set unscanned {}
set listing [open $::env(RESET_SYNCHRONIZERS)]
foreach name [split [read $listing] \n] {
    if {$name ne ""} { lappend unscanned "$name.*" }
}
close $listing

proc is_unscanned {inst patterns} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# DFFHQNxN has the scan twin SDFHxN, same edge, drive and threshold flavour
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]
        && ![is_unscanned $inst $unscanned]} {
        lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
}

if {[llength $plain_flops]} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach entry $plain_flops {
        lassign $entry inst twin_name
        set twin  [$db findMaster $twin_name]
        set name  [$inst getName]
        set nets  [lmap pin {CLK D QN} { net_of $inst $pin }]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
    }
    puts "Scan: [llength $plain_flops] flops replaced by their scan twins"

    # Destroying a flop takes its pins out of every exception, and an
    # exception left with no end is dropped: the hold false paths of the
    # reset bypass ends went so, and floorplan and placement then checked
    # those ends for hold from the reset pins. The constraints are read again
    # so that they name the scan twins.
    read_sdc $::env(FLOW_SDC_FILE)
    return
}

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follow the clock net back through buffers, inverters and clock gates to its
# port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set source ""
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} { set source [$iterm getNet]; break }
        }
        if {$source eq "" || $source eq "NULL"} { return "" }
        set net $source
    }
    return ""
}

set domain(clk)     {}
set domain(reg_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [net_of $inst CLK]]
    if {![info exists domain($port)]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    lappend domain($port) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Up the west half of the flops' slab and down the east half, so that both
# ends lie near the south edge. A chain never ends on a synchronizer's first
# stage.
proc chain_order {flops} {
    set by_x  [lsort -integer -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set up    [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]
    if {[string match *first_stage* [[lindex $order end] getName]] && [llength $order] > 1} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

set chains {}
set clk_flops [lsort -integer -index 1 $domain(clk)]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains $chain [chain_order [lrange $clk_flops $first $last]]
}
lappend chains $reg_clk_chain [chain_order $domain(reg_clk)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {block inst} {
    set net [net_of $inst QN]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

foreach {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # The port was tied low until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getType] eq "CORE_TIELO" || [string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    puts "Scan: chain $chain holds [llength $flops] flops"
}
