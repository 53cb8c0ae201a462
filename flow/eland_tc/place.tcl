# Placement of eland_tc's own cells around the fixed partitions and banks
source $::env(TOP_FLOW)/views.tcl
read_db $::top_build/pdn.odb
read_top_liberty slow
set_top_rc
read_sdc constraints/eland_tc.func.sdc

foreach pattern $::asap7_dont_use {
    set_dont_use [get_lib_cells $pattern]
}
set_wire_rc -clock -layer M5

# A buffer at every port that switches, as the electrical check wants. The
# clocks and the scan enable, under case analysis here, are left out, and
# the scan stage buffers the enable itself.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

# Global placement leaves a few cells up to about 60 um from a free site,
# beyond the legalizer's default search, so widen it.
detailed_placement -max_displacement {200 100}
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "placed cells %d, area %.1f um2" $cells $area]
puts [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold wns %.1f ps" [sta::worst_slack -min]]

# worst paths of each group, then register to register alone
set registers [all_registers]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $::top_build/place_timing.rpt
report_checks -path_delay max -from $registers -to $registers -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $::top_build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew net} \
    -digits 1 >> $::top_build/place_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::top_build/place_hold.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {net} -digits 1 \
    >> $::top_build/place_hold.rpt

write_db $::top_build/place.odb
write_def $::top_build/place.def
