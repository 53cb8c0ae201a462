# Hold budgets at the partitions' pins, measured on a top database at one corner
#
# BUDGET_ROLE=partition reads the partition's final database and prints the
# early arrival at the register that its constraints take as the mean
# (at_mean_arrival). BUDGET_ROLE=top reads a top database and prints, for
# every partition pin, how much later than that register the top's data
# arrives (inputs) or how much hold the top's path keeps when the
# partition's output changes right at that register's edge (outputs).
set corner $::env(BUDGET_CORNER)
set role $::env(BUDGET_ROLE)
set out $::env(BUDGET_OUT)
set ::clock_tree_built 1
suppress_message STA 1212

# earliest arrival of clk's rising edge (clock pins) or of a data edge
# launched by clk (data pins), in ps
proc early_arrival {pin kind} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        error "budgets: no timing vertex at [get_full_name $pin]"
    }
    set times {}
    foreach edge {rise fall} {
        if {$kind eq "clock" && $edge eq "fall"} continue
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp { clk [v^]} $tag]} continue
            set is_clock [regexp {\(clock (prop|ideal)\)} $tag]
            if {$is_clock != ($kind eq "clock")} continue
            lappend times [$path arrival]
        }
        $paths finish
    }
    if {![llength $times]} {
        error "budgets: no $kind arrival from clk at [get_full_name $pin]"
    }
    return [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
}

if {$role eq "partition"} {
    source flow/common/platform.tcl
    source flow/eland_subcore/config.tcl
    set build_dir $::env(BUDGET_PARTITION)
    read_db $build_dir/final.odb
    read_libraries $macros $corner
    read_spef $build_dir/parasitics/$design.spef
    set ::eland_scan_en_free 1
    read_sdc constraints/$design.func.sdc
    read_spef $build_dir/parasitics/$design.spef
    sta::worst_slack_cmd max
    set reference [dict get [at_mean_arrival clk] -reference_pin]
    set channel [open $out w]
    puts $channel [format "reference %s %s %.2f" $corner [get_full_name $reference] \
        [early_arrival $reference clock]]
    close $channel
    exit
}

# top: one corner, the partition's view at that corner
source $::env(TOP_FLOW)/backend.tcl
read_db $::env(BUDGET_DATABASE)
read_top_liberty $corner
set ::eland_scan_en_free 1
read_sdc constraints/eland_tc.func.sdc
set_top_rc
set_wire_rc -clock -layer M5
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
    read_spef $::env(BUDGET_SPEF)
    read_sdc constraints/eland_tc.func.sdc
    read_spef $::env(BUDGET_SPEF)
} else {
    estimate_parasitics -placement
    read_sdc constraints/eland_tc.func.sdc
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
set reference $::env(BUDGET_REFERENCE)

# One line a pin: copy, pin, kind, figure in ps
set channel [open $out w]
foreach copy [get_cells u_subcore*] {
    set name [get_full_name $copy]
    set clock_pin [get_pins $name/clk]
    set edge [expr {[early_arrival $clock_pin clock] + $reference}]
    puts $channel [format "%s clk edge %.2f" $name $edge]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(clk|scan_|VDD$|VSS$)} $port]} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            puts $channel "$name $port [get_property $pin direction] unconnected"
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            puts $channel [format "%s %s input %.2f" $name $port [expr {[early_arrival $pin data] - $edge}]]
            continue
        }
        # The top's hold slack from this pin, less the part of it that the
        # partition's own clock-to-output gives beyond the edge.
        set worst ""
        foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
            set worst [get_property $path slack]
        }
        if {$worst eq ""} {
            puts $channel "$name $port output none"
            continue
        }
        set launch [expr {[early_arrival $pin data] - $edge}]
        puts $channel [format "%s %s output %.2f" $name $port [expr {$worst - $launch}]]
    }
}
close $channel
