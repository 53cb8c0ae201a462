# eland_subcore power grid
source flow/common/platform.tcl
source flow/eland_subcore/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The M6 straps reach the die edge and are the
# partition's supply pins, so the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: M5 straps across each macro's M4 supply rails. The IR solver
# feeds an SRAM's whole current into its supply pins near one point, so the
# straps over the macros are twice as dense as over the logic.
#
# The core straps stop at this grid's halo. With the full placement halo
# above and below the accumulator SRAMs, the rail on the halo's edge, which
# the first row of cells outside it uses, had no via up for 22 um, and the
# partition's worst drop sat in its middle (VSS 4.57 mV, run 12, against
# 1.55 mV anywhere else). Half the halo there lets the straps reach it.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
    -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pdn_$net.rpt
}

write_db $build_dir/pdn.odb
