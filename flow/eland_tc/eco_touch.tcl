# eland_tc Vt swaps for setup on the routed database, every wire kept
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
report_corner_timing $build_dir/eco_touch_before_timing.rpt {slow fast}
set block [ord::get_db_block]
set channel [open $build_dir/eco_touch.rpt w]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
proc signal_nets_with_wires {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set wired_before [signal_nets_with_wires $block]
# started so that the swaps' callbacks find the router, and never ended,
# which would drop the wires of the swapped cells' nets (eco_swap.tcl)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Setup. Run 38's Vt-swap session read +2.1 ps where its sign-off read
# -0.2 ps and flat timing -1.8 ps, on the path from cmd_data[68] into the
# command queue: the swap stage's 2 ps target is less than the spread
# between these timers. Here each endpoint under 6 ps at SS walks back as
# in eco_swap.tcl, every cell on the way taking a faster Vt while its
# output keeps 10 ps of hold at the corner's own partition margins. A Vt
# swap keeps the footprint and the pins, so no wire changes.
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

# Only the Vt may differ, and every wire must stay
set swapped 0
foreach inst [$block getInsts] {
    set was [dict get $before [$inst getName]]
    set now [[$inst getMaster] getName]
    if {$was eq $now} continue
    if {[regsub {_(SL|L|R)$} $was {} ] ne [regsub {_(SL|L|R)$} $now {}]} {
        error "eco: [$inst getName] changed from $was to $now, not only in Vt"
    }
    incr swapped
}
set wired_after [signal_nets_with_wires $block]
if {$wired_after != $wired_before} {
    error "eco: [expr {$wired_before - $wired_after}] signal nets lost their wires"
}
puts "eco: $swapped cells changed Vt, $wired_after signal nets keep their wires"
report_corner_timing $build_dir/eco_touch_timing.rpt {slow fast}
write_db $build_dir/eco_touch.odb
