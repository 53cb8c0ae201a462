# eland_tc last touches on the routed database: a repeater on each net whose
# routed wire breaks the slew limit, faster Vt on setup paths under a
# target, and a route of the changed nets alone, the other wires kept
#
# Not in the build. Both trials on run 38's database stopped in the
# detailed route with DRT-1231 (a pin without an access point on an
# untouched flop: first the scan enable of u_result.g_word[9].u_word.q[131]
# at the end of the first pass, then, with that flop's nets routed anew,
# the scan pins of two other flops in the second pass). It reads
# eco_fix_swap.odb and writes eco_last.odb; to try it, run it as the other
# top stages are run and point finish.tcl at its database.
source $::env(TOP_FLOW)/backend.tcl
source $::env(TOP_FLOW)/partition_margins.tcl
set build_dir $::top_build

# The swapped database keeps eco_fix.odb's wires, so eco_fix.odb's
# extraction holds for it. The constraints are read between the SPEFs, as
# in the other ECO stages.
set spef $build_dir/eco_eco_fix.spef
set ::clock_tree_built 1
open_stage $build_dir/eco_fix_swap.odb
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
suppress_msg 1521
read_sdc constraints/eland_tc.func.sdc
unsuppress_msg 1521
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
partition_pin_margins
report_corner_timing $build_dir/eco_last_before_timing.rpt {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $build_dir/eco_last.rpt w]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Slew. Run 38's route from the guides took net23159 from the south strip
# up the channel between u_subcore0 and u_subcore1 on M3 and along the north
# strip on M2, 197 um on the two thinnest layers, and wire20114/A read
# 383 ps at SS against 320 ps. The loads of a net over 95% of their limit
# get one repeater, at the middle of the routed wire from the driver to the
# worst of them, where that point lies outside the partitions and SRAMs.

