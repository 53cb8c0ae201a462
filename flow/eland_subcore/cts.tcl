# eland_subcore clock tree and post-tree timing repair
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
source flow/eland_subcore/backend.tcl
set build_dir $::env(BUILD_DIR)

open_stage $build_dir/scan.odb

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

# One buffer type at every level, BUFx24 in the flops' Vt. With a single
# type the builder's delay model matches what it places. In trials on this
# block it gave about 40 ps of skew at the slow corner, against 55 to 60 ps
# with BUFx12f alone or with a mix of BUFx4 to BUFx12f. Dummy loads are
# off because the builder finds no master for the one it picks (CTS-0118
# on CKINVDCx9p33_ASAP7_75t_R).
#
# A clock wire of 200 um costs about 60 ps here, and mostly wire delay,
# which does not shrink at the fast corner as cell delay does. With the
# builder's defaults one level-2 buffer drove 18 leaves spread over 60 um,
# and the issue flops on the north edge came 70 ps after the mean at FF, so
# their input paths could not meet hold at FF and setup at SS together.
# Buffers every 25 um on the trunk and clusters of at most 30 um bring the
# skew at global route from 64 ps to 43 ps and the port flops to within
# 30 ps of the mean.
set tree_buffer BUFx24$vt_suffix
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -distance_between_buffers 25 -sink_clustering_max_diameter 30

# The builder delays the ungated register tree behind a chain of delay
# buffers to meet the clock gates' subtrees, and overshoots: ungated flops
# came about 60 ps after the gated ones at the slow corner. Bypass delay
# buffers at the head of that chain while the ungated flops stay more than
# half a buffer late.
proc gated_flop {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc group_means {} {
    set sums {0.0 0.0}
    set counts {0 0}
    foreach {pin arrival} [flop_clock_arrivals slow] {
        set group [gated_flop $pin]
        lset sums $group [expr {[lindex $sums $group] + $arrival}]
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

proc bypass_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

estimate_parasitics -placement
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
while {1} {
    lassign [group_means] ungated gated
    puts [format "cts: ungated flops %.1f ps, gated flops %.1f ps" [expr {$ungated * 1e12}] [expr {$gated * 1e12}]]
    set head ""
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![string match delaybuf_* [$inst getName]]} continue
        # only a chain that ends on the register tree's root
        set next $inst
        while {[string match delaybuf_* [$next getName]]} {
            set loads [[[$next findITerm Y] getNet] getITerms]
            set next [[lindex [lmap load $loads {expr {[$load isInputSignal] ? $load : [continue]}}] 0] getInst]
        }
        if {[string match clkbuf_regs_* [$next getName]]} {
            set head $inst
        }
    }
    if {$head eq "" || $ungated - $gated < 15e-12} break
    puts "cts: bypassing [$head getName]"
    bypass_buffer $head
    estimate_parasitics -placement
}

# The builder's clustering left one leaf of the readout's result registers
# with 30 flops along 115 um of the south edge, and the far ones saw 62.8 ps
# of clock slew at TT against 60 ps (run 15). A leaf whose sinks spread over
# more than 40 um (width plus height) is cut by x into groups of at most
# 30 um. The group nearest the leaf buffer stays on it, and each other group
# gets a buffer of the tree's type at its centre, fed from the leaf's own
# parent net, so it keeps the leaf's depth.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_wide_leaves {master max_span group_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set net [[$leaf findITerm Y] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list {*}[pin_centre $iterm] $iterm]
            }
        }
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $max_span * $dbu} continue
        set groups {}
        set group {}
        foreach sink [lsort -integer -index 0 $sinks] {
            if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $group_span * $dbu} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
        # the group whose centre lies nearest the leaf buffer keeps it
        lassign [$leaf getLocation] leaf_x leaf_y
        set centres {}
        set kept 0
        set best 1e18
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance < $best} {
                set best $distance
                set kept [llength $centres]
            }
            lappend centres [list $x $y]
        }
        set parent [[$leaf findITerm A] getNet]
        for {set k 0} {$k < [llength $groups]} {incr k} {
            if {$k == $kept} continue
            set name [$leaf getName]_split_$k
            set buffer [odb::dbInst_create $block $master $name]
            lassign [lindex $centres $k] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $parent
            set split_net [odb::dbNet_create $block ${name}_net]
            $split_net setSigType CLOCK
            [$buffer findITerm Y] connect $split_net
            foreach sink [lindex $groups $k] {
                [lindex $sink 2] connect $split_net
            }
            incr added
        }
        puts [format "cts: %s spread over %.1f um, cut into %d groups" [$leaf getName] [expr {$span / double($dbu)}] [llength $groups]]
    }
    return $added
}
puts "cts: [split_wide_leaves [[ord::get_db] findMaster $tree_buffer] 40 30] buffers added for wide leaves"

# Each SRAM clock pin gets a buffer of its own, fed from the same net as the
# nearest leaf buffer of the ungated tree, so that the pin sits at the depth
# of the flops around it. A pin of 25 fF on a leaf net would slow that
# leaf's flops instead. A BUFx24 right at the SRAM's pin edge gave the
# worst VSS drop of the partition (3.6 mV), so the buffer is a BUFx12f and
# stands 3 um out from the macro's halo, among full rows.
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

set leaves [ungated_leaf_buffers]
set master [[ord::get_db] findMaster BUFx12f$vt_suffix]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set offset [expr {round(($macro_halo + 3.0) * $dbu)}]
set index 0
foreach iterm $sram_clock_pins {
    lassign [pin_centre $iterm] x y
    set macro_box [[$iterm getInst] getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $offset}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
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
set srams [get_cells -of_objects [get_pins -of_objects [get_nets sram_clock_*] -filter "direction == input"]]
report_checks -from $srams -group_path_count 5 -format full_clock_expanded > $build_dir/cts_sram_clock.rpt
report_checks -to $srams -group_path_count 5 -format full_clock_expanded >> $build_dir/cts_sram_clock.rpt

# setup, then hold with a margin for flat timing at the top, where a
# partition's hold reads 4 to 6 ps worse than alone
repair_timing -setup -setup_margin 0 -max_utilization 80 -verbose

# The HB delay cells are freed for hold repair alone. The platform bars
# them with the other weak *xp* sizes, and BUFx2 chains took 4,750 buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_utilization 80 -verbose

# Delay cells are weak, so slew and load are repaired after them, and hold
# once more for what that buffering undid.
repair_design -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
set_dont_use $delay_cells

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/cts_check.rpt

estimate_parasitics -placement
report_corner_timing $build_dir/cts_timing.rpt {slow fast}
report_flop_clock $build_dir/cts_clock.rpt {slow fast}
report_stage_area $build_dir/cts_area.rpt
report_design_area
write_db $build_dir/cts.odb
