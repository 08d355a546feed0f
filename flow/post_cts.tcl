# ============================================================================
# post_cts.tcl
# Macro clock leaves, constraints on the tree, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree below a clock source
# ----------------------------------------------------------------------------

proc lib_cell_of {inst} {
    lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0
}

proc is_tree_cell {inst} {
    set lib_cell [lib_cell_of $inst]
    if {$lib_cell eq ""} { return 0 }
    expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

proc signal_iterm {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc late_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin arrival_max_rise
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver pins of the nets below the source, through buffers and inverters
# alone and so never behind a clock gate, with their polarity; and for each
# buffer that drives registers, its input's driver and its register pins
proc clock_tree {source} {
    set drivers {}
    set leaves  {}
    set frontier [list [list $source 0 NULL]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net inverted driver
        set frontier [lrange $frontier 1 end]
        lappend drivers [list $driver $inverted]

        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                lappend registers $iterm
                continue
            }
            set output [signal_iterm $inst 1]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set flip [get_property [lib_cell_of $inst] is_inverter]
            lappend frontier [list [$output getNet] [expr {$inverted ^ $flip}] $output]
        }

        if {![llength $registers] || $driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {[get_property [lib_cell_of $leaf] is_inverter]} continue
        set parent ""
        foreach iterm [[[signal_iterm $leaf 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set parent $iterm }
        }
        if {$parent ne ""} { lappend leaves [list $leaf $parent $registers] }
    }
    list $drivers $leaves
}

# Register and gate clock pins below a net of the tree
proc sinks_below {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                lappend sinks $iterm
                continue
            }
            set output [signal_iterm $inst 1]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Macro clock leaves
# ----------------------------------------------------------------------------

# Each macro clock pin gets a buffer of its own, the strongest kind that
# drives flop clusters, just outside the keep-out and level with the pin.
# The feed is a tree net whose arrival, with the stage to the pin, comes
# closest to the aim. A long wire and a large pin on a net of the tree slow
# every register below it (by up to 44 ps here), so the buffer is reached
# through a repeater of the smallest kind that drives flop clusters, which
# stands by the feed net's nearest cell. Arrivals are the slow corner's.
#
# The macros are clocked a little ahead of the flops: their inputs need
# 50 ps of hold and have over 300 ps of setup slack, while their read paths
# are the tighter ones, so an early clock saves hold buffers on about 1,400
# inputs and gives the read paths time.
set macro_lead 50.0
set reach      [expr {round(60.0 * $dbu)}]
set clearance  [expr {round(($::env(MACRO_HALO_UM) + 0.5) * $dbu)}]

# Feeds within reach of the pin as {driver x y}, best first by the arrival
# that they promise; a net's reach is that of its nearest cell, where the
# repeater will stand. Where no net comes that near, the reach doubles.
proc feeds {drivers pin_x pin_y aim stage reach} {
    set found {}
    while {![llength $found]} {
        set found [feeds_within $drivers $pin_x $pin_y $aim $stage $reach]
        set reach [expr {2 * $reach}]
    }
    return $found
}

proc feeds_within {drivers pin_x pin_y aim stage reach} {
    set found {}
    foreach candidate $drivers {
        lassign $candidate driver inverted
        if {$inverted || $driver eq "NULL"} continue
        set distance 1e12
        foreach iterm [[$driver getNet] getITerms] {
            lassign [centre [[$iterm getInst] getBBox]] x y
            set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$here < $distance} {
                lassign [list $here $x $y] distance near_x near_y
            }
        }
        if {$distance > $reach} continue
        lappend found [list [expr {abs([late_arrival $driver] + $stage - $aim)}] [list $driver $near_x $near_y]]
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

proc feed_repeater {repeater feed} {
    lassign $feed driver x y
    set input [signal_iterm $repeater 0]
    $input disconnect
    $input connect [$driver getNet]
    set master [$repeater getMaster]
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
}

# Register and gate clock pins below a net of the tree
proc sinks_below {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                lappend sinks $iterm
                continue
            }
            set output [signal_iterm $inst 1]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
    }
    return $sinks
}

# The tree of each clock, the mean arrival at its registers, the median
# leaf stage, its buffer kinds, and every sink's arrival before any macro
# joins it
estimate_parasitics -placement
foreach entry $::macro_clocks {
    lassign $entry macro_name clock_pin source_name
    if {[info exists tree($source_name)]} continue

    set source [$block findNet $source_name]
    lassign [clock_tree $source] drivers leaves
    if {![llength $leaves]} {
        error "clock net $source_name has no tree below it"
    }
    set sum 0.0
    set count 0
    set stages {}
    set strongest ""
    foreach leaf $leaves {
        lassign $leaf inst parent registers
        set arrivals [lmap register $registers { late_arrival $register }]
        set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
        incr count [llength $arrivals]
        lappend stages [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [late_arrival $parent]}]
        set kind [$inst getMaster]
        if {$strongest eq "" || [$kind getWidth] > [$strongest getWidth]} { set strongest $kind }
    }
    set smallest ""
    foreach leaf $leaves {
        set kind [[lindex $leaf 0] getMaster]
        if {$smallest eq "" || [$kind getWidth] < [$smallest getWidth]} { set smallest $kind }
    }
    set mean  [expr {$sum / $count}]
    set stage [expr {2 * [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]}]
    set tree($source_name) [list $drivers [expr {$mean - $macro_lead}] $stage $strongest $smallest]
    foreach sink [sinks_below $source] {
        set ::before($sink) [late_arrival $sink]
    }
    puts [format "Clock: %s reaches %d registers at %.1f ps on average; macro leaves on %s behind %s" \
              $source_name $count $mean [$strongest getName] [$smallest getName]]
}

