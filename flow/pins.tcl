# ============================================================================
# pins.tcl
# Pin regions by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set third [expr {double([$die yMax] - [$die yMin]) / $dbu / 3.0}]
set top   [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# West: redirect and micro-TLB fill in the north third, line fill in the
# middle third, snoop in the south third
set_io_pin_constraint -pin_names [port_names {redirect_* tlb_fill_*}] \
    -region left:[expr {2 * $third}]-$top
set_io_pin_constraint -pin_names [port_names fill_*] \
    -region left:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [port_names snoop_*] \
    -region left:0-$third

# East: window and page invalidate
set_io_pin_constraint -pin_names [port_names {window_* invalidate_*}] -region right:*

# North: register port with its clock and reset
set_io_pin_constraint -pin_names [port_names {csr_* reg_clk reg_rst_n}] -region top:*

# South: main clock and reset, test controls and scan chains
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}] \
    -region bottom:*
