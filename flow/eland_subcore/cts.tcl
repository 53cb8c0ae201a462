# eland_subcore clock tree and post-tree timing repair
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/scan.odb
read_libraries $macros {slow fast}
set ::eland_scan_en_free 1
read_sdc constraints/$design.func.sdc
set_dont_use_cells
set_wire_parasitics

set_routing_layers_from $min_routing_layer $max_routing_layer $min_clock_layer

set block [ord::get_db_block]
set vt_suffix [asap7_cell_suffix [lindex $::asap7_synth_vts 0]]

# SRAM clock pins leave the net for the tree build. The builder would put
# them on a macro tree of their own, balanced apart from the flops that
# launch into them and capture from them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins set aside"

# One buffer type at every level. BUFx12f in the flops' Vt drives a leaf
# cluster of SDFH clock pins with a slew well inside the 60 ps limit at the
# typical corner, and its strength keeps the tree to few levels on a block
# this small, which keeps the insertion delay that the top must allow for.
# Dummy loads are off because the builder finds no master for the one it
# picks (CTS-0118 on CKINVDCx9p33_ASAP7_75t_R).
set tree_buffer BUFx12f$vt_suffix
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM clock pin gets a buffer of the tree's type, fed from the same
# net as the nearest leaf buffer of the ungated tree, so that the pin sits
# at the depth of the flops around it. A pin of 25 fF on a leaf net would
# slow that leaf's flops instead.
proc ungated_leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set flops 0
        foreach load [[$output getNet] getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0} continue
        # trace up to the port through tree buffers only
        set net [[$inst findITerm A] getNet]
        set gated 0
        while {[llength [$net getBTerms]] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set gated 1
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {!$gated} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [ungated_leaf_buffers]
set master [[ord::get_db] findMaster $tree_buffer]
set index 0
foreach iterm $sram_clock_pins {
    lassign [pin_centre $iterm] x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$nearest getName]"
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_stage_timing $build_dir/cts_tree_timing.rpt 3
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $build_dir/cts_skew.rpt
set srams [lsort -unique [lmap iterm $sram_clock_pins {[$iterm getInst] getName}]]
report_checks -from [get_cells $srams] -group_path_count 5 -format full_clock_expanded \
    > $build_dir/cts_sram_clock.rpt

# setup, then hold with a small margin for flat timing at the top
repair_timing -setup -setup_margin 0 -max_utilization 80 -verbose
repair_timing -hold -hold_margin 5 -max_utilization 80 -verbose

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/cts_check.rpt

estimate_parasitics -placement
report_stage_timing $build_dir/cts_timing.rpt
report_stage_area $build_dir/cts_area.rpt
report_design_area
write_db $build_dir/cts.odb
