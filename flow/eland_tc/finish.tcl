# eland_tc finishing: fill, final database and DEF, parasitics, sign-off timing
source $::env(TOP_FLOW)/backend.tcl
set build_dir $::top_build

read_db $build_dir/eco_touch.odb
read_top_corners {slow fast}

# Plain fill only, in every Vt, since the placer fills each gap with its
# neighbours' implant. Decap cells placed after routing can break spacing
# to the wires around them.
set fillers {}
foreach vt $::asap7_repair_vts {
    lappend fillers FILLER[asap7_cell_suffix $vt] FILLERxp5[asap7_cell_suffix $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build_dir/final_check.rpt

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# ASAP7 has one set of extraction rules, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::asap7_dir/rcx_patterns.rules
file mkdir $build_dir/parasitics
write_spef $build_dir/parasitics/eland_tc.spef

# Timing as sign-off sees it, with scan_en held at 0 in functional mode and
# at 1 in shift mode. The SPEF is read after the constraints, whose set_load
# is otherwise timed wrongly. In shift mode OpenSTA passes no clock through
# a gate whose SE is held at 1, so the gated flops go untimed here.
proc read_parasitics {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

set ::clock_tree_built 1
read_parasitics $build_dir/parasitics/eland_tc.spef
foreach {mode report} {func final_timing.rpt shift final_timing_shift.rpt} {
    read_sdc constraints/eland_tc.$mode.sdc
    read_parasitics $build_dir/parasitics/eland_tc.spef
    report_corner_timing $build_dir/$report {slow fast}
    if {$mode eq "func"} {
        report_clock_arrivals $build_dir/final_clock.rpt {slow fast}
    }
}
report_area $build_dir/final_area.rpt
report_design_area
