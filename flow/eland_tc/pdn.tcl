# Power grid of eland_tc, from the M9 bump straps down to cell rails and macro pins
source $::env(TOP_FLOW)/views.tcl
read_db $::top_build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.29
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.206
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and the deck wants 45, so space them out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the GDS check on wide M8 and M9 crossings
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: top M7 onto their M6 strap pins
define_pdn_grid -name subcore -macro -cells eland_subcore -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid subcore -layers {M6 M7} -cut_pitch 0.078

# staging banks: M5 straps over each bank onto its M4 rails
define_pdn_grid -name bank -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::top_build/pdn.odb
