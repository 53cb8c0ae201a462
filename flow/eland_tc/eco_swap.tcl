# eland_tc Vt swaps on the routed ECO database
source $::env(TOP_FLOW)/backend.tcl
source $::env(TOP_FLOW)/partition_margins.tcl
set build_dir $::top_build

# ASAP7's Vt flavours of a cell share one footprint and one set of pin
# shapes and differ only in their implant, so a swap keeps every wire. Run
# 27's full route from the guides read -92.9 ps of setup at SS where the
# ECO had estimated +1.2 ps. The parasitics come from eco.tcl's extract
# session on eco.odb, and the constraints are read between them as there.
# The stage runs twice: on the ECO's database, and on eco_fix.tcl's after
# its route (SWAP_SOURCE=eco_fix).
set source [expr {[info exists ::env(SWAP_SOURCE)] ? $::env(SWAP_SOURCE) : "eco"}]
set ::clock_tree_built 1
open_stage $build_dir/$source.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$source.spef
}
suppress_msg 1521
read_sdc constraints/eland_tc.func.sdc
unsuppress_msg 1521
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$source.spef
}
partition_pin_margins
report_corner_timing $build_dir/${source}_swap_before_timing.rpt {slow fast}
set block [ord::get_db_block]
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

# Every swap is made here with swapMaster, and repair_timing is not used:
# inside an incremental global route it dropped the wires of 851 nets on
# the cells it changed (this stage's check, on run 30's database), and
# ending the incremental run does the same for every changed cell (run 28's
# finishing session extracted 523 cells' nets with no wire and read hold
# misses of up to 34.6 ps that were not there). The incremental run is
# started so that the swaps' callbacks find the router, and never ended.
global_route -start_incremental

# Each failing setup endpoint walks back along the input with the least
# setup slack, and every cell on the way takes a faster Vt while its output
# keeps 10 ps of hold slack. The flop that launches the path is the last
# cell tried. Rounds repeat while any endpoint stays under the 2 ps target.
proc faster_cell {name} {
    foreach {from to} {_L _SL _R _L} {
        if {[regsub "${from}\$" $name $to faster]
            && [[ord::get_db] findMaster $faster] ne "NULL"} {
            return $faster
        }
    }
    return ""
}
set setup_target 2
set setup_swaps 0
foreach round {1 2 3 4} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
        -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set swaps_before $setup_swaps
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
                if {[get_property $driver slack_min] < 10} {
                    $inst swapMaster [[ord::get_db] findMaster $was]
                    break
                }
                puts "eco: [get_full_name $cell] from $was to $faster for setup at $name"
                incr setup_swaps
            }
            if {[string match SDF* $master]} break
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            set inputs [lsearch -all -inline -not -regexp [lmap input $inputs {get_full_name $input}] {/(CLK|SE)$}]
            if {![llength $inputs]} break
            set pin [get_pins [lindex [lsort -real -index 1 [lmap input $inputs \
                {list $input [get_property [get_pins $input] slack_max]}]] 0 0]]
        }
    }
    puts "eco: setup round $round, [llength $ends] endpoints under the target, [expr {$setup_swaps - $swaps_before}] swaps"
    if {$setup_swaps == $swaps_before} break
}
puts "eco: $setup_swaps cells swapped to a faster Vt for setup"

# Hold endpoints under 5 ps take a slower Vt on the cells behind them while
# each cell keeps 40 ps of setup slack, since no delay cell can be added
# without a route. The walk follows the input with the least hold slack
# back to the launching flop. Flat timing of run 27 read hold 3.7 ps worse
# than this session on the same endpoints, hence the margin.
proc slower_cell {name} {
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $name $to slower]
            && [[ord::get_db] findMaster $slower] ne "NULL"} {
            return $slower
        }
    }
    return ""
}
# Each corner is walked with its own partition margins.
proc hold_slack {pin corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
set hold_swaps 0
foreach corner {fast slow} {
    partition_pin_margins $corner
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 5 \
        -group_path_count 200 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach name [lsort -unique $ends] {
        set endpoint [get_pins $name]
        for {set round 0} {$round < 6 && [hold_slack $endpoint $corner] < 5} {incr round} {
            set pin $endpoint
            set done 0
            for {set depth 0} {$depth < 8 && !$done} {incr depth} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {![llength $driver]} break
                set cell [get_cells -of_objects $driver]
                if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} break
                set slower [slower_cell [get_property $cell ref_name]]
                if {$slower ne "" && [get_property $driver slack_max] > 40} {
                    puts "eco: [get_full_name $cell] from [get_property $cell ref_name] to $slower for hold at $name ($corner)"
                    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $slower]
                    incr hold_swaps
                    set done 1
                    break
                }
                set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
                set inputs [lsearch -all -inline -not -regexp [lmap input $inputs {get_full_name $input}] {/(CLK|SE)$}]
                if {![llength $inputs] || [string match SDF* [get_property $cell ref_name]]} break
                set pin [lindex [lsort -real -index 1 [lmap input $inputs {list $input [get_property [get_pins $input] slack_min]}]] 0 0]
                set pin [get_pins $pin]
            }
            if {!$done} break
        }
    }
}
partition_pin_margins
puts "eco: $hold_swaps cells swapped to a slower Vt for hold"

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
puts "eco: $swapped cells changed Vt in all"
set wired_after [signal_nets_with_wires $block]
if {$wired_after != $wired_before} {
    error "eco: [expr {$wired_before - $wired_after}] signal nets lost their wires"
}
puts "eco: $wired_after signal nets keep their wires"
report_corner_timing $build_dir/${source}_swap_timing.rpt {slow fast}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 5] {
    puts [format "eco: setup %.1f ps from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
write_db $build_dir/${source}_swap.odb
