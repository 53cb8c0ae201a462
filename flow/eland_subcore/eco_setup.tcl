# eland_subcore setup ECO after the hold ECO's new route: Vt swaps in place
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
source flow/eland_subcore/backend.tcl
set build_dir $::env(BUILD_DIR)

set ::clock_tree_built 1
open_stage $build_dir/eco.odb

# Extraction drops the router's patches, and a database written after it
# had 99 open nets in run 15's LVS. The wires are extracted in a session of
# their own, and this one reads their SPEF.
if {$::env(ECO_SETUP_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
    write_spef $build_dir/eco_setup_before.spef
    exit
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_setup_before.spef
}
report_corner_timing $build_dir/eco_setup_before_timing.rpt {slow fast}

# The hold ECO's new route moves setup as well: in run 15 it went from
# +10.7 ps before it to -4.4 ps after. Vt swaps keep every footprint and
# pin, and they run inside an incremental global route for the router's
# database callback (see eco.tcl). The margin is 25 ps because finishing,
# one mode at a time, read the input budget of issue_a_format 13 ps tighter
# than this session (+8.6 here, -4.4 there), through the mean clock arrival
# that the budgets count from.
# A swap makes the router's callback drop the wires of the cell's nets (99
# nets for 40 swaps in run 15), so those nets are routed again.
if {[sta::worst_slack -max] < 25} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 25 -sequence vt_swap -max_utilization 85
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr unrouted
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_setup_drc.rpt -verbose 1
    set markers 0
    if {[file exists $build_dir/eco_setup_drc.rpt]} {
        set report [open $build_dir/eco_setup_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "eco_setup: Vt swaps done, $unrouted nets routed again, $markers router DRC markers"
} else {
    puts "eco_setup: setup met, nothing changed"
}

report_corner_timing $build_dir/eco_setup_timing.rpt {slow fast}
write_db $build_dir/eco_setup.odb
