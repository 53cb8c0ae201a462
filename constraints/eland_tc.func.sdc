# eland_tc functional mode (ps, fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {![info exists ::eland_scan_en_free] || !$::eland_scan_en_free} {
    # Scan shift is timed in its own mode, so the enable is held at its
    # functional value here. The flow sets eland_scan_en_free after scan
    # insertion to leave the enable free, so that repair also sees the
    # shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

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

# fill port
set fill_inputs [get_ports {fill_valid fill_data* fill_addr* fill_last fill_wait_* fill_signal_*}]
set_input_delay {*}$core -max 400 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 450 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# command port
set command_inputs [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -max 500 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 450 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# result port
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data* res_tag* res_last}]
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# scan ports
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Nothing is shifted in this mode, so no transfer crosses a scan port and
# setup is not timed on one. The case analysis on scan_en turns off the SI
# input of every scan flop and the scan side of the clock gates. It does
# not turn off the partition chain registers, which take scan_in[31:0] on
# D and drive scan_out[31:0], nor the last flop of each top chain, whose
# output drives its scan_out. Where the flow leaves scan_en free, the paths
# from scan_in[41:32] into each chain's first flop are timed as well. Hold
# stays timed here, and the shift mode times these ports at half its period.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# clock-domain crossings
# The clocks are asynchronous. Request and acknowledge each cross in a
# two-flop synchronizer, and the request fields and read data beside them are
# held by the handshake. Hold has no meaning between unrelated clocks.
#
# The register side loads the request fields on the reg_clk edge that raises
# the request, and the core takes them on the second clk edge after its first
# synchronizer flop catches the request, as early as 2 ns after that reg_clk
# edge. The fields are bounded at one clk period, setup included, and the
# other period covers the skew between the two clock trees, which the bound
# leaves out. The request is held to the same period on its own account, so
# that its synchronizer catches it in the cycle after it leaves and a request
# crosses in the cycles that the interface gives. No other functional path
# crosses this way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The core holds its read data from the acknowledge until the request falls,
# and the register side takes them two reg_clk edges after its synchronizer
# catches the acknowledge. The acknowledge and the data therefore have at
# least two reg_clk periods, and 7 ns leaves margin.
set_max_delay 7000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# Each reset pin feeds only its two-flop synchronizer, whose output asserts on
# the second edge of its clock after the pin falls and releases on the second
# after it rises. The pin is bounded to one period of that clock instead of
# being timed against an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The reset pins are asynchronous, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
