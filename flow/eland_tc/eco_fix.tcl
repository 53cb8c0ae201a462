# eland_tc last fixes on the routed database: slew, port-register skew and
# hold, then a route from the guides
source $::env(TOP_FLOW)/backend.tcl
source $::env(TOP_FLOW)/partition_margins.tcl
set build_dir $::top_build

# The parasitics come from eco.tcl's extract session on eco_swap.odb, and
# the constraints are read between them, as in the other ECO stages.
set spef $build_dir/eco_eco_swap.spef
proc read_extracted {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
    suppress_msg 1521
    read_sdc constraints/eland_tc.func.sdc
    unsuppress_msg 1521
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
    partition_pin_margins
    # the clk and reg_clk crossing keeps its hold check, as in scan shift
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

set ::clock_tree_built 1
open_stage $build_dir/eco_swap.odb
read_extracted
report_corner_timing $build_dir/eco_fix_before_timing.rpt {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every instance and net as it stands, to find what the edits change
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
proc changed_insts {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before_insts $name]
            || [dict get $::before_insts $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
            lappend changed $inst
        }
    }
    return $changed
}
proc touched_nets {} {
    set touched [dict create]
    foreach inst [changed_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::before_nets $name]
            || [dict get $::before_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            dict set touched $name $net
        }
    }
    return [dict values $touched]
}

# Nets that the edits touched take placement estimates, every other net
# keeps its extracted parasitics. Estimating the touched nets alone stopped
# repair with EST-0104 in eco.tcl, so the whole design is estimated first.
proc estimate_touched {} {
    estimate_parasitics -placement
    read_extracted
    set count 0
    foreach net [touched_nets] {
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net]} {
            est::estimate_parasitic_net $sta_net
            incr count
        }
    }
    return $count
}

global_route -start_incremental
set channel [open $build_dir/eco_fix.rpt w]

# ---------------------------------------------------------------------------
# Slew. Repair's long-wire repeaters stand in the channels between the
# partitions, where no cell can stand between them. Run 36 read up to
# 369 ps at SS against the cells' 320 ps there, and 336 ps at FF: the
# wire's RC sets it, so a larger driver does little. A net whose load sees
# more than 80% of the limit gets twice the width and spacing on M7. Run 37
# showed that this misses: the worst net runs on M5 and M6 through the
# south strip, not on M7, and 0.064 um is an even multiple of M7's minimum
# width, which the deck forbids (M7.W.3). A trial with the rule on M4 to M6
# as well left the router fighting M4 and M5 "rect only" markers in the
# channels (66 and 15 after seven passes).
set slew_limit 320.0
set slew_bar [expr {0.8 * $slew_limit}]
set wide_rule {M7 0.064}
create_ndr -name eco_wide -spacing $wide_rule -width $wide_rule
set wide 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) < 100 * $dbu} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > $slew_bar} {
        assign_ndr -ndr eco_wide -net [$net getName]
        dict set before_nets [$net getName] {}
        incr wide
        puts $channel [format "slew %s: %.1f ps at a load over %.0f um, routed wide" [$net getName] $worst \
            [expr {max([$box dx], [$box dy]) / double($dbu)}]]
    }
}
puts "eco: $wide long nets over [format %.0f $slew_bar] ps of slew routed at twice the width"

# ---------------------------------------------------------------------------
# Port-register skew. Sign-off holds the clock arrival at every register on
# a port path within 50 ps of their mean at each corner. Run 36 read seven
# fill-entry registers of g_entry[2] 54.2 ps early at SS, on one leaf that
# eco.tcl had split, and eco.tcl moves only late leaves. A leaf whose port
# registers come more than 38 ps before the mean at SS gets one clock buffer
# ahead of its driver, about 20 ps at SS, while every register on the leaf
# keeps setup slack for it.

