# ============================================================================
# check_place.tcl
# Constraints, macros and supplies of the placed design
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    upvar failures failures
    puts "Check: FAIL $text"
    incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Objects that the SDC names but the design lacks show as warnings, which the
# Makefile collects from this log
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[regexp {unconstrained endpoint|register/latch pin.*no clock|combinational loop|generated clock} $setup]} {
    puts $setup
    fail "[file tail $::env(SDC)]: unconstrained endpoints, unclocked registers or loops"
} else {
    puts "Check: ok [file tail $::env(SDC)]: every endpoint constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "Check: ok [llength $macros] macros checked for place and overlap"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are on no net"
}

# Cells are not yet on their rows after global placement, so only the grid
# and the macros on it are traced
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} {
        fail "$net grid: $message"
    } else {
        puts "Check: ok $net grid connected"
    }
}

if {$failures} {
    puts "Check: $failures failures"
    exit 1
}
