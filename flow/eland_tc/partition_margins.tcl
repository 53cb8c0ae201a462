# Partition pin margins for the top's repair sessions
#
# The partition's views carry no on-chip variation derate in their checks,
# take every input check at a 100 ps input edge, and give each output one
# clock-to-output arc, the latest, which the top then derates early for
# hold. view_margins.tcl measures on the partition what that leaves out at
# every port, and this session holds the partition pins to it: the check's
# uncertainty grows by the worst missing hold or setup over the ports, and
# the views' output arcs take the least early derate found. Hold takes the
# named corner's figure, since the slow one's is up to 16 ps larger than
# the fast one's; with no corner named, the largest of the three. Sign-off
# at this level reads the views and sees none of it; flat timing does.
proc partition_pin_margins {{corner ""}} {
    set hold_in 0.0
    set setup_in 0.0
    set early_out 1.0
    set tags [expr {$corner eq "" ? {ss tt ff} : [dict get {slow ss typical tt fast ff} $corner]}]
    foreach tag {ss tt ff} {
        set file $::env(SUBCORE_ABSTRACT)/eland_subcore_${tag}_margins.tsv
        set channel [open $file]
        set margins [dict create]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\w+)\t([-0-9.]+)\t} $line -> key value]} {
                dict set margins $key $value
            }
        }
        close $channel
        foreach key {hold_in setup_in early_out} {
            if {![dict exists $margins $key]} {
                error "partition margins: no $key in $file"
            }
        }
        if {$tag in $tags} {
            set hold_in [expr {max($hold_in, [dict get $margins hold_in])}]
        }
        set setup_in [expr {max($setup_in, [dict get $margins setup_in])}]
        set early_out [expr {min($early_out, [dict get $margins early_out])}]
    }
    set clocks [get_pins u_subcore*/clk]
    set hold [expr {$::partition_hold_uncertainty + $hold_in}]
    set setup [expr {$::partition_setup_uncertainty + $setup_in}]
    set_clock_uncertainty -hold $hold $clocks
    set_clock_uncertainty -setup $setup $clocks
    set_timing_derate -early $early_out -cell_delay [get_cells u_subcore*]
    puts [format "partition margins%s: uncertainty at %d clock pins %.1f ps hold, %.1f ps setup; early derate %.4f on the views' arcs" \
        [expr {$corner eq "" ? "" : " ($corner)"}] [llength $clocks] $hold $setup $early_out]
}

# the constraints' own uncertainties, in ps
set ::partition_hold_uncertainty 10.0
set ::partition_setup_uncertainty 30.0
