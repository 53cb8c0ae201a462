# eland_subcore back-end procedures, shared by the stages after placement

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
        report_checks -path_delay max -scenes $corner -group_path_count 5 \
            -fields {slew cap fanout} -format full_clock_expanded >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 3 \
            -format full_clock_expanded >> $file
    }
}

# A placed stage's session: both corners, flow constraints with the scan
# enable free so that shift paths are repaired too
proc open_stage {database} {
    global macros design min_routing_layer max_routing_layer min_clock_layer
    read_db $database
    read_libraries $macros {slow fast}
    set ::eland_scan_en_free 1
    read_sdc constraints/$design.func.sdc
    set_dont_use_cells
    set_wire_parasitics
    set_routing_layers_from $min_routing_layer $max_routing_layer $min_clock_layer
}

# Clock arrival at every flop's clock pin, as {pin seconds} at one corner,
# midway between the early and late arrival of the rising edge
proc flop_clock_arrivals {corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match SDFH* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ $corner " [$path tag]] || [regexp "scene $corner" [$path tag]]} {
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

# Insertion delay and skew over the flops, one line a corner
proc report_flop_clock {file corners} {
    set channel [open $file w]
    foreach corner $corners {
        set arrivals [dict values [flop_clock_arrivals $corner]]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $channel [format "%s flops %d latency min %.1f mean %.1f max %.1f skew %.1f ps" $corner \
            [llength $arrivals] [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] \
            [expr {($high - $low) * 1e12}]]
    }
    close $channel
}
