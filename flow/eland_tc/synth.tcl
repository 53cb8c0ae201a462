# Synthesis of eland_tc, partitions and staging SRAMs as black boxes
yosys -import
source $::env(FLOW_COMMON)/libraries.tcl

set out $::env(TOP_BUILD)
set abstract $::env(SUBCORE_ABSTRACT)
set sram_macros {fakeram_256x128}
file mkdir $out/lib

# Yosys reads no gzip Liberty, so unpack the slow corner once
set cell_libs {}
foreach lib [asap7_libraries slow $::asap7_synth_vts] {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set name [file tail $lib]
    }
    set plain $out/lib/$name
    if {![file exists $plain]} {
        if {[file extension $lib] eq ".gz"} {
            exec gzip -dc $lib > $plain
        } else {
            file copy $lib $plain
        }
    }
    lappend cell_libs $plain
}

foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib [asap7_macro_libraries $sram_macros] {
    read_liberty -lib $lib
}
read_liberty -lib $abstract/eland_subcore_ss.lib

# RTL
read_slang --top eland_tc -D SYNTHESIS {*}$::env(TOP_RTL_FILES)
hierarchy -check -top eland_tc

synth -top eland_tc -flatten
# Registers are named after the wires they drive, because the crossing
# entries and the reports name them. The Tcl alias renames does nothing here.
yosys rename -wire
opt_clean

# mapping
set dont_use_args {}
foreach pattern $::asap7_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
abc -D 1000 {*}$liberty_args {*}$dont_use_args
opt_clean

set vt [lindex $::asap7_synth_vts 0]
set suffix [asap7_cell_suffix $vt]
# One tie cell for each constant pin, since repair leaves tie nets alone.
# Only internal buses are split, so the ports keep the RTL's bus names that
# the gate-level bench binds to.
hilomap -hicell TIEHIx1$suffix H -locell TIELOx1$suffix L
setundef -zero
splitnets
insbuf -buf BUFx2$suffix A Y
opt_clean

tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