# The port registers are the flops that a path from an input or to an
# output starts or ends at, found through the cells between.
proc port_flops {} {
    set flops [dict create]
    set seen [dict create]
    set work {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_* [$bterm getName]]} continue
        lappend work [list [$bterm getIoType] $net]
    }
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item direction net
        if {[dict exists $seen $direction[$net getName]]} continue
        dict set seen $direction[$net getName] 1
        if {$direction eq "INPUT"} {
            set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        } else {
            set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set flops [$inst getName] 1
                continue
            }
            if {[regexp {^(ICG|eland_subcore|fakeram)} $master]} continue
            foreach next [$inst getITerms] {
                set side [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$side && [$next getNet] ne "NULL"} {
                    lappend work [list $direction [$next getNet]]
                }
            }
        }
    }
    return [dict keys $flops]
}
set early_bar 38.0
set clock_pins [dict create]
foreach name [port_flops] {
    dict set clock_pins [get_pins $name/CLK] $name
}
if {![dict size $clock_pins]} {
    error "eco: no port registers found"
}
set arrivals [clock_arrivals [dict keys $clock_pins] clk slow]
set times [dict create]
foreach {pin arrival} $arrivals {
    dict set times $pin [expr {$arrival * 1e12}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
puts $channel [format "port registers: %d on clk, mean %.1f ps at SS" [dict size $times] $mean]
set early_leaves [dict create]
dict for {pin time} $times {
    if {$mean - $time <= $early_bar} continue
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts $channel [format "%s: %.1f ps before the mean, no buffer drives its leaf; left" $pin [expr {$mean - $time}]]
        continue
    }
    dict set early_leaves [$leaf getName] [expr {max($mean - $time,
        [dict exists $early_leaves [$leaf getName]] ? [dict get $early_leaves [$leaf getName]] : 0)}]
}
set skew_buffer_master [[ord::get_db] findMaster BUFx24$::top_vt_suffix]
set skew_buffers 0
dict for {name early} $early_leaves {
    set leaf [$block findNet $name]
    set driver [[$leaf getFirstOutput] getInst]
    set setup 1e6
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
                set setup [expr {min($setup, [get_property $pin slack_max])}]
            }
        }
    }
    if {$setup < 40} {
        puts $channel [format "leaf %s: port registers %.1f ps before the mean, setup slack %.1f ps from its registers; left" \
            $name $early $setup]
        continue
    }
    set input [$driver findITerm A]
    set above [$input getNet]
    set buffer [odb::dbInst_create $block $skew_buffer_master eco_skew_$skew_buffers]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_skew_${skew_buffers}_net]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $input connect $net
    incr skew_buffers
    puts $channel [format "leaf %s: port registers %.1f ps before the mean, one buffer ahead of %s" \
        $name $early [$driver getName]]
}
puts "eco: $skew_buffers clock buffers ahead of leaves with early port registers"
if {$skew_buffers} {
    puts "eco: [estimate_touched] nets touched by the clock buffers take placement estimates"
}

# ---------------------------------------------------------------------------
# Hold. Each endpoint under 10 ps at either corner gets a delay cell
# of its own, the smallest that covers the miss at FF among those whose
# delay at SS its setup slack can take. Partition pins count with the
# margins above. Three rounds. Each cell is listed with the hold it gives
# at FF and the setup it costs at SS, in ps (HB4xp67 at RVT: 40.5 and
# 107.6 in run 36).
set hold_target 10.0
set delay_cells {HB1xp67 10 35 HB2xp67 20 60 HB3xp67 30 85 HB4xp67 40 115}
set hold_cells 0
free_delay_cells
foreach round {1 2 3} {
    set ends [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                          -group_path_count 5000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            set slack [get_property $path slack]
            set name [get_full_name $end]
            if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
                dict set ends $name [list $end $slack]
            }
        }
    }
    set added 0
    set left 0
    dict for {name entry} $ends {
        lassign $entry pin slack
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        set need [expr {$hold_target - $slack}]
        set setup [get_property $pin slack_max]
        set cell ""
        foreach {candidate reach cost} $delay_cells {
            if {$cost + 10 > $setup} break
            set cell $candidate
            if {$reach >= $need} break
        }
        if {$cell eq ""} {
            puts $channel [format "hold %s: %.1f ps, setup slack %.1f ps; left" $name $slack $setup]
            incr left
            continue
        }
        insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_fix_hold_$hold_cells -net_name eco_fix_hold_${hold_cells}_net
        puts $channel [format "hold %s: %.1f ps, %s" $name $slack $cell]
        incr hold_cells
        incr added
    }
    puts "eco: hold round $round, [dict size $ends] endpoints under $hold_target ps, $added delay cells, $left left for setup"
    if {!$added} break
    puts "eco: [estimate_touched] touched nets take placement estimates"
}
bar_delay_cells
close $channel
report_corner_timing $build_dir/eco_fix_timing.rpt {slow fast}

# ---------------------------------------------------------------------------
# Only new cells move in legalization.
set changed [dict create]
foreach inst [changed_insts] {
    dict set changed [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement -max_displacement {100 50}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/eco_fix_check.rpt

# Route. Kept wires stopped the detailed route at the end of its first pass
# with DRT-1231 on the scan enable of a result-unit flop beside the new
# cells (u_result.g_word[9].u_word.q[131], first trial of this stage), as
# in eco.tcl's trials. So, as there, every signal wire goes and the router
# takes every net from the guides, which the incremental global route
# updates for the changed nets. The hold target above leaves room for the
# new wires, and a Vt swap stage on this stage's extraction follows.
puts "eco: [llength [touched_nets]] nets changed"
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed, routing from the guides"
global_route -end_incremental -congestion_report_file $build_dir/eco_fix_congestion.rpt
detailed_route -output_drc $build_dir/eco_fix_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/eco_fix_drc.rpt]} {
    set report [open $build_dir/eco_fix_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco: detailed route leaves $markers router DRC markers"

set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} {
    error "eco: [llength $unwired] nets have no wire: [lrange $unwired 0 9]"
}
write_db $build_dir/eco_fix.odb
