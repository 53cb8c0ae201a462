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
# Slew. Every input whose slew at SS or FF passes 85% of its limit (320 ps
# at the cells, 100 ps at the partitions' inputs) is mended at its driver.
# A net that has to cross a partition in x, whose rows and metals up to M6
# the top cannot use, runs round it through the north or south strip (run
# 37: 250 um of wire from repeater to repeater, 356 ps at SS, where a
# larger driver read 312 ps at best); it gets a repeater of the driver's
# kind midway, in that strip. Any other net's driver takes the smallest
# larger size of its kind that brings the slew under the bar.
set slew_share 0.85
proc slew_limit {pin} {
    return [expr {[string match u_subcore* [get_full_name $pin]] ? 100.0 : 320.0}]
}
# the loads over the bar, as {pin slew limit}
proc slew_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        set limit [slew_limit $pin]
        if {$slew > $::slew_share * $limit} {
            lappend loads [list $pin $slew $limit]
        }
    }
    return $loads
}
proc worst_share {net} {
    set worst 0.0
    foreach load [slew_loads $net] {
        lassign $load pin slew limit
        set worst [expr {max($worst, $slew / $limit)}]
    }
    return $worst
}
# larger sizes of a master, smallest first
proc drive_of {size} {
    return [expr {[string map {p .} [regsub {f$} $size {}]] + 0.0}]
}
proc larger_masters {name} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} $name -> kind size suffix]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^${kind}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)${suffix}\$" $other -> other_size]} continue
            if {[drive_of $other_size] <= [drive_of [regsub {^p} $size {0p}]]} continue
            set barred 0
            foreach pattern $::asap7_dont_use {
                if {[string match $pattern $other]} { set barred 1 }
            }
            if {!$barred} {
                lappend sizes [list $other [drive_of [regsub {^p} $other_size {0p}]]]
            }
        }
    }
    return [lmap entry [lsort -real -index 1 $sizes] {lindex $entry 0}]
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eland_subcore"} {
        lappend partitions [$inst getBBox]
    }
}
set slew_repeaters 0
set slew_repeater_names {}
set slew_resized 0
set slew_left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [slew_loads $net]
    if {![llength $loads]} continue
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} continue
    set driver [$driver_iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} continue
    lassign [$driver getLocation] x1 y1
    # loads that the partitions force round through a strip
    set crossing {}
    set strip_y {}
    foreach load $loads {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $load 0]]]
        lassign [$inst getLocation] x2 y2
        foreach box $partitions {
            if {min($x1, $x2) < [$box xMin] && max($x1, $x2) > [$box xMax]
                && min($y1, $y2) > [$box yMin] && max($y1, $y2) < [$box yMax]} {
                lappend crossing [lindex $load 0]
                set y [expr {$y1 - [$box yMin] <= [$box yMax] - $y1 ? [$box yMin] - 3 * $dbu : [$box yMax] + 3 * $dbu}]
                set strip_y [list [expr {($x1 + $x2) / 2}] $y]
                break
            }
        }
    }
    set was [format "%.1f ps of %.0f" {*}[lrange [lindex [lsort -real -decreasing -index 1 $loads] 0] 1 2]]
    if {[llength $crossing]} {
        lassign $strip_y x y
        set name eco_fix_slew_$slew_repeaters
        insert_buffer -buffer_cell $master -load_pins $crossing -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the names given
        set repeater [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects [lindex $crossing 0]] -filter "direction == output"]]]
        lappend slew_repeater_names [$repeater getName]
        lassign [$repeater getLocation] bx by
        puts $channel [format "slew %s: %s, repeater %s (%s) at (%.1f, %.1f) in the strip" [$net getName] $was \
            [$repeater getName] $master [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
        incr slew_repeaters
        continue
    }
    set best $master
    set best_share [worst_share $net]
    foreach candidate [larger_masters $master] {
        $driver swapMaster [[ord::get_db] findMaster $candidate]
        set share [worst_share $net]
        if {$share < $best_share} {
            set best $candidate
            set best_share $share
        }
        if {$share == 0.0} break
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} {
        incr slew_resized
        puts $channel [format "slew %s: %s, driver %s from %s to %s" [$net getName] $was [$driver getName] $master $best]
    }
    if {$best_share > 0.0} {
        incr slew_left
        puts $channel [format "slew %s: %s, still %.0f%% of the limit after resizing; left" [$net getName] $was [expr {100 * $best_share}]]
    }
}
puts "eco: slew over [expr {round(100 * $slew_share)}]% of the limit: $slew_repeaters repeaters in the strips, $slew_resized drivers resized, $slew_left nets left"
if {$slew_repeaters + $slew_resized} {
    puts "eco: [estimate_touched] nets touched by the slew repair take placement estimates"
}
foreach name $slew_repeater_names {
    set worst 0.0
    foreach pin [concat [get_pins $name/A] [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $channel [format "slew %s: %.1f ps at worst on its input and loads, on estimates" $name $worst]
}

# ---------------------------------------------------------------------------
# Port-register skew. Sign-off holds the clock arrival at every register on
# a port path within 50 ps of their mean at each corner. Run 36 read seven
# fill-entry registers of g_entry[2] 54.2 ps early at SS, on one leaf that
# eco.tcl had split, and eco.tcl moves only late leaves. Port registers that
# come more than 38 ps before the mean at SS get one clock buffer of their
# own on their leaf, about 20 ps at SS, while they keep setup slack for it.
# A buffer ahead of the leaf's driver (run 37) delayed every register below
# it too, and where that driver fed further buffers, 45 registers came late.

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
    set leaf [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
    dict lappend early_leaves [$leaf getName] [list $pin [expr {$mean - $time}]]
}
set skew_buffer_master BUFx24$::top_vt_suffix
set skew_buffers 0
dict for {name entries} $early_leaves {
    set pins [lmap entry $entries {lindex $entry 0}]
    set early [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set setup 1e6
    set x 0
    set y 0
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set setup [expr {min($setup, [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max])}]
            }
        }
    }
    if {$setup < 40} {
        puts $channel [format "leaf %s: %d port registers up to %.1f ps before the mean, setup slack %.1f ps from them; left" \
            $name [llength $pins] $early $setup]
        continue
    }
    set location [list [expr {$x / double([llength $pins] * $dbu)}] [expr {$y / double([llength $pins] * $dbu)}]]
    insert_buffer -buffer_cell $skew_buffer_master -load_pins $pins -location $location \
        -buffer_name eco_skew_$skew_buffers -net_name eco_skew_${skew_buffers}_net
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    incr skew_buffers
    puts $channel [format "leaf %s: %d port registers up to %.1f ps before the mean, one buffer ahead of them alone" \
        $name [llength $pins] $early]
}
puts "eco: $skew_buffers clock buffers ahead of early port registers"
if {$skew_buffers} {
    puts "eco: [estimate_touched] nets touched by the clock buffers take placement estimates"
}

# ---------------------------------------------------------------------------
# Hold. Each endpoint under 10 ps at either corner gets a delay cell
# of its own, the smallest that covers the miss at FF among those whose
# delay at SS its setup slack can take. Partition pins count with the
# corner's own partition margins. Three rounds. Each cell is listed with the hold it gives
# at FF and the setup it costs at SS, in ps (HB4xp67 at RVT: 40.5 and
# 107.6 in run 36).
set hold_target 10.0
set delay_cells {HB1xp67 10 35 HB2xp67 20 60 HB3xp67 30 85 HB4xp67 40 115}
set hold_cells 0
free_delay_cells
foreach round {1 2 3} {
    set ends [dict create]
    foreach corner {slow fast} {
        partition_pin_margins $corner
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
partition_pin_margins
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
