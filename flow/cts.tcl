# ============================================================================
# cts.tcl
# Clock wire values and macro clock pins before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 20 ohm/um
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros' clock pins are taken off the clock before the tree is built,
# so that their 25 fF pins do not join flop clusters. The clock hook after
# the tree joins each one on a leaf buffer of its own.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue

    # A register file has a read and a write clock
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    set clock_pins [get_lib_pins -of_objects $lib_cell -filter "is_clock==1"]
    foreach clock_pin [lsort -unique [lmap pin $clock_pins { get_name $pin }]] {
        set iterm [$inst findITerm $clock_pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro [$inst getName] has no net on its clock pin $clock_pin"
        }
        lappend ::macro_clocks [list [$inst getName] $clock_pin [$net getName]]
        $iterm disconnect
    }
}
puts "Clock: [llength $::macro_clocks] macro clock pins disconnected"
