# Eland-TC sub-core partition: the specification's limits
kind = "block"
kit = "asap7"

# the partition's own estimate of 24,000 cells, doubled
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# 3% per rail at 1.25 times peak power is 2.4% at the workload's own power,
# and the partition's share is 0.4% and the top's 2.0%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# the specification's SRAM power for IR analysis at 1 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 6.0

# outline at RTL freeze: 54% utilization with SRAMs, from 5,806 um2 of cells
# and 2,528 um2 of SRAM, is a 15,430 um2 core and about 15,980 um2 of die,
# with 1.4% left for the cell area to move
[[goal]]
figure = "die_area_um2"
max = 16200