# the routed wire as segments {x1 y1 x2 y2}, in database units
proc wire_segments {net} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $last ne $point} {
                lappend segments [concat $last $point]
            }
            set last $point
        }
    }
    return $segments
}
# the point at half the wire's length on the way from one point to another,
# by the shortest way through the segments' end points and crossings
proc wire_midpoint {segments from to} {
    set points [dict create]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        dict set points "$x1 $y1" 1
        dict set points "$x2 $y2" 1
    }
    # split each segment at every point that lies on it
    set edges [dict create]
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                && ($x1 == $x2 || $y1 == $y2)} {
                lappend on [list $x $y [expr {abs($x - $x1) + abs($y - $y1)}]]
            }
        }
        set on [lsort -integer -index 2 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lrange [lindex $on [expr {$i - 1}]] 0 1]
            set b [lrange [lindex $on $i] 0 1]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    set nearest {}
    foreach target [list $from $to] {
        set best {}
        set distance 1e18
        foreach point [dict keys $points] {
            set d [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
            if {$d < $distance} {
                set distance $d
                set best $point
            }
        }
        lappend nearest $best
    }
    lassign $nearest start end
    # shortest path (the wire is a tree, so this is its only path)
    set cost [dict create $start 0]
    set previous [dict create]
    set open [list $start]
    while {[llength $open]} {
        set open [lsort -command [list apply {{cost a b} {expr {[dict get $cost $a] < [dict get $cost $b] ? -1 : 1}}} $cost] $open]
        set open [lassign $open node]
        if {$node eq $end} break
        if {![dict exists $edges $node]} continue
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set through [expr {[dict get $cost $node] + $length}]
            if {![dict exists $cost $next] || $through < [dict get $cost $next]} {
                dict set cost $next $through
                dict set previous $next $node
                lappend open $next
            }
        }
    }
    if {![dict exists $cost $end]} {
        return {}
    }
    set path [list $end]
    while {[lindex $path 0] ne $start} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    set half [expr {[dict get $cost $end] / 2.0}]
    for {set i 1} {$i < [llength $path]} {incr i} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        if {[dict get $cost $b] >= $half} {
            set share [expr {($half - [dict get $cost $a]) / max(1.0, [dict get $cost $b] - [dict get $cost $a])}]
            return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                         [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}] \
                         [dict get $cost $end]]
        }
    }
    return {}
}
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[regexp {^(eland_subcore|fakeram)} [[$inst getMaster] getName]]} {
        lappend blocked [$inst getBBox]
    }
}
set slew_share 0.95
set repeaters {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_ASAP7_75t_* [[[$driver getInst] getMaster] getName]]} continue
    set over {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set limit [expr {[string match u_subcore* [get_full_name $pin]] ? 100.0 : 320.0}]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_share * $limit} {
            lappend over [list $iterm $pin $slew $limit]
        }
    }
    if {![llength $over]} continue
    # one repeater for the net's loads over the bar, at the middle of the
    # wire to the worst of them
    set worst [lindex [lsort -real -decreasing -index 2 $over] 0]
    lassign $worst iterm pin slew limit
    set loads [lmap entry $over {lindex $entry 1}]
    set middle [wire_midpoint [wire_segments $net] [pin_point $driver] [pin_point $iterm]]
    if {![llength $middle]} {
        puts $channel [format "slew %s: %.1f ps of %.0f, no path through the wire found; left" [get_full_name $pin] $slew $limit]
        continue
    }
    lassign $middle x y length
    set inside 0
    foreach box $blocked {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set inside 1
        }
    }
    if {$inside} {
        puts $channel [format "slew %s: %.1f ps of %.0f, the wire's middle (%.1f, %.1f) lies in a macro; left" \
            [get_full_name $pin] $slew $limit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
    }
    # the driver's kind where it is a buffer, else a BUFx6f of its Vt
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
        set master [regsub {^.*(_ASAP7_75t_[A-Z]+)$} $master {BUFx6f\1}]
    }
    insert_buffer -buffer_cell $master -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_last_slew -net_name eco_last_slew_net
    set repeater [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    lappend repeaters [$repeater getName]
    puts $channel [format "slew %s: %.1f ps of %.0f over %.1f um of wire, %d loads over the bar, repeater %s (%s) at its middle (%.1f, %.1f)" \
        [get_full_name $pin] $slew $limit [expr {$length / double($dbu)}] [llength $loads] [$repeater getName] $master \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: [llength $repeaters] repeaters at the middle of routed wires over [expr {round(100 * $slew_share)}]% of the slew limit"

# ---------------------------------------------------------------------------
# Setup. Run 38's Vt-swap session read +2.1 ps where its sign-off read
# -0.2 ps and flat timing -1.8 ps, on the path from cmd_data[68] into the
# command queue: the swap stage's 2 ps target is less than the spread
# between these timers. Here each endpoint under 6 ps at SS walks back as
# in eco_swap.tcl, every cell on the way taking a faster Vt while its
# output keeps 10 ps of hold at the corner's own partition margins.
proc faster_cell {name} {
    foreach {from to} {_L _SL _R _L} {
        if {[regsub "${from}\$" $name $to faster]
            && [[ord::get_db] findMaster $faster] ne "NULL"} {
            return $faster
        }
    }
    return ""
}
proc hold_slack {pin} {
    set slack 1e6
    foreach corner {slow fast} {
        partition_pin_margins $corner
        set path [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0]
        if {$path ne ""} {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    partition_pin_margins
    return $slack
}
set setup_target 6.0
set setup_swaps 0
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
    -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
}
foreach name $ends {
    set endpoint [get_pins $name]
    set pin $endpoint
    for {set depth 0} {$depth < 24 && [get_property $endpoint slack_max] < $setup_target} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_* $master]} break
        set inst [sta::sta_to_db_inst $cell]
        while {[set faster [faster_cell [[$inst getMaster] getName]]] ne ""} {
            set was [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $faster]
            if {[hold_slack $driver] < 10} {
                $inst swapMaster [[ord::get_db] findMaster $was]
                break
            }
            puts $channel [format "setup %s: %s from %s to %s" $name [get_full_name $cell] $was $faster]
            incr setup_swaps
        }
        if {[string match SDF* $master]} break
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set inputs [lsearch -all -inline -not -regexp [lmap input $inputs {get_full_name $input}] {/(CLK|SE)$}]
        if {![llength $inputs]} break
        set pin [get_pins [lindex [lsort -real -index 1 [lmap input $inputs \
            {list $input [get_property [get_pins $input] slack_max]}]] 0 0]]
    }
    puts $channel [format "setup %s: %.1f ps after the walk" $name [get_property $endpoint slack_max]]
}
puts "eco: [llength $ends] setup endpoints under $setup_target ps at SS, $setup_swaps cells to a faster Vt"
close $channel
report_corner_timing $build_dir/eco_last_timing.rpt {slow fast}

# ---------------------------------------------------------------------------
# Route the changed nets alone. The new repeaters are legalized with every
# other cell locked. Ending the incremental global route drops the wires of
# every net on a changed cell, the swapped ones too, and the detailed
# router takes those nets again with the other wires kept.
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $repeaters} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement -max_displacement {100 50}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/eco_last_check.rpt
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The kept wires leave one scan-enable pin without an access point: a
# detailed route with them stopped on it with DRT-1231 in eco_fix.tcl's
# first trial and in this stage's first, as the ECO's trials did on like
# pins. The signal nets of that flop are routed anew as well.
foreach name {{u_result.g_word\[9\].u_word.q\[131\]$_DFF_P_}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route, every other wire kept"
global_route -end_incremental -congestion_report_file $build_dir/eco_last_congestion.rpt
detailed_route -output_drc $build_dir/eco_last_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/eco_last_drc.rpt]} {
    set report [open $build_dir/eco_last_drc.rpt]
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
write_db $build_dir/eco_last.odb
