# eland_subcore routing: global, detailed on M1 to M6, antennas
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
source flow/eland_subcore/backend.tcl
set build_dir $::env(BUILD_DIR)

set ::clock_tree_built 1
open_stage $build_dir/cts.odb

# global route, stopping on any overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing $build_dir/global_route_timing.rpt {slow fast}

# Repair on the routed estimates: slew and load, setup with a margin for
# what extraction adds, then hold with the delay cells freed again
global_route -start_incremental
repair_design -max_utilization 85
repair_timing -setup -setup_margin 10 -max_utilization 85
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_utilization 85
set_dont_use $delay_cells
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_timing $build_dir/repair_route_timing.rpt {slow fast}

# The layers set for the stage stop at M6. M7 and up belong to the top,
# which reaches the partition's M6 supply straps from M7.
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
    set report [open $build_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "route: $markers router DRC markers"

# ASAP7 carries no antenna rules, so this checks nothing today. It runs so
# that a kit with rules would show its violations here.
check_antennas -report_file $build_dir/route_antennas.rpt

write_db $build_dir/route.odb
