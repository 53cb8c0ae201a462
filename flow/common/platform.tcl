# OpenROAD setup shared by the partition and the top

source [file join [file dirname [info script]] libraries.tcl]

proc read_lefs {macros} {
    read_lef [asap7_tech_lef]
    foreach lef [asap7_cell_lefs $::asap7_repair_vts] {
        read_lef $lef
    }
    foreach lef [asap7_macro_lefs $macros] {
        read_lef $lef
    }
}

# Liberty for each named corner (slow, typical, fast)
proc read_libraries {macros corners} {
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach lib [concat [asap7_libraries $corner $::asap7_repair_vts] [asap7_macro_libraries $macros]] {
            read_liberty {*}$corner_args $lib
        }
    }
}

proc set_dont_use_cells {} {
    foreach pattern $::asap7_dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# The platform's wire model, with clock nets on M5 (19 ohm/um) in place of
# its clock estimate of 51 ohm/um, which is far above what the tree sees.
proc set_wire_parasitics {} {
    source $::asap7_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc set_routing_layers_from {min_signal max_signal min_clock} {
    set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_signal
}

# WNS, TNS and the worst paths into one report
proc report_stage_timing {file {paths 10}} {
    set channel [open $file w]
    puts $channel "wns [format %.1f [sta::worst_slack -max]]"
    puts $channel "tns [format %.1f [sta::total_negative_slack -max]]"
    puts $channel "hold_wns [format %.1f [sta::worst_slack -min]]"
    close $channel
    report_checks -path_delay max -group_path_count $paths -fields {slew cap input_pins fanout} \
        -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 3 >> $file
}

proc report_stage_area {file} {
    set cells 0
    set taps 0
    set area 0.0
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match TAPCELL* [$master getName]]} {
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
    puts $channel "taps $taps"
    puts $channel "cell_area_um2 [format %.1f $area]"
    dict for {vt count} $counts {
        puts $channel "vt_$vt $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
    }
    close $channel
}
