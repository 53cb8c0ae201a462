# eland_subcore views for the top, one corner a session
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $build_dir/final.odb
read_libraries $macros $corner
read_spef $build_dir/parasitics/$design.spef

# The model is written from the constraints without port drivers, since
# write_timing_model would count the clock driver into every arc. The SDC
# is copied without its set_driving_cell lines for that.
set source [open constraints/$design.func.sdc]
set constraints [open $build_dir/views.sdc w]
puts $constraints "# [file tail $build_dir]/views.sdc: constraints/$design.func.sdc without set_driving_cell, written by flow/eland_subcore/views.tcl"
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints

set ::eland_scan_en_free 1
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc

# again, since the constraints' set_load is timed wrongly until then
read_spef $build_dir/parasitics/$design.spef

# The model's setup and hold values are single figures taken at one input
# slew. With none given it was 0, and the top then drove the issue trunk to
# u_subcore3 with 1.16 ns of slew that the model could not see (flat timing
# of run 11 read 286 ps more setup loss than the top's own sign-off). The
# arcs are now taken at 100 ps and the input pins carry that as their
# max_transition, so the top must buffer its nets to meet it.
set input_slew 100
set_input_transition $input_slew [get_ports {rst issue_* scan_en scan_in[*]}]

# The model carries the tree's latency in its arcs, so the port's own
# source latency stays out.
set_clock_latency -source 0 [all_clocks]
set library $build_dir/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $library

# write_timing_model writes no pin limits, so the input slew is added to
# every signal input but the clock.
set file [open $library]
set text [read $file]
close $file
set pattern {(pin\("(?!(clk|VDD|VSS)")[^"]*"\) \{\n(\s*)direction : input;\n)}
regsub -all $pattern $text "\\1\\2max_transition : $input_slew;\n" text
puts "views: max_transition of $input_slew ps on [regexp -all {max_transition} $text] input pins"
set file [open $library w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    # the netlist without fill and taps, which have no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build_dir/$design.v
}