# Repeaters and buffers, on the feeds that two leaf stages promise
set leaves_of {}
set index 0
foreach entry $::macro_clocks {
    lassign $entry macro_name clock_pin source_name
    lassign $tree($source_name) drivers aim stage strongest smallest
    set macro [$block findInst $macro_name]
    set iterm [$macro findITerm $clock_pin]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set feed [lindex [feeds $drivers $pin_x $pin_y $aim $stage $reach] 0]

    set name     "macro_clock_buffer_$index"
    set buffer   [odb::dbInst_create $block $strongest $name]
    set repeater [odb::dbInst_create $block $smallest "macro_clock_repeater_$index"]
    set net      [odb::dbNet_create $block "${name}_net"]
    set link     [odb::dbNet_create $block "macro_clock_repeater_${index}_net"]
    foreach clock_net [list $net $link] {
        $clock_net setSigType CLOCK
    }
    [signal_iterm $repeater 1] connect $link
    [signal_iterm $buffer 0] connect $link
    [signal_iterm $buffer 1] connect $net
    $iterm connect $net
    feed_repeater $repeater $feed

    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $clearance - [$strongest getWidth]}]
    } else {
        set x [expr {[$box xMax] + $clearance}]
    }
    $buffer setLocation $x [expr {$pin_y - [$strongest getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend leaves_of [list $iterm $repeater $feed $source_name]
    incr index
}
puts "Clock: $index macro clock pins joined on leaf buffers of their own"
detailed_placement

# Each macro then tries the feeds that the stage, as measured, puts nearest
# its aim. A try costs its miss of the aim and twice the most that it delays
# a sink below the feed; the best try stays.
proc feed_cost {iterm feed aim} {
    set delayed 0.0
    foreach sink [sinks_below [[lindex $feed 0] getNet]] {
        if {[info exists ::before($sink)]} {
            set delayed [expr {max($delayed, [late_arrival $sink] - $::before($sink))}]
        }
    }
    list [expr {abs([late_arrival $iterm] - $aim) + 2.0 * $delayed}] [expr {[late_arrival $iterm] - $aim}] $delayed
}

estimate_parasitics -placement
set worst_miss  0.0
set worst_delay 0.0
foreach leaf $leaves_of {
    lassign $leaf iterm repeater feed source_name
    lassign $tree($source_name) drivers aim
    lassign [feed_cost $iterm $feed $aim] best_cost best_miss best_delay
    set stage [expr {[late_arrival $iterm] - [late_arrival [lindex $feed 0]]}]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach trial [lrange [feeds $drivers $pin_x $pin_y $aim $stage $reach] 0 5] {
        if {[lindex $trial 0] eq [lindex $feed 0]} continue
        feed_repeater $repeater $trial
        detailed_placement
        estimate_parasitics -placement
        lassign [feed_cost $iterm $trial $aim] cost miss delay
        if {$cost < $best_cost} {
            lassign [list $trial $cost $miss $delay] feed best_cost best_miss best_delay
        }
    }
    feed_repeater $repeater $feed
    detailed_placement
    estimate_parasitics -placement
    set worst_miss  [expr {max($worst_miss, abs($best_miss))}]
    set worst_delay [expr {max($worst_delay, $best_delay)}]
}
puts [format "Clock: macro clocks at most %.1f ps off their aim, sinks delayed %.1f ps at most" \
          $worst_miss $worst_delay]

foreach leaf $leaves_of {
    lassign $leaf iterm
    puts [format "Clock: %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [late_arrival $iterm]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] restitch.tcl]

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Tree before repair, kept for the hold measurement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
