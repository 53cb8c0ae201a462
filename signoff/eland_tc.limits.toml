# Eland-TC top level: the specification's limits
kind = "block"
kit = "asap7"

# the top's own estimate of 15,000 cells, doubled, partitions aside
cells = 30000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# fill port: 400 ps input delay, and fill_ready held to the result port's output delay
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# command port: 500 ps input delay, and cmd_ready held to the result port's output delay
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# result port: 450 ps output delay, and res_ready held to the command port's input delay
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# register port: 5 ns budget on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports, where the functional SDC times them: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift at 100 MHz, where every timed port takes half the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# 3% per rail at 1.25 times peak power is 2.4% at the workload's own power,
# and the top's share is 2.0% and each partition's 0.4%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# the specification's staging-bank power for IR analysis at 1 GHz
[power]
macro_mw.fakeram_256x128 = 6.0

# dense 64x64x256 FP8 GEMM, scaled to a dot-product length of 8
[[goal]]
figure = "gemm_fp8_cycles_at_length_8"
value = "bench_gemm_fp8_cycles * bench_dot_length / 8"
max = 9200

[[goal]]
figure = "bench_drain_cycles"
max = 300

[[goal]]
figure = "bench_reload_cycles"
max = 300

# outline at RTL freeze: four partitions at 54% utilization, 5 um channels,
# the staging region and the strips, about 787 x 164 um (128,800 um2)
[[goal]]
figure = "die_area_um2"
max = 130000
