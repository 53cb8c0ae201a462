# eland_tc hand-off views, one corner a session
source $::env(TOP_FLOW)/views.tcl
set build_dir $::top_build
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the next level.
read_db $build_dir/final.odb
read_top_liberty $corner
read_spef $build_dir/parasitics/eland_tc.spef

# The functional constraints for the next level, resolved on this layout
# as sign-off reads them, in a session of their own
if {[info exists ::env(VIEW_SDC)]} {
    set ::clock_tree_built 1
    read_sdc constraints/eland_tc.func.sdc
    write_sdc -no_timestamp $build_dir/eland_tc.sdc
    exit
}

# The model is written from the constraints without port drivers, since
# write_timing_model would count the clock driver into every arc. The SDC
# is copied without its set_driving_cell lines for that.
set source [open constraints/eland_tc.func.sdc]
set constraints [open $build_dir/views_$tag.sdc w]
puts $constraints "# views_$tag.sdc: constraints/eland_tc.func.sdc without set_driving_cell, written by flow/eland_tc/handoff.tcl"
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $build_dir/views_$tag.sdc

# again, since the constraints' set_load is timed wrongly until then
read_spef $build_dir/parasitics/eland_tc.spef

# The model carries the trees' latency in its arcs, so the ports' own
# source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eland_tc_$tag -cell_name eland_tc $build_dir/eland_tc_$tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/eland_tc.lef
    # the netlist without fill and taps, which have no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build_dir/eland_tc.v
}
