# Placement of eland_tc's own cells around the fixed partitions and banks
source $::env(TOP_FLOW)/views.tcl
read_db $::top_build/pdn.odb
read_top_liberty slow
set_top_rc
read_sdc constraints/eland_tc.func.sdc

foreach pattern $::asap7_dont_use {
    set_dont_use [get_lib_cells $pattern]
}
set_wire_rc -clock -layer M5

# A buffer at every port that switches, as the electrical check wants. The
# clocks and the scan enable, under case analysis here, are left out, and
# the scan stage buffers the enable itself.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

# Each bank's input register goes into its pair's pin channel, between the
# two banks' halos, so the wires from the engine and the fill buffer end
# there and the banks' pins see short paths. Global placement puts most of
# them there by their nets, and the rest are moved straight into the
# channel before legalization. With the channels as regions of the
# database, global placement diverged (GPL-0307), and with them set after
# it, legalization had not ended after 13 minutes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set pair_cells [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^g_bank\\?\[([0-9])\\?\]\.u_bank\.} [$inst getName] -> bank]} continue
    if {[[$inst getMaster] isBlock]} {
        set bank_box($bank) [$inst getBBox]
    } else {
        dict lappend pair_cells [expr {$bank / 2}] $inst
    }
}
foreach pair {0 1 2 3} {
    set west $bank_box([expr {2 * $pair}])
    set east $bank_box([expr {2 * $pair + 1}])
    set x_low [expr {[$west xMax] + $halo}]
    set x_high [expr {[$east xMin] - $halo}]
    set y_low [$west yMin]
    set y_high [[$block getCoreArea] yMax]
    set moved 0
    foreach inst [dict get $pair_cells $pair] {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set x_new [expr {min(max($x, $x_low), $x_high - [$box getDX])}]
        set y_new [expr {min(max($y, $y_low), $y_high - [$box getDY])}]
        if {$x_new != $x || $y_new != $y} {
            $inst setLocation $x_new $y_new
            incr moved
        }
    }
    puts "place: bank pair $pair, [llength [dict get $pair_cells $pair]] register cells, $moved moved into its channel"
}

# Global placement leaves a few cells up to about 60 um from a free site,
# beyond the legalizer's default search, so widen it.
detailed_placement -max_displacement {200 100}
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "placed cells %d, area %.1f um2" $cells $area]
puts [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold wns %.1f ps" [sta::worst_slack -min]]

# worst paths of each group, then register to register alone
set registers [all_registers]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $::top_build/place_timing.rpt
report_checks -path_delay max -from $registers -to $registers -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $::top_build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew net} \
    -digits 1 >> $::top_build/place_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::top_build/place_hold.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {net} -digits 1 \
    >> $::top_build/place_hold.rpt

write_db $::top_build/place.odb
write_def $::top_build/place.def
