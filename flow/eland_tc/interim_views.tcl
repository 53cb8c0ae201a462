# Interim eland_subcore views from one of the partition's databases, for
# top-level work before the partition flow writes its final views
source $::env(FLOW_COMMON)/platform.tcl

set database $::env(INTERIM_SOURCE)
set out $::env(SUBCORE_ABSTRACT)
set corner $::env(INTERIM_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]
file mkdir $out

read_db $database
read_libraries {fakeregfile_128x64 fakeram_256x128} $corner

if {!$::env(INTERIM_TIMING)} {
    write_abstract_lef -bloat_occupied_layers $out/eland_subcore.lef
}

# A placed database has no tree, so only a database after the partition's
# clock tree gives a timing model. The partition's constraints are read
# without their set_driving_cell lines, as its own view writer does.
if {$::env(INTERIM_TIMING)} {
    set source [open constraints/eland_subcore.func.sdc]
    set constraints [open $out/interim_$tag.sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints

    source $::asap7_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::eland_scan_en_free 1
    set ::clock_tree_built 1
    read_sdc $out/interim_$tag.sdc
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name eland_subcore_$tag -cell_name eland_subcore $out/eland_subcore_$tag.lib
}
