# ============================================================================
# shift.sdc
# Scan shift mode constraints of restharrow_ifu
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz from their own ports
set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk reg_clk}]

# Bound of the asynchronous paths below (ps): one functional clk period, or
# SHIFT_BOUND where a grade sets it. The 900 MHz grade keeps the 770 MHz
# period, 1298.7 ps, because the shift clocks stay at 10 ns and nothing in
# shift asks for a bound of 1111.1 ps.
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 1298.7
}
if {[info exists ::env(SHIFT_BOUND)]} {
    set async_bound $::env(SHIFT_BOUND)
} else {
    set async_bound $clk_period
}

# On-chip variation, 5% on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The macros have a single typical view, so they take 10% each way
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the resets follow their pins past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 6
# ----------------------------------------------------------------------------

set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget      [expr {0.40 * $shift_period}]

set_input_delay  {*}$clk_arrival -max $scan_budget $clk_scan_inputs
set_input_delay  {*}$clk_arrival -min 0            $clk_scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0            $clk_scan_outputs

# ----------------------------------------------------------------------------
# clk: functional ports, idle while shifting
# ----------------------------------------------------------------------------

set clk_inputs  [get_ports {redirect_valid redirect_address[*]
                            tlb_fill_valid tlb_fill_virtual_page[*] tlb_fill_physical_page[*] tlb_fill_version[*]
                            fill_valid fill_address[*] fill_data[*]
                            snoop_valid snoop_address[*]
                            window_ready invalidate_ready}]
set clk_outputs [get_ports {redirect_ready tlb_fill_ready fill_ready snoop_ready
                            window_valid window_data[*] window_boundary[*] window_address[*]
                            window_version_first[*] window_version_second[*] window_kind[*] window_trace_start
                            invalidate_valid invalidate_page[*] invalidate_version[*]}]
set port_budget [expr {0.40 * $shift_period}]

set_input_delay  {*}$clk_arrival -max $port_budget $clk_inputs
set_input_delay  {*}$clk_arrival -min 0            $clk_inputs
set_output_delay {*}$clk_arrival -max $port_budget $clk_outputs
set_output_delay {*}$clk_arrival -min 0            $clk_outputs

# ----------------------------------------------------------------------------
# reg_clk: scan chain 7
# ----------------------------------------------------------------------------

set reg_clk_scan_inputs  [get_ports {scan_in[7]}]
set reg_clk_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$reg_clk_arrival -max $scan_budget $reg_clk_scan_inputs
set_input_delay  {*}$reg_clk_arrival -min 0            $reg_clk_scan_inputs
set_output_delay {*}$reg_clk_arrival -max $scan_budget $reg_clk_scan_outputs
set_output_delay {*}$reg_clk_arrival -min 0            $reg_clk_scan_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port, idle while shifting
# ----------------------------------------------------------------------------

set csr_inputs  [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set csr_outputs [get_ports {csr_ack csr_error csr_read_data[*]}]

set_input_delay  {*}$reg_clk_arrival -max $port_budget $csr_inputs
set_input_delay  {*}$reg_clk_arrival -min 0            $csr_inputs
set_output_delay {*}$reg_clk_arrival -max $port_budget $csr_outputs
set_output_delay {*}$reg_clk_arrival -min 0            $csr_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The pins reach the first stages of the reset synchronizers, and through
# the synchronizer bypass every register with a synchronous reset. The ends
# are the register inputs in the pins' fanout, which leaves out the clock
# gate enables and handshake outputs on the same nets.
set reset_pins [get_ports {rst_n reg_rst_n}]
set register_inputs {}
foreach pin [all_registers -data_pins] {
    dict set register_inputs [get_full_name $pin] 1
}
set reset_ends [lmap pin [get_fanout -from $reset_pins -endpoints_only] {
    if {[dict exists $register_inputs [get_full_name $pin]]} { set pin } else continue
}]

# The reset pins are driven without a clock in every mode, and here reach
# the registers directly through the synchronizer bypass, so their paths into
# registers are bounded as the crossings.
set_max_delay -ignore_clock_latency $async_bound -from $reset_pins -to $reset_ends

# An asynchronous assertion has no hold requirement
set_false_path -hold -from $reset_pins -to $reset_ends

# Through the bypass each reset pin also gates the handshake outputs of its
# domain. Those paths are timed from the clock edge against the output
# budgets, because a bound of one clk period cannot hold the 4 ns budget of
# csr_ack. The reset controller's flop drives each pin 100 ps after its edge.
set reset_arrival 100
set_input_delay {*}$clk_arrival     -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$clk_arrival     -min 0              [get_ports rst_n]
set_input_delay {*}$reg_clk_arrival -max $reset_arrival [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_arrival -min 0              [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The shift clocks come from separate pins with no fixed phase, and the chains
# never mix them. Any crossing left in this mode is bounded as in functional
# mode, or by SHIFT_BOUND.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to [get_clocks reg_clk]

# As above, in the other direction
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks reg_clk] -to [get_clocks clk]

# No hold relation between the two shift clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# As above, in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
