# eland_tc global routing and repair on the routed estimates
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build

set ::clock_tree_built 1
open_stage $build_dir/cts.odb

# Global route stops on any overflow, with the congestion report written.
# The strips carry every east-west bus, so the upper layers keep more of
# their tracks than the lower ones.
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-$::top_max_routing_layer 0.05
pin_access
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

# The port budgets count from the flop at the mean clock arrival, which the
# constraints pick when they are read. Read before any parasitics, they
# picked a bank write-data flop that came 127 ps after the mean once the
# routes were estimated, and run 20's repair chased a setup miss of 250 ps
# on the command inputs that was not there. They are read again on the
# routed estimates.
estimate_parasitics -global_routing
read_sdc constraints/eland_tc.func.sdc
estimate_parasitics -global_routing
report_corner_timing $build_dir/global_route_timing.rpt {slow fast}

# Repair on the routed estimates: slew and load, setup with a margin for
# what extraction adds, then hold with the delay cells freed again. Run 11
# met slew here and missed it on 97 pins after detailed routing (worst
# 0.42 ns against 0.32), so slew is repaired to 20% under the limit.
global_route -start_incremental
repair_design -slew_margin 20 -max_utilization 85
repair_timing -setup -setup_margin 10 -max_utilization 85
# Hold repair keeps 20 ps of setup. Delay cells for the bank data pins land
# up to 50 um away once legalized in the crowded pin channels, and a trial
# without that margin went from +7 ps of setup here to -137 ps after the
# incremental route.
free_delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_utilization 85

# Delay cells are weak, and in run 13 one drove a long bank wire at 0.44 ns
# against 0.32. Slew and load are repaired after them, with the partition
# pins' 0.1 ns limits from their views, and hold once more for what that
# buffering undid.
repair_design -slew_margin 20 -max_utilization 85
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_utilization 85
bar_delay_cells
global_connect
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_timing $build_dir/global_route_repair_timing.rpt {slow fast}
report_clock_arrivals $build_dir/global_route_clock.rpt {slow fast}
report_area $build_dir/global_route_area.rpt
report_hold_cells $build_dir/global_route_hold_cells.rpt
report_design_area
write_db $build_dir/global_route.odb
