# eland_tc back-end procedures, shared by the stages after placement
source $::env(TOP_FLOW)/views.tcl

# Cell masters of the top's own logic, as synthesis and the flops use them
set ::top_vt_suffix [asap7_cell_suffix [lindex $::asap7_synth_vts 0]]
set ::top_min_routing_layer M2
set ::top_max_routing_layer M7
set ::top_min_clock_layer M4

proc set_top_dont_use {} {
    foreach pattern $::asap7_dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# A session after placement: slow and fast corners, the functional
# constraints with the scan enable free so that shift paths are repaired too
proc open_stage {database} {
    read_db $database
    read_top_corners {slow fast}
    set ::eland_scan_en_free 1
    read_sdc constraints/eland_tc.func.sdc
    set_top_dont_use
    source $::asap7_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::top_min_routing_layer-$::top_max_routing_layer \
        -clock $::top_min_clock_layer-$::top_max_routing_layer
}

# Setup and hold at each corner, then the worst paths of each
proc report_corner_timing {file corners} {
    set channel [open $file w]
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            puts $channel [format "%s %s wns %.1f tns %.1f" $corner $check \
                [sta::worst_slack -corner $corner -$side] \
                [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    close $channel
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 \
            -fields {slew cap fanout} -format full_clock_expanded >> $file
        report_checks -path_delay min -corner $corner -group_path_count 3 \
            -format full_clock_expanded >> $file
    }
}

# Clock arrival at each pin, as {pin seconds} for one clock at one corner,
# midway between the early and late arrival of the rising edge
proc clock_arrivals {pins clock corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ $corner \\S+ $clock " [$path tag]]} {
                    lappend times [$path arrival]
                }
            }
            $paths finish
        }
        if {[llength $times]} {
            lappend arrivals $pin [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        }
    }
    return $arrivals
}

proc flop_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match SDFH* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Insertion delay and skew of the top's flops, and the arrival at each
# partition's clock pin, one line each a corner. The partition's own
# insertion delay comes on top of its pin's arrival.
proc report_clock_arrivals {file corners} {
    set channel [open $file w]
    set flop_pins [flop_clock_pins]
    foreach corner $corners {
        foreach clock {clk reg_clk} {
            set flops [dict values [clock_arrivals $flop_pins $clock $corner]]
            if {![llength $flops]} continue
            set low [tcl::mathfunc::min {*}$flops]
            set high [tcl::mathfunc::max {*}$flops]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            puts $channel [format "%s %s flops %d latency min %.1f mean %.1f max %.1f skew %.1f ps" \
                $corner $clock [llength $flops] [expr {$low * 1e12}] [expr {$mean * 1e12}] \
                [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
        }
        foreach {pin arrival} [clock_arrivals [get_pins u_subcore*/clk] clk $corner] {
            puts $channel [format "%s clk pin %s %.1f ps" $corner [get_full_name $pin] [expr {$arrival * 1e12}]]
        }
    }
    close $channel
}

proc report_area {file} {
    set cells 0
    set taps 0
    set area 0.0
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            incr taps
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        foreach vt {SL L R} {
            if {[string match *_ASAP7_75t_$vt [$master getName]]} {
                dict incr counts $vt
                break
            }
        }
    }
    set channel [open $file w]
    puts $channel "cells $cells"
    puts $channel "taps_and_fill $taps"
    puts $channel "cell_area_um2 [format %.1f $area]"
    dict for {vt count} $counts {
        puts $channel "vt_$vt $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
    }
    close $channel
}

# Hold repair's cells, counted by what they drive: bank pins, partition
# pins, flops or other cells
proc report_hold_cells {file} {
    set counts [dict create bank 0 partition 0 flop 0 other 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr total
        set kind other
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "fakeram_256x128"} {
                set kind bank
            } elseif {[$master getName] eq "eland_subcore"} {
                set kind partition
            } elseif {[string match SDFH* [$master getName]] && $kind eq "other"} {
                set kind flop
            }
        }
        dict incr counts $kind
    }
    set channel [open $file w]
    puts $channel "hold_cells $total"
    dict for {kind count} $counts {
        puts $channel "hold_cells_to_$kind $count"
    }
    close $channel
}

proc free_delay_cells {} {
    set ::top_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $::top_delay_cells
}

proc bar_delay_cells {} {
    set_dont_use $::top_delay_cells
}
