# eland_subcore: what its timing views leave out, one corner a session
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# write_timing_model ignores set_timing_derate, and it gives each output one
# clock-to-output arc, the latest. The top then derates that arc early by 5%
# for hold, and takes the input checks without the derate on the partition's
# own clock and data. The input checks are taken at the views' 100 ps edge
# (views.tcl), which is right for setup, as the pins allow no slower edge,
# but not for hold: a sharper edge reaches the first register sooner. This
# session times every port from the clock pin as the views do and as the
# top can drive it, and writes the worst difference over the ports, for the
# top's repair to add at the partition pins.
read_db $build_dir/final.odb
read_libraries $macros $corner
read_spef $build_dir/parasitics/$design.spef
set ::eland_scan_en_free 1
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc
read_spef $build_dir/parasitics/$design.spef

# ports timed from the clock pin itself, as the views' arcs are
set inputs [get_ports {rst issue_*}]
set outputs [get_ports {result_* status_*}]
set_input_transition 100 $inputs
set_clock_latency -source 0 [all_clocks]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc port_times {inputs outputs} {
    set times [dict create]
    foreach port $inputs {
        dict set times [get_full_name $port] [list [get_property $port slack_min] [get_property $port slack_max]]
    }
    foreach port $outputs {
        set arrivals {}
        foreach side {min max} {
            set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
            lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
        dict set times [get_full_name $port] $arrivals
    }
    return $times
}

set derated [port_times $inputs $outputs]
# Hold with the derate at the sharpest edge that the top drives into a
# partition input: 7.3 ps, at FF in the routed top of run 37. Slower
# corners' edges are slower, so the figure holds for them too.
set sharp_slew 7
set_input_transition $sharp_slew $inputs
set sharp [port_times $inputs {}]
set_input_transition 100 $inputs
unset_timing_derate
set plain [port_times $inputs $outputs]

# Input checks: the derated need less the plain one, in ps, hold at the
# sharp edge against the views' 100 ps. Outputs: the least ratio of the
# derated earliest arrival to the plain latest, which is the early derate
# that the top must put on the view's arcs.
set hold_in 0.0
set setup_in 0.0
set early_out 1.0
set worst {}
foreach port $inputs {
    set name [get_full_name $port]
    lassign [dict get $derated $name] - setup_derated
    set hold_derated [lindex [dict get $sharp $name] 0]
    lassign [dict get $plain $name] hold_plain setup_plain
    if {$hold_plain - $hold_derated > $hold_in} {
        set hold_in [expr {$hold_plain - $hold_derated}]
        dict set worst hold_in $name
    }
    if {$setup_plain - $setup_derated > $setup_in} {
        set setup_in [expr {$setup_plain - $setup_derated}]
        dict set worst setup_in $name
    }
}
foreach port $outputs {
    set name [get_full_name $port]
    set earliest [lindex [dict get $derated $name] 0]
    set latest [lindex [dict get $plain $name] 1]
    if {$earliest / $latest < $early_out} {
        set early_out [expr {$earliest / $latest}]
        dict set worst early_out $name
    }
}

set channel [open $build_dir/eland_subcore_${tag}_margins.tsv w]
puts $channel "# written by flow/eland_subcore/view_margins.tcl from [file tail $build_dir]/final.odb, corner $corner"
foreach {key value} [list hold_in $hold_in setup_in $setup_in early_out $early_out] {
    puts $channel [format "%s\t%.4f\t%s" $key $value [dict get $worst $key]]
    puts [format "view margins %s: %s %.4f at %s" $tag $key $value [dict get $worst $key]]
}
close $channel
