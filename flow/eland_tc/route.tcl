# eland_tc detailed routing and antennas
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build

set ::clock_tree_built 1
open_stage $build_dir/global_route.odb

# The layers come from open_stage's set_routing_layers, M2 to M7.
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
