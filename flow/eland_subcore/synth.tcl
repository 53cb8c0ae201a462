# eland_subcore synthesis (Yosys, Tcl mode)
yosys -import

source flow/common/libraries.tcl
source flow/eland_subcore/design.tcl

set out_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

set cell_libraries [asap7_libraries slow $::asap7_synth_vts]
set macro_libraries [asap7_macro_libraries $macros]

set dont_use {}
foreach pattern $::asap7_dont_use {
    lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach file [concat $cell_libraries $macro_libraries] {
    lappend liberty_args -liberty $file
}

# cells and SRAMs as black boxes
foreach file [concat $cell_libraries $macro_libraries] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

# RTL; the SRAMs' own simulation models are left out in favour of Liberty
set blackboxes {}
foreach macro $macros {
    lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
    {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis with the hierarchy kept and no adder cells, so that ABC
# maps every adder from gates
synth -top $design -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops from the first Vt, then logic mapped for delay
dfflibmap -liberty [asap7_sequential_library slow [lindex $::asap7_synth_vts 0]] {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2[asap7_cell_suffix [lindex $::asap7_synth_vts 0]]"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/common/abc_delay.script -D $clock_period -constr $out_dir/abc.constr \
    {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
set vt [asap7_cell_suffix [lindex $::asap7_synth_vts 0]]
# One tie cell for each constant pin. With one for the whole module, a tie
# cell in each dot-product unit drove 236 carry-save inputs with a 1.5 ns
# slew, which repair leaves alone.
hilomap -hicell TIEHIx1$vt H -locell TIELOx1$vt L
insbuf -buf BUFx2$vt A Y

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
