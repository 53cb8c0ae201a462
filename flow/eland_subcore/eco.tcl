# eland_subcore timing ECO on the routed database: hold, slew and setup from
# extracted parasitics, then an incremental route of the touched nets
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

# nothing to mend: the routed database goes on as it is
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    puts "eco: no setup or hold violation, database unchanged"
    write_db $build_dir/eco.odb
    exit
}

# Cells that keep their master stay where they are, so only new and
# resized cells move in legalization and the routing around them survives.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design -max_utilization 85
repair_timing -setup -setup_margin 5 -max_utilization 85
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_utilization 85 -verbose
set_dont_use $delay_cells

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires, so the router takes it again from fresh guides.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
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
