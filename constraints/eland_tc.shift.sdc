# eland_tc scan shift mode (ps, fF)

# Both clocks come from the tester's shift clock at 100 MHz with one waveform,
# so paths between them are timed as synchronous, hold included.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# This mode times the scan chains alone, with every flop in shift.
set_case_analysis 1 [get_ports scan_en]

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# every port at half the shift period
set core_inputs [get_ports {fill_valid fill_data* fill_addr* fill_last fill_wait_* fill_signal_* cmd_valid cmd_data* res_ready scan_in*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {fill_ready cmd_ready res_valid res_data* res_tag* res_last scan_out*}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# Each reset pin feeds only its two-flop synchronizer, so it is bounded to one
# shift period instead of being timed against an edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The reset pins are asynchronous, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
