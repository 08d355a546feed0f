# ============================================================================
# patch.tcl
# STITCH_CONTROL wired on spare cells, metal only
# ============================================================================

# Every cell of the patch is a spare of the 1.2 base, and no cell is added,
# moved, resized or swapped. Names of the base's own nets are those of
# synthesis, which the base keeps; the script stops if any is missing or if
# a load to be moved is not on its net.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_IN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc base_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "patch: the base has no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set cell [$::block findInst $inst]
    if {$cell eq "NULL"} { error "patch: the base has no cell $inst" }
    set net [[$cell findITerm $pin] getNet]
    if {$net eq "NULL"} { error "patch: $inst/$pin is on no net" }
    $net getName
}

# ----------------------------------------------------------------------------
# Nets of the base
# ----------------------------------------------------------------------------

# Register port side: the held access and the reset of clk
set address_low_n(2)  [pin_net {u_csr_bridge.held_address\[2\]$_DFFE_PP_} QN]
set address_low_n(3)  [pin_net {u_csr_bridge.held_address\[3\]$_DFFE_PP_} QN]
set address_low_n(4)  [pin_net {u_csr_bridge.held_address\[4\]$_DFFE_PP_} QN]
set address_low_n(5)  [pin_net {u_csr_bridge.held_address\[5\]$_DFFE_PP_} QN]
set address_low_n(6)  [pin_net {u_csr_bridge.held_address\[6\]$_DFFE_PP_} QN]
set address_low_n(7)  [pin_net {u_csr_bridge.held_address\[7\]$_DFFE_PP_} QN]
set address_high_zero _1498_
set address_byte_zero _1502_
set write_n           [pin_net {u_csr_bridge.held_write$_DFFE_PP_} QN]
set write_data_n      [pin_net {u_csr_bridge.held_write_data\[0\]$_DFFE_PP_} QN]
set access_n          _1493_
set reset_n           _1441_
set read_data         u_csr_bridge._0135_
set access_error      _1637_

# Stitch decision: its final AND and the hit and stale bits of stage 4
set stitch_ok         _1487_
set version_high      _1486_
set version_low       _1474_
set entry_version     _1477_
set hit               [pin_net _2176_ A]
set stale_n           [pin_net _2176_ B]

# The new register is a spare flop on the clk tree and chain. A spare
# buffer beside it drives the 100 um to the stitch decision, which the
# flop's own output could not do within the slew limit.
set flop              spare_r2_SDFHx1_30
set value_n           [pin_net $flop QN]

# ----------------------------------------------------------------------------
# Spare cells and their pins
# ----------------------------------------------------------------------------

# Address 0x0030: bits 15:8, 7, 6, 3:0 clear and bits 5 and 4 set
set wiring [list \
    spare_r1_AND2x2_4     [list A $address_high_zero B $address_byte_zero Y sc_decode_outer] \
    spare_r1_AND2x4_5     [list A $address_low_n(7) B $address_low_n(6) Y sc_decode_upper] \
    spare_g26_AND2x2_4    [list A $address_low_n(3) B $address_low_n(2) Y sc_decode_lower] \
    spare_r1_NOR2xp67_2   [list A $address_low_n(5) B $address_low_n(4) Y sc_decode_set] \
    spare_r1_NAND2xp5_0   [list A sc_decode_outer B sc_decode_upper Y sc_decode_high_n] \
    spare_r1_NAND2x1_1    [list A sc_decode_lower B sc_decode_set Y sc_decode_low_n] \
    spare_r1_OR2x2_6      [list A sc_decode_high_n B sc_decode_low_n Y sc_select_n] \
    spare_r1_NOR2x1_3     [list A sc_decode_high_n B sc_decode_low_n Y sc_select] \
    \
    spare_r2_OR2x2_6      [list A $access_n B $write_n Y sc_write_access_n] \
    spare_r2_NOR2xp67_2   [list A sc_write_access_n B sc_select_n Y sc_write] \
    spare_r2_OR2x4_7      [list A sc_write_access_n B sc_select_n Y sc_write_n] \
    spare_r2_AOI22xp5_10  [list A1 sc_write A2 $write_data_n B1 sc_write_n B2 $value_n Y sc_next] \
    spare_r2_AND2x2_4     [list A sc_next B $reset_n Y sc_flop_d] \
    $flop                 [list D sc_flop_d] \
    \
    spare_g26_AND2x4_5    [list A sc_select B $write_n Y sc_read] \
    spare_r2_INVx1_26     [list A $value_n Y sc_value] \
    spare_r2_AO21x1_16    [list A1 sc_read A2 sc_value B $read_data Y sc_read_data] \
    spare_r2_AND2x4_5     [list A $access_error B sc_select_n Y sc_error] \
    \
    spare_s1_AND2x2_4     [list A $version_low B $entry_version Y sc_stitch_low] \
    spare_s1_NAND2xp5_0   [list A $hit B $stale_n Y sc_stitch_entry_n] \
    spare_r2_BUFx4_29     [list A $value_n Y sc_value_far] \
    spare_s1_NOR2x1_3     [list A sc_value_far B sc_stitch_entry_n Y sc_stitch_bypass] \
    spare_s1_AO21x2_17    [list A1 $version_high A2 sc_stitch_low B sc_stitch_bypass Y sc_stitch_ok] \
]

# Loads taken from a base net onto a patch net: the read data and error of
# the response registers, and every load of the stitch decision
set moves [list \
    $read_data    sc_read_data  {u_csr_bridge._0453_/A2 u_csr_bridge._0453_/A3} \
    $access_error sc_error      {u_csr_bridge._0669_/A2 u_csr_bridge._0669_/A3} \
    $stitch_ok    sc_stitch_ok  all \
]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

source $::env(ECO_EDITS_TCL)
begin_edits

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match sc_* $name]} { error "patch: the base has no net $name" }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set used {}
foreach {name pins} $wiring {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { error "patch: $name is no spare of the base" }
    lappend used $name
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_tie [$old getName]]} { error "patch: $name/$pin is already on [$old getName]" }
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        }
        $iterm connect [patch_net $net_name]
    }
    $inst setDoNotTouch $touch
}

set moved 0
foreach {from to loads} $moves {
    set from_net [base_net $from]
    set to_net   [patch_net $to]
    set found {}
    foreach iterm [$from_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string match spare_* $pin]} continue
        if {$loads eq "all" || $pin in $loads} { lappend found $iterm $pin }
    }
    if {$loads ne "all" && [llength $found] != 2 * [llength $loads]} {
        error "patch: $from does not carry the loads $loads"
    }
    foreach {iterm pin} $found {
        $iterm disconnect
        $iterm connect $to_net
        incr moved
    }
}

puts "Patch: [llength $used] spares wired, $moved loads moved"

# ----------------------------------------------------------------------------
# Routing and results
# ----------------------------------------------------------------------------

# A netlist alone, for a check of the logic before routing
if {[info exists ::env(PATCH_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $::env(PATCH_NETLIST)
    write_def $::env(PATCH_NETLIST).def
}

if {[info exists ::env(PATCH_OUT)]} {
    finish_edits
    set used_file [open $::env(PATCH_USED) w]
    puts $used_file [join $used \n]
    close $used_file
    write_db $::env(PATCH_OUT)
    write_sdc $::env(PATCH_SDC)
}
