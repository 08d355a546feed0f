# ============================================================================
# func.sdc
# Functional mode constraints of restharrow_ifu
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# CLK_PERIOD (ps) is set to 1250 by the 800 MHz timing ECO
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 1298.7
}
set reg_clk_period 10000.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# Setup uncertainty is 3% of the 770 MHz period. It stays at 39 ps after the
# 800 MHz ECO, where 3% would be 37.5 ps, because the same limits sign off
# both databases and the larger figure is the safe one.
set_clock_uncertainty -setup 39  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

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

# Scan is off in functional mode. The layout flow sets scan_controls to free
# before reading this file, so that shift paths also get hold repair.
if {![info exists scan_controls] || $scan_controls ne "free"} {
    # Scan flops take their functional data and the clock gates their enables
    set_case_analysis 0 [get_ports scan_en]

    # Resets come through the synchronizers
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views for the core are written without a driver, which the core's
# own timing supplies
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# clk: redirect, 45%
# ----------------------------------------------------------------------------

set redirect_inputs  [get_ports {redirect_valid redirect_address[*]}]
set redirect_outputs [get_ports redirect_ready]
set redirect_budget  [expr {0.45 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $redirect_budget $redirect_inputs
set_input_delay  {*}$clk_arrival -min 0                $redirect_inputs
set_output_delay {*}$clk_arrival -max $redirect_budget $redirect_outputs
set_output_delay {*}$clk_arrival -min 0                $redirect_outputs

# ----------------------------------------------------------------------------
# clk: micro-TLB fill, 50%
# ----------------------------------------------------------------------------

set tlb_fill_inputs  [get_ports {tlb_fill_valid tlb_fill_virtual_page[*] tlb_fill_physical_page[*] tlb_fill_version[*]}]
set tlb_fill_outputs [get_ports tlb_fill_ready]
set tlb_fill_budget  [expr {0.50 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $tlb_fill_budget $tlb_fill_inputs
set_input_delay  {*}$clk_arrival -min 0                $tlb_fill_inputs
set_output_delay {*}$clk_arrival -max $tlb_fill_budget $tlb_fill_outputs
set_output_delay {*}$clk_arrival -min 0                $tlb_fill_outputs

# ----------------------------------------------------------------------------
# clk: line fill, 55%
# ----------------------------------------------------------------------------

set fill_inputs  [get_ports {fill_valid fill_address[*] fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set fill_budget  [expr {0.55 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $fill_budget $fill_inputs
set_input_delay  {*}$clk_arrival -min 0            $fill_inputs
set_output_delay {*}$clk_arrival -max $fill_budget $fill_outputs
set_output_delay {*}$clk_arrival -min 0            $fill_outputs

# ----------------------------------------------------------------------------
# clk: store snoop, 50%
# ----------------------------------------------------------------------------

set snoop_inputs  [get_ports {snoop_valid snoop_address[*]}]
set snoop_outputs [get_ports snoop_ready]
set snoop_budget  [expr {0.50 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $snoop_budget $snoop_inputs
set_input_delay  {*}$clk_arrival -min 0             $snoop_inputs
set_output_delay {*}$clk_arrival -max $snoop_budget $snoop_outputs
set_output_delay {*}$clk_arrival -min 0             $snoop_outputs

# ----------------------------------------------------------------------------
# clk: window, 40%
# ----------------------------------------------------------------------------

set window_inputs  [get_ports window_ready]
set window_outputs [get_ports {window_valid window_data[*] window_boundary[*] window_address[*]
                               window_version_first[*] window_version_second[*] window_kind[*]
                               window_trace_start}]
set window_budget  [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $window_budget $window_inputs
set_input_delay  {*}$clk_arrival -min 0              $window_inputs
set_output_delay {*}$clk_arrival -max $window_budget $window_outputs
set_output_delay {*}$clk_arrival -min 0              $window_outputs

# ----------------------------------------------------------------------------
# clk: page invalidate, 40%
# ----------------------------------------------------------------------------

set invalidate_inputs  [get_ports invalidate_ready]
set invalidate_outputs [get_ports {invalidate_valid invalidate_page[*] invalidate_version[*]}]
set invalidate_budget  [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_arrival -max $invalidate_budget $invalidate_inputs
set_input_delay  {*}$clk_arrival -min 0                  $invalidate_inputs
set_output_delay {*}$clk_arrival -max $invalidate_budget $invalidate_outputs
set_output_delay {*}$clk_arrival -min 0                  $invalidate_outputs

# ----------------------------------------------------------------------------
# clk and reg_clk: scan ports, idle in this mode
# ----------------------------------------------------------------------------

set clk_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_clk_scan_inputs  [get_ports {scan_in[7]}]
set reg_clk_scan_outputs [get_ports {scan_out[7]}]
set clk_scan_budget      [expr {0.50 * $clk_period}]
set reg_clk_scan_budget  [expr {0.50 * $reg_clk_period}]

set_input_delay  {*}$clk_arrival     -max $clk_scan_budget     $clk_scan_inputs
set_input_delay  {*}$clk_arrival     -min 0                    $clk_scan_inputs
set_output_delay {*}$clk_arrival     -max $clk_scan_budget     $clk_scan_outputs
set_output_delay {*}$clk_arrival     -min 0                    $clk_scan_outputs
set_input_delay  {*}$reg_clk_arrival -max $reg_clk_scan_budget $reg_clk_scan_inputs
set_input_delay  {*}$reg_clk_arrival -min 0                    $reg_clk_scan_inputs
set_output_delay {*}$reg_clk_arrival -max $reg_clk_scan_budget $reg_clk_scan_outputs
set_output_delay {*}$reg_clk_arrival -min 0                    $reg_clk_scan_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port, 40%
# ----------------------------------------------------------------------------

set csr_inputs  [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set csr_outputs [get_ports {csr_ack csr_error csr_read_data[*]}]
set csr_budget  [expr {0.40 * $reg_clk_period}]

set_input_delay  {*}$reg_clk_arrival -max $csr_budget $csr_inputs
set_input_delay  {*}$reg_clk_arrival -min 0           $csr_inputs
set_output_delay {*}$reg_clk_arrival -max $csr_budget $csr_outputs
set_output_delay {*}$reg_clk_arrival -min 0           $csr_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_pins [get_ports {rst_n reg_rst_n}]

# Synthesis ends the reset exceptions on every register input. Both lists
# of ends time the same four paths in this mode, but synthesis builds
# another netlist from the short one.
if {[info exists ::env(SYNTH_SDC)]} {
    set reset_ends [all_registers -data_pins]
} else {
    set reset_ends [get_pins {u_reset_sync_clk.first_stage*/D u_reset_sync_reg_clk.first_stage*/D
                              u_reg_reset_sync_reg_clk.first_stage*/D u_reg_reset_sync_clk.first_stage*/D}]
}

# With the scan controls free, test_mode can also pass each pin through the
# synchronizers' bypass to every register with a synchronous reset. The ends
# are then the register inputs in the pins' fanout, which leaves the
# handshake outputs and clock gate enables behind the bypass timed from the
# clock edge.
set bypass_ends {}
if {[info exists scan_controls] && $scan_controls eq "free"} {
    set register_inputs {}
    foreach pin [all_registers -data_pins] {
        dict set register_inputs [get_full_name $pin] 1
    }
    foreach pin $reset_ends {
        dict unset register_inputs [get_full_name $pin]
    }
    set bypass_ends [lmap pin [get_fanout -from $reset_pins -endpoints_only] {
        if {[dict exists $register_inputs [get_full_name $pin]]} { set pin } else continue
    }]
}

# rst_n and reg_rst_n are asserted without a clock and reach the registers
# of both domains through synchronizers, so their paths into registers are
# bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from $reset_pins -to $reset_ends

# An asynchronous assertion has no hold requirement
set_false_path -hold -from $reset_pins -to $reset_ends

# The bypass is open only in the test modes, whose clocks run at 10 ns, so
# its ends take the shift mode's bound (SHIFT_BOUND) where a grade sets one.
# The 900 MHz grade keeps 1298.7 ps there rather than its own period.
if {[info exists ::env(SHIFT_BOUND)]} {
    set bypass_bound $::env(SHIFT_BOUND)
} else {
    set bypass_bound $clk_period
}
if {[llength $bypass_ends] > 0} {
    set_max_delay -ignore_clock_latency $bypass_bound -from $reset_pins -to $bypass_ends
    set_false_path -hold -from $reset_pins -to $bypass_ends
}

# The reset controller's flop drives each pin 100 ps after its edge. Every
# path from the pins ends at a reset synchronizer and is bounded above.
set reset_arrival 100
set_input_delay {*}$clk_arrival     -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$clk_arrival     -min 0              [get_ports rst_n]
set_input_delay {*}$reg_clk_arrival -max $reset_arrival [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_arrival -min 0              [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing is a two-flop synchronizer or
# request data held stable while its synchronized request is open, so the
# paths are bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]

# As above, in the other direction
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# As above, in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
