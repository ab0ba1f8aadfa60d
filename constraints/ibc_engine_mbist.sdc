create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan stays off outside the shift mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# An MBIST run holds bist_active high from before its first operation to after
# its last, and the engine registers it as test_mode, the collar select. Both
# are held on the MBIST side here, and their transitions are timed in func.
set_case_analysis 1 [get_ports bist_active]

# The flops have only QN, so a low QN is test_mode high.
set_case_analysis 0 [get_pins u_bist.test_mode*/QN]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views exist only at the typical corner, so their delays get 10% either way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# stream input from the west station
# The station register and up to 12 um of channel take 280 ps, leaving 631 ps to the engine.
set stream_in [get_ports {in_valid in_data* in_type*}]
set_input_delay {*}$core -max 280 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# in_ready steers the station's skid buffer across 132 bits, so the top keeps 470 ps of it.
set_output_delay {*}$core -max 470 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# result to the east station
set result [get_ports {res_valid res_data*}]
set_output_delay {*}$core -max 280 $result
set_output_delay {*}$core -min 0 $result

# configuration and status
# cfg_enable leaves an axi_clk register beside the engine, launched on a clk edge, so it gets the same 280 ps.
set_input_delay {*}$core -max 280 [get_ports cfg_enable]
set_input_delay {*}$core -min 0 [get_ports cfg_enable]
set_output_delay {*}$core -max 280 [get_ports stat_error]
set_output_delay {*}$core -min 0 [get_ports stat_error]

# reset stage and mbist bus
set bist_in [get_ports {rst_n bist_op_valid bist_op_write bist_addr* bist_bg}]
set_input_delay {*}$core -max 280 $bist_in
set_input_delay {*}$core -min 0 $bist_in
set_output_delay {*}$core -max 280 [get_ports bist_fail*]
set_output_delay {*}$core -min 0 [get_ports bist_fail*]

# scan chains
set_input_delay {*}$core -max 280 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 280 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
