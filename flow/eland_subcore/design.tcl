# eland_subcore design settings, read by every stage

set design eland_subcore
set clock_port clk
set clock_period 1000

# SRAM macros and the wrappers' masters
set accumulator_master fakeregfile_128x64
set spill_master fakeram_256x128
set macros [list $accumulator_master $spill_master]
