# ============================================================================
# scan_hold.tcl
# Hold of the scan chain links at the fast corner
# ============================================================================

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Placement estimates, or extraction of the routed layout as the final
# report does it
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
} else {
    error "PARASITICS is $::env(PARASITICS), not placement or extraction"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------

proc lib_cell_of {inst} {
    lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0
}

proc is_buffer {inst} {
    set lib_cell [lib_cell_of $inst]
    expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] { return [list port $bterm] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# From each scan input back through buffers and inverters to the flop or
# port that launches it. The tail of cells that serve this input alone is
# what hold repair added; cells before it are shared with functional loads.
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    set tail {}
    set shared 0
    set launch ""
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { set launch $driver; break }
        if {$kind eq ""} break
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} { set launch $source; break }
        set lib_cell [lib_cell_of $source]
        if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} break
        if {!$shared && [llength [$net getITerms]] == 2} {
            lappend tail $source
        } else {
            set shared 1
        }
        set net [[input_of $source] getNet]
    }
    if {$launch eq ""} {
        error "scan input of [$inst getName] is not driven by a flop or a port through buffers and inverters"
    }
    set launch_net [expr {[string match *dbBTerm* $launch] ? [$launch getNet] : [[$launch findITerm QN] getNet]}]
    dict set links [$inst getName] [list $launch $tail $launch_net]
}

# Chain and position of each link, from the scan input ports
set next [dict create]
dict for {capture link} $links {
    lassign $link launch
    dict set next [$launch getName] $capture
}
set position [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set key "scan_in\[$chain\]"
    set index 0
    set names {}
    while {[dict exists $next $key]} {
        set key [dict get $next $key]
        lappend names $key
        dict set position $key [list $chain $index]
        incr index
    }
    set length($chain) $index
}
if {[dict size $position] != [dict size $links]} {
    error "[expr {[dict size $links] - [dict size $position]}] scan flops lie on no chain from a scan input"
}

# ----------------------------------------------------------------------------
# Clock leaf and clock gate of each flop
# ----------------------------------------------------------------------------

# The leaf is the net on the clock pin; the gate is the first cell above it
# that is neither a buffer nor an inverter, or the clock port
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [$driver getName] }
        if {$kind eq ""} { return "" }
        set cell [$driver getInst]
        set lib_cell [lib_cell_of $cell]
        if {!([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            return [$cell getName]
        }
        set net [[input_of $cell] getNet]
    }
    return ""
}

proc clock_of {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists ::gate_of($leaf)]} { set ::gate_of($leaf) [clock_gate_of $leaf] }
    list [$leaf getName] $::gate_of($leaf)
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Hold check of a link
# ----------------------------------------------------------------------------

# Launch and capture clock arrivals, pessimism removed, hold time and slack
# from the expanded hold report
proc hold_check {capture} {
    set pin [get_pins $capture/SI]
    with_output_to_variable text {
        report_checks -path_delay min -to $pin -format full_clock_expanded -digits 3
    }
    set result [dict create launch_clock "" capture_clock "" crpr 0.0 uncertainty 0.0 hold "" arrival "" slack ""]
    set section data
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+\S+/CLK \(} $line -> delay time]} {
            dict set result [expr {$section eq "data" ? "launch_clock" : "capture_clock"}] $time
        } elseif {$section eq "data" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            dict set result arrival $time
            set section required
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set result uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set result crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
            dict set result hold $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set result slack $slack
        }
    }
    foreach key {capture_clock hold arrival slack} {
        if {[dict get $result $key] eq ""} {
            error "hold report of $capture/SI has no $key"
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# As built
# ----------------------------------------------------------------------------

set built [dict create]
dict for {capture link} $links {
    dict set built $capture [hold_check $capture]
}

# ----------------------------------------------------------------------------
# Without the buffers
# ----------------------------------------------------------------------------

# Each scan input is joined straight to its launching pin, and its own
# buffers are left unconnected. Every net is then estimated from placement: the link's
# data delay and hold time come from there, its skew from the database as
# built.
set buffered 0
dict for {capture link} $links {
    lassign $link launch tail launch_net
    set si [[$block findInst $capture] findITerm SI]
    if {[$si getNet] eq $launch_net} continue
    incr buffered
    $si disconnect
    if {[llength $tail]} {
        [input_of [lindex $tail end]] disconnect
    }
    $si connect $launch_net
}
if {$buffered} {
    estimate_parasitics -placement
}
set bare [dict create]
dict for {capture link} $links {
    if {$buffered} {
        dict set bare $capture [hold_check $capture]
    } else {
        dict set bare $capture [dict get $built $capture]
    }
}

# ----------------------------------------------------------------------------
# Table of links
# ----------------------------------------------------------------------------

# A long wire is a link of more than 20 um between its flops, about the width
# of one chain's slab
set long_link [expr {20.0 * $dbu}]

set table [open $::env(OUT) w]
puts $table "chain,index,capture,launch,distance_um,clock_class,joint,long,tail_cells,launch_clock_ps,capture_clock_ps,crpr_ps,skew_ps,data_ps,hold_ps,uncertainty_ps,slack_bare_ps,slack_built_ps"
foreach {capture link} $links {
    lassign $link launch buffers
    lassign [dict get $position $capture] chain index
    set capture_inst [$block findInst $capture]
    lassign [clock_of $capture_inst] capture_leaf capture_gate
    lassign [centre_of $capture_inst] x y
    set as_built [dict get $built $capture]
    set without  [dict get $bare $capture]

    if {[string match *dbBTerm* $launch]} {
        set launch_name [$launch getName]
        set class port
        set box [$launch getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        set skew ""
        set data ""
    } else {
        set launch_name [$launch getName]
        lassign [clock_of $launch] launch_leaf launch_gate
        if {$launch_leaf eq $capture_leaf} {
            set class leaf
        } elseif {$launch_gate eq $capture_gate} {
            set class gate
        } else {
            set class gates
        }
        lassign [centre_of $launch] launch_x launch_y
        set distance [expr {abs($launch_x - $x) + abs($launch_y - $y)}]
        set skew [expr {[dict get $as_built capture_clock] + [dict get $as_built crpr] - [dict get $as_built launch_clock]}]
        set data [expr {[dict get $without arrival] - [dict get $without launch_clock]}]
    }
    if {$skew eq ""} {
        set slack_bare [dict get $without slack]
    } else {
        set slack_bare [expr {$data - $skew - [dict get $without hold] - [dict get $without uncertainty]}]
    }

    # The joint of a chain's two halves, and its scan input port
    set joint [expr {$class eq "port" || $index == $length($chain) / 2}]
    set long  [expr {$distance > $long_link}]
    puts $table [join [list $chain $index $capture $launch_name [format %.2f [expr {$distance / $dbu}]] $class $joint $long \
                           [llength $buffers] [dict get $as_built launch_clock] [dict get $as_built capture_clock] \
                           [dict get $as_built crpr] $skew $data [dict get $without hold] [dict get $without uncertainty] \
                           [format %.3f $slack_bare] [dict get $as_built slack]] ,]
}
close $table
puts "Scan hold: [dict size $links] links, $buffered with buffers, table in $::env(OUT)"
