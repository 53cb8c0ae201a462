# eland_subcore placement: global, port buffers and repair, detailed
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/pdn.odb
read_libraries $macros slow
set ::eland_scan_en_free 1
read_sdc constraints/$design.func.sdc
set_dont_use_cells
set_wire_parasitics
set_routing_layers_from $min_routing_layer $max_routing_layer $min_clock_layer

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage_timing $build_dir/global_place_timing.rpt 3

# port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx2[asap7_cell_suffix [lindex $::asap7_synth_vts 0]]
repair_design -max_utilization 80
estimate_parasitics -placement
report_stage_timing $build_dir/repair_design_timing.rpt 3

# One setup repair on the placed netlist, to separate what sizing and Vt
# can recover from what the RTL must restructure
repair_timing -setup -max_utilization 80

# supplies of the new buffers, then legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/place_check.rpt

estimate_parasitics -placement
report_stage_timing $build_dir/place_timing.rpt
report_stage_area $build_dir/place_area.rpt
report_design_area
write_db $build_dir/place.odb
write_def $build_dir/place.def
