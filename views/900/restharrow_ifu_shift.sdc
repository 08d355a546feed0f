# Written by make handoff-900: write_sdc in flow/handoff_sdc.tcl from constraints/shift.sdc, on the 900 MHz database
# libraries: asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz -corner slow, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz -corner slow, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib -corner slow, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz -corner slow, fakeram_256x64.lib -corner slow, fakeram7_64x28.lib -corner slow, fakeregfile_128x64.lib -corner slow, asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz -corner fast, asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz -corner fast, asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib -corner fast, asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz -corner fast, fakeram_256x64.lib -corner fast, fakeram7_64x28.lib -corner fast, fakeregfile_128x64.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design restharrow_ifu
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 300.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name reg_clk -period 10000.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 300.0000 reg_clk
set_clock_uncertainty -hold 8.0000 reg_clk
set_propagated_clock [get_clocks {reg_clk}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[0]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[10]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[11]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[12]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[12]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[13]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[13]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[14]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[15]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[15]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[1]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[2]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[3]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[4]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[5]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[6]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[7]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[8]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[9]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_address[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_req}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_req}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[10]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[11]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[12]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[13]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[14]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[15]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[16]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[17]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[18]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[19]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[1]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[20]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[21]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[22]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[23]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[24]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[25]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[26]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[27]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[28]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[29]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[2]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[30]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[31]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[3]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[4]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[5]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[6]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[7]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[8]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[9]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_write}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_address[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[100]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[101]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[102]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[103]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[104]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[105]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[106]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[107]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[108]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[109]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[110]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[111]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[112]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[113]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[114]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[115]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[116]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[117]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[118]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[119]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[120]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[121]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[122]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[123]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[124]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[125]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[126]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[127]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[128]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[129]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[130]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[131]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[132]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[133]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[134]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[135]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[136]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[137]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[138]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[139]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[140]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[141]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[142]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[143]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[144]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[145]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[146]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[147]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[148]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[149]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[150]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[151]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[152]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[153]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[154]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[155]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[156]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[157]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[158]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[159]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[160]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[161]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[162]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[163]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[164]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[165]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[166]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[167]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[168]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[169]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[170]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[171]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[172]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[173]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[174]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[175]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[176]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[177]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[178]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[179]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[180]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[181]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[182]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[183]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[184]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[185]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[186]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[187]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[188]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[189]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[190]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[191]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[192]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[193]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[194]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[195]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[196]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[197]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[198]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[199]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[200]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[201]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[202]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[203]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[204]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[205]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[206]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[207]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[208]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[209]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[210]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[211]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[212]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[213]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[214]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[215]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[216]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[217]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[218]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[219]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[220]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[221]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[222]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[223]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[224]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[225]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[226]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[227]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[228]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[229]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[230]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[231]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[232]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[233]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[234]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[235]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[236]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[237]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[238]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[239]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[240]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[241]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[242]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[243]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[244]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[245]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[246]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[247]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[248]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[249]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[250]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[251]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[252]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[253]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[254]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[255]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[256]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[256]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[257]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[257]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[258]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[258]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[259]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[259]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[260]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[260]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[261]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[261]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[262]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[262]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[263]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[263]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[264]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[264]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[265]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[265]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[266]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[266]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[267]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[267]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[268]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[268]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[269]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[269]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[270]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[270]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[271]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[271]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[272]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[272]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[273]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[273]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[274]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[274]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[275]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[275]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[276]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[276]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[277]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[277]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[278]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[278]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[279]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[279]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[280]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[280]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[281]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[281]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[282]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[282]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[283]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[283]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[284]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[284]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[285]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[285]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[286]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[286]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[287]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[287]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[288]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[288]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[289]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[289]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[290]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[290]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[291]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[291]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[292]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[292]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[293]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[293]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[294]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[294]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[295]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[295]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[296]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[296]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[297]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[297]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[298]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[298]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[299]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[299]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[300]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[300]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[301]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[301]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[302]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[302]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[303]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[303]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[304]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[304]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[305]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[305]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[306]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[306]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[307]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[307]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[308]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[308]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[309]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[309]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[310]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[310]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[311]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[311]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[312]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[312]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[313]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[313]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[314]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[314]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[315]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[315]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[316]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[316]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[317]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[317]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[318]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[318]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[319]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[319]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[320]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[320]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[321]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[321]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[322]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[322]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[323]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[323]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[324]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[324]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[325]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[325]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[326]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[326]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[327]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[327]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[328]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[328]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[329]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[329]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[330]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[330]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[331]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[331]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[332]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[332]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[333]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[333]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[334]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[334]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[335]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[335]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[336]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[336]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[337]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[337]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[338]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[338]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[339]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[339]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[340]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[340]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[341]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[341]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[342]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[342]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[343]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[343]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[344]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[344]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[345]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[345]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[346]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[346]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[347]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[347]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[348]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[348]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[349]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[349]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[350]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[350]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[351]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[351]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[352]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[352]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[353]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[353]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[354]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[354]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[355]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[355]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[356]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[356]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[357]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[357]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[358]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[358]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[359]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[359]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[360]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[360]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[361]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[361]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[362]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[362]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[363]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[363]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[364]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[364]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[365]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[365]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[366]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[366]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[367]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[367]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[368]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[368]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[369]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[369]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[370]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[370]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[371]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[371]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[372]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[372]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[373]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[373]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[374]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[374]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[375]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[375]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[376]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[376]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[377]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[377]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[378]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[378]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[379]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[379]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[380]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[380]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[381]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[381]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[382]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[382]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[383]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[383]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[384]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[384]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[385]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[385]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[386]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[386]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[387]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[387]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[388]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[388]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[389]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[389]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[390]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[390]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[391]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[391]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[392]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[392]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[393]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[393]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[394]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[394]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[395]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[395]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[396]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[396]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[397]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[397]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[398]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[398]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[399]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[399]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[39]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[400]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[400]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[401]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[401]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[402]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[402]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[403]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[403]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[404]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[404]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[405]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[405]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[406]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[406]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[407]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[407]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[408]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[408]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[409]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[409]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[40]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[410]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[410]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[411]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[411]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[412]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[412]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[413]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[413]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[414]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[414]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[415]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[415]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[416]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[416]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[417]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[417]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[418]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[418]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[419]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[419]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[41]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[420]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[420]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[421]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[421]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[422]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[422]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[423]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[423]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[424]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[424]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[425]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[425]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[426]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[426]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[427]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[427]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[428]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[428]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[429]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[429]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[42]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[430]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[430]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[431]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[431]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[432]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[432]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[433]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[433]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[434]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[434]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[435]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[435]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[436]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[436]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[437]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[437]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[438]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[438]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[439]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[439]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[43]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[440]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[440]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[441]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[441]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[442]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[442]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[443]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[443]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[444]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[444]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[445]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[445]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[446]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[446]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[447]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[447]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[448]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[448]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[449]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[449]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[44]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[450]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[450]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[451]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[451]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[452]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[452]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[453]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[453]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[454]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[454]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[455]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[455]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[456]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[456]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[457]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[457]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[458]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[458]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[459]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[459]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[45]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[460]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[460]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[461]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[461]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[462]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[462]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[463]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[463]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[464]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[464]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[465]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[465]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[466]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[466]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[467]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[467]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[468]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[468]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[469]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[469]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[46]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[470]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[470]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[471]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[471]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[472]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[472]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[473]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[473]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[474]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[474]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[475]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[475]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[476]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[476]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[477]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[477]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[478]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[478]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[479]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[479]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[47]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[480]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[480]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[481]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[481]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[482]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[482]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[483]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[483]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[484]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[484]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[485]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[485]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[486]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[486]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[487]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[487]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[488]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[488]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[489]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[489]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[48]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[490]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[490]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[491]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[491]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[492]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[492]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[493]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[493]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[494]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[494]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[495]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[495]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[496]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[496]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[497]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[497]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[498]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[498]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[499]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[499]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[49]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[500]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[500]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[501]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[501]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[502]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[502]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[503]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[503]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[504]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[504]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[505]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[505]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[506]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[506]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[507]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[507]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[508]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[508]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[509]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[509]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[50]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[510]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[510]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[511]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[511]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[51]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[52]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[53]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[54]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[55]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[56]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[57]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[58]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[59]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[60]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[61]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[62]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[63]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[64]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[65]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[66]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[67]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[68]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[69]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[70]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[71]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[72]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[73]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[74]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[75]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[76]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[77]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[78]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[79]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[80]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[81]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[82]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[83]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[84]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[85]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[86]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[87]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[88]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[89]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[90]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[91]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[92]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[93]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[94]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[95]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[96]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[97]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[98]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[99]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_valid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_ready}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[39]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[40]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[41]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[42]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[43]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[44]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[45]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[46]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[47]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_address[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_valid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_valid}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 100.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[36]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[37]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[38]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_address[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_valid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_physical_page[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_valid}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_version[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[10]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[11]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[12]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[13]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[14]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[15]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[16]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[17]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[18]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[19]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[20]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[21]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[22]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[23]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[24]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[25]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[26]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[27]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[28]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[29]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[30]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[31]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[32]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[33]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[34]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[35]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[8]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[9]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_virtual_page[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_ready}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_ready}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_ack}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_ack}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_error}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_error}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[16]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[17]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[18]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[19]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[20]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[21]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[22]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[23]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[24]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[25]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[26]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[27]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[28]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[29]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[30]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[31]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {csr_read_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_ready}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {fill_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[16]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[17]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[18]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[19]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[20]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[21]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[22]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[23]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[24]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[25]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[26]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_page[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_valid}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {invalidate_version[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_ready}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {redirect_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_ready}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {snoop_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_ready}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {tlb_fill_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[16]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[17]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[18]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[19]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[20]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[21]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[22]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[23]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[24]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[25]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[26]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[27]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[28]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[29]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[30]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[31]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[32]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[33]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[34]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[35]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[36]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[37]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[38]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[39]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[40]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[41]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[42]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[43]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[44]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[45]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[46]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[47]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_address[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[16]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[17]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[18]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[19]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[20]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[21]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[22]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[23]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[24]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[25]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[26]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[27]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[28]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[29]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[30]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[31]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_boundary[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[100]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[101]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[102]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[103]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[104]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[105]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[106]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[107]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[108]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[109]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[110]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[111]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[112]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[113]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[114]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[115]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[116]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[117]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[118]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[119]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[120]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[121]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[122]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[123]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[124]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[125]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[126]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[127]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[128]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[129]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[130]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[131]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[132]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[133]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[134]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[135]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[136]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[137]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[138]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[139]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[140]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[141]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[142]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[143]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[144]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[145]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[146]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[147]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[148]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[149]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[150]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[151]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[152]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[153]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[154]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[155]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[156]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[157]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[158]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[159]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[160]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[161]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[162]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[163]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[164]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[165]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[166]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[167]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[168]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[169]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[16]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[170]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[171]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[172]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[173]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[174]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[175]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[176]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[177]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[178]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[179]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[17]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[180]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[181]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[182]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[183]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[184]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[185]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[186]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[187]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[188]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[189]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[18]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[190]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[191]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[192]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[193]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[194]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[195]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[196]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[197]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[198]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[199]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[19]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[200]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[201]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[202]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[203]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[204]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[205]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[206]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[207]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[208]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[209]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[20]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[210]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[211]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[212]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[213]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[214]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[215]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[216]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[217]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[218]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[219]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[21]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[220]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[221]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[222]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[223]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[224]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[225]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[226]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[227]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[228]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[229]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[22]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[230]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[231]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[232]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[233]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[234]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[235]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[236]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[237]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[238]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[239]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[23]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[240]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[241]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[242]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[243]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[244]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[245]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[246]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[247]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[248]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[249]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[24]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[250]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[251]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[252]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[253]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[254]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[255]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[25]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[26]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[27]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[28]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[29]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[30]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[31]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[32]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[33]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[34]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[35]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[36]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[37]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[38]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[39]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[40]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[41]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[42]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[43]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[44]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[45]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[46]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[47]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[48]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[49]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[50]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[51]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[52]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[53]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[54]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[55]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[56]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[57]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[58]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[59]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[60]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[61]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[62]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[63]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[64]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[65]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[66]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[67]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[68]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[69]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[70]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[71]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[72]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[73]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[74]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[75]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[76]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[77]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[78]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[79]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[80]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[81]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[82]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[83]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[84]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[85]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[86]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[87]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[88]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[89]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[90]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[91]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[92]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[93]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[94]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[95]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[96]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[97]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[98]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[99]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_kind[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_kind[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_kind[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_kind[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_trace_start}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_trace_start}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_valid}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_first[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[10]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[11]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[12]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[13]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[14]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[15]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[8]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[9]}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.set_second[0]$_DFF_P_/CLK}] [get_ports {window_version_second[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {reg_clk}] 1298.7000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {clk}] 1298.7000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]\
    -to [list [get_pins {u_back.ev_miss$_SDFF_PP0_/D}]\
           [get_pins {u_back.ev_window$_SDFF_PP0_/D}]\
           [get_pins {u_back.s5_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_valid$_DFF_P_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[10]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[11]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[12]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[13]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[14]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[3]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[4]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[5]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[6]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[7]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[8]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[9]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.record_pending$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.restart_valid$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.buffer_hold$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[0]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[1]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[2]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[3]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[4]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[5]$_DFF_P_/D}]\
           [get_pins {u_csr_block.counter_value[0][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.inject_copy$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.parity_inject$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.version_check_disable$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.ack_level$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.armed$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_ack$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_error$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.port_state[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.port_state[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.request_level$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.request_port$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.settle[0]$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.settle[1]$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ack_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ack_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ready_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ready_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_request_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_front.ev_parity_error$_DFF_P_/D}]\
           [get_pins {u_front.ev_snoop$_SDFF_PP0_/D}]\
           [get_pins {u_front.macro_hold$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[0].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[1].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[3].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[4].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[5].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[6].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[7].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[0][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[0][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[10][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[10][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[11][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[11][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[12][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[12][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[13][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[13][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[14][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[14][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[15][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[15][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[16][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[16][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[17][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[17][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[18][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[18][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[19][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[19][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[1][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[1][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[20][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[20][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[21][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[21][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[22][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[22][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[23][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[23][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[24][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[24][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[25][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[25][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[26][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[26][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[27][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[27][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[28][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[28][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[29][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[29][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[2][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[2][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[30][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[30][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[31][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[31][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[32][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[32][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[33][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[33][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[34][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[34][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[35][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[35][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[36][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[36][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[37][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[37][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[38][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[38][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[39][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[39][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[3][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[3][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[40][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[40][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[41][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[41][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[42][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[42][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[43][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[43][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[44][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[44][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[45][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[45][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[46][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[46][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[47][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[47][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[48][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[48][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[49][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[49][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[4][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[4][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[50][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[50][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[51][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[51][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[52][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[52][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[53][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[53][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[54][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[54][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[55][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[55][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[56][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[56][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[57][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[57][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[58][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[58][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[59][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[59][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[5][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[5][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[60][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[60][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[61][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[61][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[62][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[62][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[63][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[63][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[6][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[6][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[7][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[7][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[8][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[8][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[9][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[9][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.sweep_compare$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.miss_stale$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.miss_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.mode[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.mode[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.replay_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_queue$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.sequential_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_kind[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_kind[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_entry_reset_held$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_kind_held[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_kind_held[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_trace_start_held$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[16]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[17]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[18]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[19]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[20]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[21]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[22]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[23]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[24]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[25]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[26]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[27]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[28]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[29]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[30]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[31]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[32]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.prepare$_DFF_P_/D}]\
           [get_pins {u_front.u_fill_unit.write$_DFF_P_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.fill_pending$_DFF_P_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.bump_add$_DFF_P_/D}]\
           [get_pins {u_front.u_page_versions.bump_write$_DFF_P_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clearing$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.table_ready$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[2]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[3]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[10]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[11]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[12]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[13]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[14]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[15]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[16]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[17]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[18]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[19]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[20]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[21]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[22]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[23]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[24]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[25]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[26]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[27]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[28]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[29]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[2]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[30]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[31]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[32]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[33]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[34]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[35]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[36]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[37]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[38]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[39]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[3]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[40]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[41]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[42]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[43]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[44]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[45]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[46]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[47]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[4]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[5]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[6]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[7]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[8]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[9]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.restore_held$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.active$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.invalidate_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[16]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[17]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[18]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[19]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[20]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[21]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[22]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[23]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[24]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[25]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[26]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.waiting$_DFF_P_/D}]\
           [get_pins {u_reg_reset_sync_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reg_reset_sync_reg_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reset_sync_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reset_sync_reg_clk.first_stage$_DFF_P_/D}]] 1298.7000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [get_clocks {reg_clk}]
set_false_path -hold\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]\
    -to [list [get_pins {u_back.ev_miss$_SDFF_PP0_/D}]\
           [get_pins {u_back.ev_window$_SDFF_PP0_/D}]\
           [get_pins {u_back.s5_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s5_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s6_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_cut$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_entry_reset$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s7_valid$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_kind[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_kind[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_trace_start$_DFFE_PP_/D}]\
           [get_pins {u_back.s8_valid$_DFF_P_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[10]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[11]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[12]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[13]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[14]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[3]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[4]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[5]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[6]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[7]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[8]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.carry_held[9]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.record_pending$_DFFE_PP_/D}]\
           [get_pins {u_back.u_cut_control.restart_valid$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.buffer_hold$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[0].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[1].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[2].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[3].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[4].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[0]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[1]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.g_entry[5].control[2]$_DFFE_PP_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[0]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[1]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[2]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[3]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[4]$_DFF_P_/D}]\
           [get_pins {u_back.u_trace_buffer.valid[5]$_DFF_P_/D}]\
           [get_pins {u_csr_block.counter_value[0][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[0][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[1][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[2][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[3][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.counter_value[4][9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.inject_copy$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.parity_inject$_DFFE_PP_/D}]\
           [get_pins {u_csr_block.version_check_disable$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.ack_level$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.armed$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_ack$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_error$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.csr_read_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_address[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.held_write_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.port_state[0]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.port_state[1]$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.request_level$_DFFE_PP_/D}]\
           [get_pins {u_csr_bridge.request_port$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.settle[0]$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.settle[1]$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ack_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ack_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ready_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_ready_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_csr_bridge.u_request_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_front.ev_parity_error$_DFF_P_/D}]\
           [get_pins {u_front.ev_snoop$_SDFF_PP0_/D}]\
           [get_pins {u_front.macro_hold$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[0].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[1].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[2].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[3].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[4].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[5].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[6].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.g_bank[7].u_slice.valid$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[0][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[10][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[11][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[12][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[13][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[14][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[15][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[16][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[17][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[18][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[19][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[1][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[20][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[21][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[22][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[23][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[24][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[25][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[26][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[27][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[28][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[29][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[2][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[30][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[31][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[32][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[33][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[34][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[35][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[36][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[37][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[38][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[39][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[3][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[40][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[41][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[42][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[43][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[44][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[45][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[46][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[47][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[48][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[49][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[4][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[50][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[51][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[52][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[53][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[54][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[55][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[56][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[57][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[58][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[59][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[5][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[60][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[61][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[62][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[63][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[6][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[7][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[8][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][0]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][1]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][2]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.line_valid[9][3]$_DFF_P_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[0][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[0][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[10][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[10][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[11][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[11][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[12][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[12][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[13][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[13][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[14][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[14][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[15][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[15][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[16][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[16][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[17][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[17][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[18][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[18][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[19][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[19][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[1][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[1][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[20][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[20][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[21][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[21][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[22][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[22][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[23][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[23][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[24][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[24][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[25][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[25][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[26][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[26][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[27][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[27][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[28][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[28][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[29][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[29][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[2][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[2][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[30][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[30][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[31][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[31][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[32][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[32][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[33][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[33][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[34][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[34][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[35][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[35][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[36][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[36][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[37][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[37][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[38][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[38][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[39][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[39][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[3][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[3][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[40][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[40][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[41][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[41][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[42][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[42][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[43][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[43][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[44][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[44][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[45][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[45][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[46][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[46][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[47][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[47][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[48][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[48][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[49][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[49][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[4][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[4][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[50][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[50][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[51][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[51][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[52][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[52][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[53][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[53][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[54][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[54][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[55][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[55][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[56][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[56][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[57][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[57][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[58][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[58][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[59][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[59][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[5][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[5][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[60][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[60][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[61][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[61][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[62][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[62][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[63][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[63][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[6][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[6][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[7][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[7][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[8][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[8][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[9][0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.replace_pointer[9][1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_code_buffer.sweep_compare$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.miss_stale$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.miss_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.mode[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.mode[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.replay_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_queue$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.replay_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.sequential_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage2_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_entry_reset$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_kind[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_kind[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_trace_start$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage3_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_entry_reset_held$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_kind_held[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_kind_held[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_trace_start_held$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.stage4_valid$_DFF_P_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fetch_control.tlb_epoch[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[16]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[17]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[18]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[19]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[20]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[21]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[22]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[23]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[24]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[25]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[26]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[27]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[28]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[29]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[30]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[31]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[32]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.line[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_fill_unit.prepare$_DFF_P_/D}]\
           [get_pins {u_front.u_fill_unit.write$_DFF_P_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_stale[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.entry_valid[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.fill_pending$_DFF_P_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_micro_tlb.replace_pointer[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.bump_add$_DFF_P_/D}]\
           [get_pins {u_front.u_page_versions.bump_write$_DFF_P_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clear_row[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.clearing$_DFFE_PP_/D}]\
           [get_pins {u_front.u_page_versions.table_ready$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.head[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[2]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue[3]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[0]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[10]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[11]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[12]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[13]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[14]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[15]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[16]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[17]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[18]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[19]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[1]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[20]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[21]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[22]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[23]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[24]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[25]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[26]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[27]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[28]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[29]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[2]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[30]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[31]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[32]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[33]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[34]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[35]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[36]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[37]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[38]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[39]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[3]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[40]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[41]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[42]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[43]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[44]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[45]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[46]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[47]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[4]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[5]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[6]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[7]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[8]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.issue_address[9]$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.restore_held$_DFF_P_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_redirect_queue.tail[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.active$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.hash[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.invalidate_valid$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[10]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[11]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[12]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[13]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[14]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[15]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[16]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[17]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[18]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[19]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[20]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[21]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[22]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[23]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[24]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[25]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[26]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[6]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[7]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[8]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.page[9]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[0]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[1]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[2]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[3]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[4]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.step[5]$_DFFE_PP_/D}]\
           [get_pins {u_front.u_snoop_unit.waiting$_DFF_P_/D}]\
           [get_pins {u_reg_reset_sync_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reg_reset_sync_reg_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reset_sync_clk.first_stage$_DFF_P_/D}]\
           [get_pins {u_reset_sync_reg_clk.first_stage$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {csr_ack}]
set_load -pin_load 5.0000 [get_ports {csr_error}]
set_load -pin_load 5.0000 [get_ports {fill_ready}]
set_load -pin_load 5.0000 [get_ports {invalidate_valid}]
set_load -pin_load 5.0000 [get_ports {redirect_ready}]
set_load -pin_load 5.0000 [get_ports {snoop_ready}]
set_load -pin_load 5.0000 [get_ports {tlb_fill_ready}]
set_load -pin_load 5.0000 [get_ports {window_trace_start}]
set_load -pin_load 5.0000 [get_ports {window_valid}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[31]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[30]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[29]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[28]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[27]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[26]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[25]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[24]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[23]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[22]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[21]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[20]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[19]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[18]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[17]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[16]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[15]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[14]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[13]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[12]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[11]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[10]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[9]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[8]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[7]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[6]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[5]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[4]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[3]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[2]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[1]}]
set_load -pin_load 5.0000 [get_ports {csr_read_data[0]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[26]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[25]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[24]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[23]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[22]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[21]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[20]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[19]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[18]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[17]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[16]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[15]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[14]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[13]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[12]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[11]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[10]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[9]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[8]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[7]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[6]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[5]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[4]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[3]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[2]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[1]}]
set_load -pin_load 5.0000 [get_ports {invalidate_page[0]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[15]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[14]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[13]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[12]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[11]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[10]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[9]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[8]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[7]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[6]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[5]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[4]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[3]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[2]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[1]}]
set_load -pin_load 5.0000 [get_ports {invalidate_version[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {window_address[47]}]
set_load -pin_load 5.0000 [get_ports {window_address[46]}]
set_load -pin_load 5.0000 [get_ports {window_address[45]}]
set_load -pin_load 5.0000 [get_ports {window_address[44]}]
set_load -pin_load 5.0000 [get_ports {window_address[43]}]
set_load -pin_load 5.0000 [get_ports {window_address[42]}]
set_load -pin_load 5.0000 [get_ports {window_address[41]}]
set_load -pin_load 5.0000 [get_ports {window_address[40]}]
set_load -pin_load 5.0000 [get_ports {window_address[39]}]
set_load -pin_load 5.0000 [get_ports {window_address[38]}]
set_load -pin_load 5.0000 [get_ports {window_address[37]}]
set_load -pin_load 5.0000 [get_ports {window_address[36]}]
set_load -pin_load 5.0000 [get_ports {window_address[35]}]
set_load -pin_load 5.0000 [get_ports {window_address[34]}]
set_load -pin_load 5.0000 [get_ports {window_address[33]}]
set_load -pin_load 5.0000 [get_ports {window_address[32]}]
set_load -pin_load 5.0000 [get_ports {window_address[31]}]
set_load -pin_load 5.0000 [get_ports {window_address[30]}]
set_load -pin_load 5.0000 [get_ports {window_address[29]}]
set_load -pin_load 5.0000 [get_ports {window_address[28]}]
set_load -pin_load 5.0000 [get_ports {window_address[27]}]
set_load -pin_load 5.0000 [get_ports {window_address[26]}]
set_load -pin_load 5.0000 [get_ports {window_address[25]}]
set_load -pin_load 5.0000 [get_ports {window_address[24]}]
set_load -pin_load 5.0000 [get_ports {window_address[23]}]
set_load -pin_load 5.0000 [get_ports {window_address[22]}]
set_load -pin_load 5.0000 [get_ports {window_address[21]}]
set_load -pin_load 5.0000 [get_ports {window_address[20]}]
set_load -pin_load 5.0000 [get_ports {window_address[19]}]
set_load -pin_load 5.0000 [get_ports {window_address[18]}]
set_load -pin_load 5.0000 [get_ports {window_address[17]}]
set_load -pin_load 5.0000 [get_ports {window_address[16]}]
set_load -pin_load 5.0000 [get_ports {window_address[15]}]
set_load -pin_load 5.0000 [get_ports {window_address[14]}]
set_load -pin_load 5.0000 [get_ports {window_address[13]}]
set_load -pin_load 5.0000 [get_ports {window_address[12]}]
set_load -pin_load 5.0000 [get_ports {window_address[11]}]
set_load -pin_load 5.0000 [get_ports {window_address[10]}]
set_load -pin_load 5.0000 [get_ports {window_address[9]}]
set_load -pin_load 5.0000 [get_ports {window_address[8]}]
set_load -pin_load 5.0000 [get_ports {window_address[7]}]
set_load -pin_load 5.0000 [get_ports {window_address[6]}]
set_load -pin_load 5.0000 [get_ports {window_address[5]}]
set_load -pin_load 5.0000 [get_ports {window_address[4]}]
set_load -pin_load 5.0000 [get_ports {window_address[3]}]
set_load -pin_load 5.0000 [get_ports {window_address[2]}]
set_load -pin_load 5.0000 [get_ports {window_address[1]}]
set_load -pin_load 5.0000 [get_ports {window_address[0]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[31]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[30]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[29]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[28]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[27]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[26]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[25]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[24]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[23]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[22]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[21]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[20]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[19]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[18]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[17]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[16]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[15]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[14]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[13]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[12]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[11]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[10]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[9]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[8]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[7]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[6]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[5]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[4]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[3]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[2]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[1]}]
set_load -pin_load 5.0000 [get_ports {window_boundary[0]}]
set_load -pin_load 5.0000 [get_ports {window_data[255]}]
set_load -pin_load 5.0000 [get_ports {window_data[254]}]
set_load -pin_load 5.0000 [get_ports {window_data[253]}]
set_load -pin_load 5.0000 [get_ports {window_data[252]}]
set_load -pin_load 5.0000 [get_ports {window_data[251]}]
set_load -pin_load 5.0000 [get_ports {window_data[250]}]
set_load -pin_load 5.0000 [get_ports {window_data[249]}]
set_load -pin_load 5.0000 [get_ports {window_data[248]}]
set_load -pin_load 5.0000 [get_ports {window_data[247]}]
set_load -pin_load 5.0000 [get_ports {window_data[246]}]
set_load -pin_load 5.0000 [get_ports {window_data[245]}]
set_load -pin_load 5.0000 [get_ports {window_data[244]}]
set_load -pin_load 5.0000 [get_ports {window_data[243]}]
set_load -pin_load 5.0000 [get_ports {window_data[242]}]
set_load -pin_load 5.0000 [get_ports {window_data[241]}]
set_load -pin_load 5.0000 [get_ports {window_data[240]}]
set_load -pin_load 5.0000 [get_ports {window_data[239]}]
set_load -pin_load 5.0000 [get_ports {window_data[238]}]
set_load -pin_load 5.0000 [get_ports {window_data[237]}]
set_load -pin_load 5.0000 [get_ports {window_data[236]}]
set_load -pin_load 5.0000 [get_ports {window_data[235]}]
set_load -pin_load 5.0000 [get_ports {window_data[234]}]
set_load -pin_load 5.0000 [get_ports {window_data[233]}]
set_load -pin_load 5.0000 [get_ports {window_data[232]}]
set_load -pin_load 5.0000 [get_ports {window_data[231]}]
set_load -pin_load 5.0000 [get_ports {window_data[230]}]
set_load -pin_load 5.0000 [get_ports {window_data[229]}]
set_load -pin_load 5.0000 [get_ports {window_data[228]}]
set_load -pin_load 5.0000 [get_ports {window_data[227]}]
set_load -pin_load 5.0000 [get_ports {window_data[226]}]
set_load -pin_load 5.0000 [get_ports {window_data[225]}]
set_load -pin_load 5.0000 [get_ports {window_data[224]}]
set_load -pin_load 5.0000 [get_ports {window_data[223]}]
set_load -pin_load 5.0000 [get_ports {window_data[222]}]
set_load -pin_load 5.0000 [get_ports {window_data[221]}]
set_load -pin_load 5.0000 [get_ports {window_data[220]}]
set_load -pin_load 5.0000 [get_ports {window_data[219]}]
set_load -pin_load 5.0000 [get_ports {window_data[218]}]
set_load -pin_load 5.0000 [get_ports {window_data[217]}]
set_load -pin_load 5.0000 [get_ports {window_data[216]}]
set_load -pin_load 5.0000 [get_ports {window_data[215]}]
set_load -pin_load 5.0000 [get_ports {window_data[214]}]
set_load -pin_load 5.0000 [get_ports {window_data[213]}]
set_load -pin_load 5.0000 [get_ports {window_data[212]}]
set_load -pin_load 5.0000 [get_ports {window_data[211]}]
set_load -pin_load 5.0000 [get_ports {window_data[210]}]
set_load -pin_load 5.0000 [get_ports {window_data[209]}]
set_load -pin_load 5.0000 [get_ports {window_data[208]}]
set_load -pin_load 5.0000 [get_ports {window_data[207]}]
set_load -pin_load 5.0000 [get_ports {window_data[206]}]
set_load -pin_load 5.0000 [get_ports {window_data[205]}]
set_load -pin_load 5.0000 [get_ports {window_data[204]}]
set_load -pin_load 5.0000 [get_ports {window_data[203]}]
set_load -pin_load 5.0000 [get_ports {window_data[202]}]
set_load -pin_load 5.0000 [get_ports {window_data[201]}]
set_load -pin_load 5.0000 [get_ports {window_data[200]}]
set_load -pin_load 5.0000 [get_ports {window_data[199]}]
set_load -pin_load 5.0000 [get_ports {window_data[198]}]
set_load -pin_load 5.0000 [get_ports {window_data[197]}]
set_load -pin_load 5.0000 [get_ports {window_data[196]}]
set_load -pin_load 5.0000 [get_ports {window_data[195]}]
set_load -pin_load 5.0000 [get_ports {window_data[194]}]
set_load -pin_load 5.0000 [get_ports {window_data[193]}]
set_load -pin_load 5.0000 [get_ports {window_data[192]}]
set_load -pin_load 5.0000 [get_ports {window_data[191]}]
set_load -pin_load 5.0000 [get_ports {window_data[190]}]
set_load -pin_load 5.0000 [get_ports {window_data[189]}]
set_load -pin_load 5.0000 [get_ports {window_data[188]}]
set_load -pin_load 5.0000 [get_ports {window_data[187]}]
set_load -pin_load 5.0000 [get_ports {window_data[186]}]
set_load -pin_load 5.0000 [get_ports {window_data[185]}]
set_load -pin_load 5.0000 [get_ports {window_data[184]}]
set_load -pin_load 5.0000 [get_ports {window_data[183]}]
set_load -pin_load 5.0000 [get_ports {window_data[182]}]
set_load -pin_load 5.0000 [get_ports {window_data[181]}]
set_load -pin_load 5.0000 [get_ports {window_data[180]}]
set_load -pin_load 5.0000 [get_ports {window_data[179]}]
set_load -pin_load 5.0000 [get_ports {window_data[178]}]
set_load -pin_load 5.0000 [get_ports {window_data[177]}]
set_load -pin_load 5.0000 [get_ports {window_data[176]}]
set_load -pin_load 5.0000 [get_ports {window_data[175]}]
set_load -pin_load 5.0000 [get_ports {window_data[174]}]
set_load -pin_load 5.0000 [get_ports {window_data[173]}]
set_load -pin_load 5.0000 [get_ports {window_data[172]}]
set_load -pin_load 5.0000 [get_ports {window_data[171]}]
set_load -pin_load 5.0000 [get_ports {window_data[170]}]
set_load -pin_load 5.0000 [get_ports {window_data[169]}]
set_load -pin_load 5.0000 [get_ports {window_data[168]}]
set_load -pin_load 5.0000 [get_ports {window_data[167]}]
set_load -pin_load 5.0000 [get_ports {window_data[166]}]
set_load -pin_load 5.0000 [get_ports {window_data[165]}]
set_load -pin_load 5.0000 [get_ports {window_data[164]}]
set_load -pin_load 5.0000 [get_ports {window_data[163]}]
set_load -pin_load 5.0000 [get_ports {window_data[162]}]
set_load -pin_load 5.0000 [get_ports {window_data[161]}]
set_load -pin_load 5.0000 [get_ports {window_data[160]}]
set_load -pin_load 5.0000 [get_ports {window_data[159]}]
set_load -pin_load 5.0000 [get_ports {window_data[158]}]
set_load -pin_load 5.0000 [get_ports {window_data[157]}]
set_load -pin_load 5.0000 [get_ports {window_data[156]}]
set_load -pin_load 5.0000 [get_ports {window_data[155]}]
set_load -pin_load 5.0000 [get_ports {window_data[154]}]
set_load -pin_load 5.0000 [get_ports {window_data[153]}]
set_load -pin_load 5.0000 [get_ports {window_data[152]}]
set_load -pin_load 5.0000 [get_ports {window_data[151]}]
set_load -pin_load 5.0000 [get_ports {window_data[150]}]
set_load -pin_load 5.0000 [get_ports {window_data[149]}]
set_load -pin_load 5.0000 [get_ports {window_data[148]}]
set_load -pin_load 5.0000 [get_ports {window_data[147]}]
set_load -pin_load 5.0000 [get_ports {window_data[146]}]
set_load -pin_load 5.0000 [get_ports {window_data[145]}]
set_load -pin_load 5.0000 [get_ports {window_data[144]}]
set_load -pin_load 5.0000 [get_ports {window_data[143]}]
set_load -pin_load 5.0000 [get_ports {window_data[142]}]
set_load -pin_load 5.0000 [get_ports {window_data[141]}]
set_load -pin_load 5.0000 [get_ports {window_data[140]}]
set_load -pin_load 5.0000 [get_ports {window_data[139]}]
set_load -pin_load 5.0000 [get_ports {window_data[138]}]
set_load -pin_load 5.0000 [get_ports {window_data[137]}]
set_load -pin_load 5.0000 [get_ports {window_data[136]}]
set_load -pin_load 5.0000 [get_ports {window_data[135]}]
set_load -pin_load 5.0000 [get_ports {window_data[134]}]
set_load -pin_load 5.0000 [get_ports {window_data[133]}]
set_load -pin_load 5.0000 [get_ports {window_data[132]}]
set_load -pin_load 5.0000 [get_ports {window_data[131]}]
set_load -pin_load 5.0000 [get_ports {window_data[130]}]
set_load -pin_load 5.0000 [get_ports {window_data[129]}]
set_load -pin_load 5.0000 [get_ports {window_data[128]}]
set_load -pin_load 5.0000 [get_ports {window_data[127]}]
set_load -pin_load 5.0000 [get_ports {window_data[126]}]
set_load -pin_load 5.0000 [get_ports {window_data[125]}]
set_load -pin_load 5.0000 [get_ports {window_data[124]}]
set_load -pin_load 5.0000 [get_ports {window_data[123]}]
set_load -pin_load 5.0000 [get_ports {window_data[122]}]
set_load -pin_load 5.0000 [get_ports {window_data[121]}]
set_load -pin_load 5.0000 [get_ports {window_data[120]}]
set_load -pin_load 5.0000 [get_ports {window_data[119]}]
set_load -pin_load 5.0000 [get_ports {window_data[118]}]
set_load -pin_load 5.0000 [get_ports {window_data[117]}]
set_load -pin_load 5.0000 [get_ports {window_data[116]}]
set_load -pin_load 5.0000 [get_ports {window_data[115]}]
set_load -pin_load 5.0000 [get_ports {window_data[114]}]
set_load -pin_load 5.0000 [get_ports {window_data[113]}]
set_load -pin_load 5.0000 [get_ports {window_data[112]}]
set_load -pin_load 5.0000 [get_ports {window_data[111]}]
set_load -pin_load 5.0000 [get_ports {window_data[110]}]
set_load -pin_load 5.0000 [get_ports {window_data[109]}]
set_load -pin_load 5.0000 [get_ports {window_data[108]}]
set_load -pin_load 5.0000 [get_ports {window_data[107]}]
set_load -pin_load 5.0000 [get_ports {window_data[106]}]
set_load -pin_load 5.0000 [get_ports {window_data[105]}]
set_load -pin_load 5.0000 [get_ports {window_data[104]}]
set_load -pin_load 5.0000 [get_ports {window_data[103]}]
set_load -pin_load 5.0000 [get_ports {window_data[102]}]
set_load -pin_load 5.0000 [get_ports {window_data[101]}]
set_load -pin_load 5.0000 [get_ports {window_data[100]}]
set_load -pin_load 5.0000 [get_ports {window_data[99]}]
set_load -pin_load 5.0000 [get_ports {window_data[98]}]
set_load -pin_load 5.0000 [get_ports {window_data[97]}]
set_load -pin_load 5.0000 [get_ports {window_data[96]}]
set_load -pin_load 5.0000 [get_ports {window_data[95]}]
set_load -pin_load 5.0000 [get_ports {window_data[94]}]
set_load -pin_load 5.0000 [get_ports {window_data[93]}]
set_load -pin_load 5.0000 [get_ports {window_data[92]}]
set_load -pin_load 5.0000 [get_ports {window_data[91]}]
set_load -pin_load 5.0000 [get_ports {window_data[90]}]
set_load -pin_load 5.0000 [get_ports {window_data[89]}]
set_load -pin_load 5.0000 [get_ports {window_data[88]}]
set_load -pin_load 5.0000 [get_ports {window_data[87]}]
set_load -pin_load 5.0000 [get_ports {window_data[86]}]
set_load -pin_load 5.0000 [get_ports {window_data[85]}]
set_load -pin_load 5.0000 [get_ports {window_data[84]}]
set_load -pin_load 5.0000 [get_ports {window_data[83]}]
set_load -pin_load 5.0000 [get_ports {window_data[82]}]
set_load -pin_load 5.0000 [get_ports {window_data[81]}]
set_load -pin_load 5.0000 [get_ports {window_data[80]}]
set_load -pin_load 5.0000 [get_ports {window_data[79]}]
set_load -pin_load 5.0000 [get_ports {window_data[78]}]
set_load -pin_load 5.0000 [get_ports {window_data[77]}]
set_load -pin_load 5.0000 [get_ports {window_data[76]}]
set_load -pin_load 5.0000 [get_ports {window_data[75]}]
set_load -pin_load 5.0000 [get_ports {window_data[74]}]
set_load -pin_load 5.0000 [get_ports {window_data[73]}]
set_load -pin_load 5.0000 [get_ports {window_data[72]}]
set_load -pin_load 5.0000 [get_ports {window_data[71]}]
set_load -pin_load 5.0000 [get_ports {window_data[70]}]
set_load -pin_load 5.0000 [get_ports {window_data[69]}]
set_load -pin_load 5.0000 [get_ports {window_data[68]}]
set_load -pin_load 5.0000 [get_ports {window_data[67]}]
set_load -pin_load 5.0000 [get_ports {window_data[66]}]
set_load -pin_load 5.0000 [get_ports {window_data[65]}]
set_load -pin_load 5.0000 [get_ports {window_data[64]}]
set_load -pin_load 5.0000 [get_ports {window_data[63]}]
set_load -pin_load 5.0000 [get_ports {window_data[62]}]
set_load -pin_load 5.0000 [get_ports {window_data[61]}]
set_load -pin_load 5.0000 [get_ports {window_data[60]}]
set_load -pin_load 5.0000 [get_ports {window_data[59]}]
set_load -pin_load 5.0000 [get_ports {window_data[58]}]
set_load -pin_load 5.0000 [get_ports {window_data[57]}]
set_load -pin_load 5.0000 [get_ports {window_data[56]}]
set_load -pin_load 5.0000 [get_ports {window_data[55]}]
set_load -pin_load 5.0000 [get_ports {window_data[54]}]
set_load -pin_load 5.0000 [get_ports {window_data[53]}]
set_load -pin_load 5.0000 [get_ports {window_data[52]}]
set_load -pin_load 5.0000 [get_ports {window_data[51]}]
set_load -pin_load 5.0000 [get_ports {window_data[50]}]
set_load -pin_load 5.0000 [get_ports {window_data[49]}]
set_load -pin_load 5.0000 [get_ports {window_data[48]}]
set_load -pin_load 5.0000 [get_ports {window_data[47]}]
set_load -pin_load 5.0000 [get_ports {window_data[46]}]
set_load -pin_load 5.0000 [get_ports {window_data[45]}]
set_load -pin_load 5.0000 [get_ports {window_data[44]}]
set_load -pin_load 5.0000 [get_ports {window_data[43]}]
set_load -pin_load 5.0000 [get_ports {window_data[42]}]
set_load -pin_load 5.0000 [get_ports {window_data[41]}]
set_load -pin_load 5.0000 [get_ports {window_data[40]}]
set_load -pin_load 5.0000 [get_ports {window_data[39]}]
set_load -pin_load 5.0000 [get_ports {window_data[38]}]
set_load -pin_load 5.0000 [get_ports {window_data[37]}]
set_load -pin_load 5.0000 [get_ports {window_data[36]}]
set_load -pin_load 5.0000 [get_ports {window_data[35]}]
set_load -pin_load 5.0000 [get_ports {window_data[34]}]
set_load -pin_load 5.0000 [get_ports {window_data[33]}]
set_load -pin_load 5.0000 [get_ports {window_data[32]}]
set_load -pin_load 5.0000 [get_ports {window_data[31]}]
set_load -pin_load 5.0000 [get_ports {window_data[30]}]
set_load -pin_load 5.0000 [get_ports {window_data[29]}]
set_load -pin_load 5.0000 [get_ports {window_data[28]}]
set_load -pin_load 5.0000 [get_ports {window_data[27]}]
set_load -pin_load 5.0000 [get_ports {window_data[26]}]
set_load -pin_load 5.0000 [get_ports {window_data[25]}]
set_load -pin_load 5.0000 [get_ports {window_data[24]}]
set_load -pin_load 5.0000 [get_ports {window_data[23]}]
set_load -pin_load 5.0000 [get_ports {window_data[22]}]
set_load -pin_load 5.0000 [get_ports {window_data[21]}]
set_load -pin_load 5.0000 [get_ports {window_data[20]}]
set_load -pin_load 5.0000 [get_ports {window_data[19]}]
set_load -pin_load 5.0000 [get_ports {window_data[18]}]
set_load -pin_load 5.0000 [get_ports {window_data[17]}]
set_load -pin_load 5.0000 [get_ports {window_data[16]}]
set_load -pin_load 5.0000 [get_ports {window_data[15]}]
set_load -pin_load 5.0000 [get_ports {window_data[14]}]
set_load -pin_load 5.0000 [get_ports {window_data[13]}]
set_load -pin_load 5.0000 [get_ports {window_data[12]}]
set_load -pin_load 5.0000 [get_ports {window_data[11]}]
set_load -pin_load 5.0000 [get_ports {window_data[10]}]
set_load -pin_load 5.0000 [get_ports {window_data[9]}]
set_load -pin_load 5.0000 [get_ports {window_data[8]}]
set_load -pin_load 5.0000 [get_ports {window_data[7]}]
set_load -pin_load 5.0000 [get_ports {window_data[6]}]
set_load -pin_load 5.0000 [get_ports {window_data[5]}]
set_load -pin_load 5.0000 [get_ports {window_data[4]}]
set_load -pin_load 5.0000 [get_ports {window_data[3]}]
set_load -pin_load 5.0000 [get_ports {window_data[2]}]
set_load -pin_load 5.0000 [get_ports {window_data[1]}]
set_load -pin_load 5.0000 [get_ports {window_data[0]}]
set_load -pin_load 5.0000 [get_ports {window_kind[1]}]
set_load -pin_load 5.0000 [get_ports {window_kind[0]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[15]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[14]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[13]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[12]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[11]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[10]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[9]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[8]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[7]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[6]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[5]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[4]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[3]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[2]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[1]}]
set_load -pin_load 5.0000 [get_ports {window_version_first[0]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[15]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[14]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[13]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[12]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[11]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[10]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[9]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[8]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[7]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[6]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[5]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[4]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[3]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[2]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[1]}]
set_load -pin_load 5.0000 [get_ports {window_version_second[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_req}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {invalidate_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rst_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {window_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_address[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {csr_write_data[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_address[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[511]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[510]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[509]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[508]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[507]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[506]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[505]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[504]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[503]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[502]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[501]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[500]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[499]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[498]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[497]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[496]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[495]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[494]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[493]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[492]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[491]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[490]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[489]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[488]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[487]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[486]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[485]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[484]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[483]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[482]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[481]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[480]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[479]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[478]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[477]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[476]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[475]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[474]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[473]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[472]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[471]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[470]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[469]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[468]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[467]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[466]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[465]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[464]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[463]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[462]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[461]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[460]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[459]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[458]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[457]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[456]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[455]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[454]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[453]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[452]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[451]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[450]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[449]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[448]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[447]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[446]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[445]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[444]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[443]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[442]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[441]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[440]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[439]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[438]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[437]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[436]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[435]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[434]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[433]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[432]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[431]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[430]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[429]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[428]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[427]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[426]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[425]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[424]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[423]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[422]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[421]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[420]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[419]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[418]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[417]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[416]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[415]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[414]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[413]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[412]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[411]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[410]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[409]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[408]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[407]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[406]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[405]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[404]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[403]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[402]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[401]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[400]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[399]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[398]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[397]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[396]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[395]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[394]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[393]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[392]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[391]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[390]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[389]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[388]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[387]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[386]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[385]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[384]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[383]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[382]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[381]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[380]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[379]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[378]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[377]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[376]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[375]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[374]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[373]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[372]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[371]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[370]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[369]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[368]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[367]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[366]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[365]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[364]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[363]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[362]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[361]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[360]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[359]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[358]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[357]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[356]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[355]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[354]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[353]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[352]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[351]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[350]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[349]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[348]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[347]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[346]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[345]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[344]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[343]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[342]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[341]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[340]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[339]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[338]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[337]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[336]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[335]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[334]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[333]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[332]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[331]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[330]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[329]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[328]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[327]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[326]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[325]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[324]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[323]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[322]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[321]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[320]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[319]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[318]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[317]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[316]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[315]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[314]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[313]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[312]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[311]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[310]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[309]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[308]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[307]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[306]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[305]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[304]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[303]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[302]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[301]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[300]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[299]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[298]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[297]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[296]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[295]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[294]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[293]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[292]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[291]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[290]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[289]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[288]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[287]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[286]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[285]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[284]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[283]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[282]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[281]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[280]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[279]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[278]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[277]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[276]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[275]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[274]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[273]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[272]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[271]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[270]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[269]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[268]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[267]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[266]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[265]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[264]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[263]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[262]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[261]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[260]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[259]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[258]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[257]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[256]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[255]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[254]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[253]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[252]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[251]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[250]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[249]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[248]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[247]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[246]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[245]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[244]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[243]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[242]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[241]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[240]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[239]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[238]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[237]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[236]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[235]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[234]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[233]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[232]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[231]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[230]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[229]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[228]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[227]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[226]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[225]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[224]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[223]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[222]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[221]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[220]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[219]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[218]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[217]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[216]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[215]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[214]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[213]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[212]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[211]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[210]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[209]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[208]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[207]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[206]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[205]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[204]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[203]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[202]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[201]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[200]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[199]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[198]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[197]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[196]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[195]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[194]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[193]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[192]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[191]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[190]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[189]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[188]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[187]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[186]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[185]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[184]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[183]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[182]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[181]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[180]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[179]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[178]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[177]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[176]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[175]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[174]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[173]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[172]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[171]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[170]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[169]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[168]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[167]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[166]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[165]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[164]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[163]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[162]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[161]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[160]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[159]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[158]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[157]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[156]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[155]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[154]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[153]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[152]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[151]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[150]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[149]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[148]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[147]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[146]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[145]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[144]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[143]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[142]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[141]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[140]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[139]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[138]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[137]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[136]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[135]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[134]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[133]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[132]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[131]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[130]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[129]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[128]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[127]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[126]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[125]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[124]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[123]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[122]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[121]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[120]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[119]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[118]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[117]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[116]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[115]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[114]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[113]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[112]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[111]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[110]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[109]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[108]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[107]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[106]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[105]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[104]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[103]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[102]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[101]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[100]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[99]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[98]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[97]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[96]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[95]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[94]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[93]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[92]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[91]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[90]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[89]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[88]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[87]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[86]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[85]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[84]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[83]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[82]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[81]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[80]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[79]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[78]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[77]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[76]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[75]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[74]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[73]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[72]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[71]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[70]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[69]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[68]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[67]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[66]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[65]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[64]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[63]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[62]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[61]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[60]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[59]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[58]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[57]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[56]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[55]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[54]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[53]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[52]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[51]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[50]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[49]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[48]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_data[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {redirect_address[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snoop_address[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_physical_page[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_version[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tlb_fill_virtual_page[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
