# ============================================================================
# pins_fixed.tcl
# Signal pins placed as in a released abstract
# ============================================================================

# Every signal pin of the block is fixed where the abstract of PIN_LEF has
# it, with the same layer and shape, so that a database of another grade
# drops into the core floorplan with the released pins. The pin placer then
# has nothing left to place in the interface regions of pins.tcl.
set lef [open $::env(PIN_LEF)]
set pin ""
set placed 0
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set layer ""
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin eq "" || $use ne "SIGNAL"} continue
            lassign [lrange $words 1 4] x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer \
                -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr placed
            set pin ""
        }
    }
}
close $lef

set ports [llength [lsearch -all -inline -not -regexp \
                        [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $ports} {
    error "pins_fixed.tcl: $placed pins placed from $::env(PIN_LEF), the design has $ports signal ports"
}
puts "Pins: $placed signal pins fixed as in [file tail $::env(PIN_LEF)]"
