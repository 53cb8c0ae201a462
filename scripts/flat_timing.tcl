# Flat timing of eland_tc through the partition's gate netlist, in OpenSTA

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top [setting FLAT_TOP eland_tc]
set top_netlist [setting FLAT_TOP_NETLIST build/eland_tc/eland_tc.v]
set top_spef [setting FLAT_TOP_SPEF build/eland_tc/parasitics/eland_tc.spef]
set partition [setting FLAT_PARTITION eland_subcore]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/eland_subcore/eland_subcore.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/eland_subcore/parasitics/eland_subcore.spef]
set instances [setting FLAT_INSTANCES {u_subcore0 u_subcore1 u_subcore2 u_subcore3}]
set mode [setting FLAT_MODE func]
set sdc [setting FLAT_SDC constraints/eland_tc.$mode.sdc]
set corner [setting FLAT_CORNER slow]
set reports [setting FLAT_REPORTS build/flat_timing/$mode.$corner]
set macros {fakeram_256x128 fakeregfile_128x64}

proc give_up {reason} {
    puts "flat $::mode $::corner FAIL: not timed, $reason"
    exit 2
}

# Run one read with its messages captured. A warning there means a name
# that did not match, so it stops the run like an error.
proc read_step {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        give_up "$what: $message"
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $text]
    if {[llength $warnings]} {
        give_up "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc read_parasitics {} {
    read_step "top SPEF" {read_spef $::top_spef}
    foreach instance $::instances {
        read_step "partition SPEF at $instance" {read_spef -path $instance $::partition_spef}
    }
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
set inputs [list $top_netlist $top_spef $sdc]
if {[llength $instances]} {
    lappend inputs $partition_netlist $partition_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}

# Liberty of one corner
source flow/common/libraries.tcl
suppress_msg 1212
foreach lib [concat [asap7_libraries $corner $::asap7_repair_vts] [asap7_macro_libraries $macros]] {
    read_liberty $lib
}

# netlists
if {[llength $instances]} {
    read_step "partition netlist" {read_verilog $partition_netlist}
}
read_step "top netlist" {read_verilog $top_netlist}
read_step link {link_design -no_black_boxes $top}

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $partition
        || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
        give_up "$instance is not linked to the gate netlist of $partition"
    }
}
puts "flat: [sta::network_leaf_instance_count] cells, [llength $instances] copies of $partition"

# parasitics, constraints
# The SPEF is read again after the SDC, whose set_load is timed wrongly until
# then. Note that the port budgets count from the mean clock arrival over
# every register of the flat netlist, the partitions' included, so port paths
# can differ from the top's own sign-off by the shift in that mean.
read_parasitics

# With ENA or SE held at 1, an ICG's conditional arc displaces its default one
# and passes only the falling edge, so the flops behind it go unclocked (SE in
# shift mode). Every ICG enable is made don't-care before the SDC, whose port
# budgets need those flops' clock arrival. No mode of this design holds a gate
# shut, so nothing that should stop is timed.
set enables {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} {
        lappend enables $pin
    }
}
if {[llength $enables]} {
    set_logic_dc $enables
}

# The SDC's case analysis then meets them, and OpenSTA warns of it (1521).
set ::clock_tree_built 1
suppress_msg 1521
read_step constraints {read_sdc $sdc}
unsuppress_msg 1521
set_propagated_clock [all_clocks]
foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
        give_up "clock gate enable [get_full_name $pin] still held by the SDC"
    }
}

# OCV as sign-off applies it, whatever the SDC sets. The SRAM views are
# typical only, so their arcs carry 10% each way.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

read_parasitics

# annotation
# A driver whose net has no load needs no parasitics, and extraction may
# leave it out, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    give_up "parasitic annotation report not understood"
}
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "part"}]
        continue
    }
    # Drivers stand one space in, and the loads that a partly annotated net misses two.
    if {[string trim $line] eq "" || [string match "  ?*" $line]} {
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
        give_up "annotation report line not understood: $line"
    }
    if {$section eq "part"} {
        lappend missing $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        give_up "unannotated driver $name not found"
    }
    if {$net ne "" && [llength [sta::net_load_pins $net]]} {
        lappend missing $name
    }
}
puts "flat: $unannotated drivers unannotated and $partial partly, [llength $missing] of them with loads"
if {[llength $missing]} {
    give_up "[llength $missing] loaded nets without parasitics, first at [lindex $missing 0]"
}

# reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

set endpoints [sta::endpoint_count]
foreach report {setup hold} {
    set channel [open $reports/$report.rpt]
    set text [read $channel]
    close $channel
    if {![string match *Startpoint:* $text]} {
        give_up "no paths in $reports/$report.rpt"
    }
}

# worst endpoints
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# summary
set failed 0
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violating [sta::endpoint_violation_count $side]
    if {$worst < 0} {
        set failed 1
    }
    lappend figures "$check [picoseconds $worst] ps (TNS [picoseconds $total] ps, $violating of $endpoints endpoints)"
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
lappend figures "slew over on $slews pins, capacitance on $capacitances"
puts "flat $mode $corner [expr {$failed ? "FAIL" : "PASS"}]: [join $figures {, }]"
exit $failed
