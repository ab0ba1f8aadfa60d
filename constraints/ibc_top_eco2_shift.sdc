# Both clock ports carry the 10 ns test clock in shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The test mode stays on for the whole test. scan_en switches between shift
# and capture, so it is timed against its budget below.
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan chains and their enable at 40% of the shift period
set_input_delay {*}$core -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports keep their budgets
set west_in [get_ports {w*_valid w*_data* w*_type*}]
set_input_delay {*}$core -max 470 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 470 [get_ports w*_ready]
set_output_delay {*}$core -min 0 [get_ports w*_ready]

set east_out [get_ports {e*_valid e*_result*}]
set_output_delay {*}$core -max 380 $east_out
set_output_delay {*}$core -min 0 $east_out

set_output_delay {*}$core -max 470 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 940 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 940 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# asynchronous inputs
set async_in [get_ports {rst_n s_axi_aresetn mbist_start}]

# Both resets and mbist_start enter through two-flop synchronizers, so only the
# wire to the first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency -from $async_in 941

# The synchronizers' first stages may sample these pins at any time, so they have no hold check.
set_false_path -hold -from $async_in
