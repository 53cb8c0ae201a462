# Early static IR of the top grid: bump sources, peak-workload current map
source $::env(TOP_FLOW)/views.tcl
read_db $::top_build/pdn.odb
read_top_liberty slow
set_top_rc

set out $::top_build/ir_early
source $out/loads.tcl
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::top_build/bumps/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
