# eland_subcore timing ECO on the routed database, from extracted parasitics:
# setup by Vt swaps in place, hold by delay cells and a new detailed route
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
source flow/eland_subcore/backend.tcl
set build_dir $::env(BUILD_DIR)

set ::clock_tree_built 1
open_stage $build_dir/route.odb
set block [ord::get_db_block]

# parasitics of the routed wires, one file for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_before.spef
}
report_corner_timing $build_dir/eco_before_timing.rpt {slow fast}

# Setup is mended by Vt swaps and hold by delay cells, and both are routed
# again in full. A swap makes the router's callback drop the wires of the
# cell's nets (99 nets for 40 swaps in run 15), and rerouting only those
# stopped with DRT-1231. The setup margin is 25 ps because finishing, one
# mode at a time, read the budget of the input issue_a_format 13 ps tighter
# than this two-corner session, through the mean clock arrival that the
# budgets count from (run 15: +8.6 ps here, -4.4 ps there). The new route
# took another 15 ps of setup in run 15. Hold aims 8 ps above zero. Aiming
# at 15 ps (run 15) put delay cells on 2,613 endpoints, most of them scan
# hops between 8 and 15 ps, which took the partition from 54.2% to 55.8%.
# Slacks are in ps, the unit of the SDC.
set setup_short [expr {[sta::worst_slack -max] < 25}]
set hold_short [expr {[sta::worst_slack -min] < 8}]
set slew_over [sta::max_slew_violation_count]
puts "eco: $slew_over pins over their slew limit"
if {!$setup_short && !$hold_short && $slew_over == 0} {
    report_corner_timing $build_dir/eco_after_timing.rpt {slow fast}
    puts "eco: setup, hold and slew met, routing unchanged"
    write_db $build_dir/eco.odb
    exit
}

# Cells that keep their master stay where they are, so only new and
# resized cells move in legalization.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# A Vt swap outside an incremental global route crashed in the router's
# database callback (signal 11 in addDirtyNet, run 15).
global_route -start_incremental

# Slew on the extracted wires, first, while every net still has its global
# route. The route stage repairs it on global-route estimates, and in run 18
# a placement buffer's net of 82 loads came out 8 ps over the 0.32 ns limit
# at FF once extracted. After the hold repair the new cells' nets have no
# global route yet, and repair_design stopped on them (RSZ-0074).
repair_design -slew_margin 10 -max_utilization 85
puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair"
if {$setup_short} {
    repair_timing -setup -setup_margin 25 -sequence vt_swap -max_utilization 85
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
if {$hold_short} {
    repair_timing -hold -hold_margin 8 -setup_margin 0 -max_utilization 85 -verbose
}
set_dont_use $delay_cells


set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net loses its wires and the router takes them all again from the
# updated guides. Rerouting only the touched nets crashed the router on an
# input pin's net (checkConnectivity break), and a full pass takes about
# half an hour on this block.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/eco_drc.rpt]} {
    set report [open $build_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco: $markers router DRC markers"
check_antennas -report_file $build_dir/eco_antennas.rpt

write_db $build_dir/eco.odb
