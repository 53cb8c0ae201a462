include = "signoff/eland_subcore.limits.toml"
design = "designs/eland_subcore.json"

[files]
synth = "build/eland_subcore/synth.v"
odb = "build/eland_subcore/final.odb"
gds = "build/eland_subcore/final.gds"

# The partition's own budgets: its inputs are captured and its outputs driven
# by flops at the pins, so the top sees simple 600 ps budgets on each side.
# Scan ports take half the period in the functional mode, and come first
# because the first entry that matches a port binds it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Hold budgets of the issue inputs and the reset, as the top's tree gives
# them (Eland-TC specification, Timing budgets between levels). issue_op and
# issue_a_load keep 0 ps and so come before issue_*.
[[timing.port]]
name = "issue_op*"
input_ns = [0.0, 0.600]
modes = ["func"]

[[timing.port]]
name = "issue_a_load"
input_ns = [0.0, 0.600]
modes = ["func"]

[[timing.port]]
name = "issue_*"
input_ns = [0.060, 0.600]
modes = ["func"]

[[timing.port]]
name = "rst"
input_ns = [0.040, 0.600]
modes = ["func"]

[[timing.port]]
name = "issue_op*"
input_ns = [0.0, 5.0]
modes = ["shift"]

[[timing.port]]
name = "issue_a_load"
input_ns = [0.0, 5.0]
modes = ["shift"]

[[timing.port]]
name = "issue_*"
input_ns = [0.060, 5.0]
modes = ["shift"]

[[timing.port]]
name = "rst"
input_ns = [0.040, 5.0]
modes = ["shift"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/eland_subcore.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eland_subcore.shift.sdc"]

# The top leaves result_valid open, so this bench drives the partition alone.
[[extra_bench]]
top = "eland_subcore_tb"
files = ["tb/eland_subcore_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and chains stitched by the flow after placement"
