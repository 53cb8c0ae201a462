# eland_subcore scan shift mode (times in ps, loads in fF)

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% each way in
# place of the 5% that the slow and fast Liberty already account for.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Shift mode holds the scan enable, which opens every clock gate and selects
# the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set data_inputs [get_ports {rst issue_* scan_in[*]}]
set data_outputs [get_ports {result_* status_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every timed port at half the shift period
set_input_delay {*}$outside -max 5000 $data_inputs

# hold budgets as in the functional mode, since the tree is the same
set issue_far [get_ports {issue_row[*] issue_column[*] issue_clear issue_a_format[*] issue_b_format[*]
    issue_sparse issue_a_select issue_b_data[*] issue_b_scale[*] issue_a_buffer issue_a_data[*]
    issue_a_index[*] issue_a_scale[*]}]
set_input_delay {*}$outside -min 60 $issue_far
set_input_delay {*}$outside -min 0 [get_ports {issue_op[*] issue_a_load scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports rst]
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
