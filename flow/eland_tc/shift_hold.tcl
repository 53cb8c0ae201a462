# eland_tc hold repair in scan shift, after the clock tree
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build

# In shift the tester pulses clk and reg_clk with one waveform, so a path
# from a clk flop into a reg_clk flop (core_rdata into reg_rdata) has a hold
# check there. The functional constraints time it as a crossing without
# one, so the tree stage's repair never saw it, and run 13 missed it by
# 56 ps at FF. OpenSTA keeps every constraint read in a session, so the
# shift constraints get a session of their own.
set ::clock_tree_built 1
read_db $build_dir/cts_func.odb
read_top_corners {slow fast}

# With SE held at 1, an ICG passes only the falling edge in OpenSTA, and the
# flops behind it, most of the top's, go untimed. Every ICG enable is made
# don't-care before the constraints, as in flat timing.
set enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"]] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} {
        lappend enables $pin
    }
}
set_logic_dc $enables
suppress_msg 1521
read_sdc constraints/eland_tc.shift.sdc
unsuppress_msg 1521
set_top_dont_use
source $::asap7_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::top_min_routing_layer-$::top_max_routing_layer \
    -clock $::top_min_clock_layer-$::top_max_routing_layer
# again on placement estimates, so that the port budgets count from the
# flop at the mean arrival with its wires
estimate_parasitics -placement
suppress_msg 1521
read_sdc constraints/eland_tc.shift.sdc
unsuppress_msg 1521
estimate_parasitics -placement
report_corner_timing $build_dir/cts_shift_before.rpt {slow fast}

# A margin of 20 ps took 8,049 hold buffers on the scan hops in the first
# trial, where 5 ps serves for what routing takes from hold.
free_delay_cells
repair_timing -hold -hold_margin 5 -max_utilization 80 -verbose
bar_delay_cells
global_connect
detailed_placement -max_displacement {200 100}
check_placement -verbose -report_file_name $build_dir/cts_shift_check.rpt

estimate_parasitics -placement
report_corner_timing $build_dir/cts_shift_timing.rpt {slow fast}
report_hold_cells $build_dir/cts_hold_cells.rpt
write_db $build_dir/cts.odb
