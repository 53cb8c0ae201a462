include = ["signoff/eland_tc.limits.toml", "signoff/eland_tc.power.toml"]
design = "design.json"

[files]
synth = "build/eland_tc/synth.v"
odb = "build/eland_tc/final.odb"
gds = "build/eland_tc/final.gds"

# board side of every port in both modes, as the SDC sets it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/eland_tc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eland_tc.shift.sdc"]

[[macro]]
name = "eland_subcore"
lef = "build/eland_subcore/eland_subcore.lef"
gds = "build/eland_subcore/final.gds"
lib = { slow = "build/eland_subcore/eland_subcore_ss.lib", typical = "build/eland_subcore/eland_subcore_tt.lib", fast = "build/eland_subcore/eland_subcore_ff.lib" }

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

# Where a top chain changes between reg_clk and clk flops, the scan stage puts
# a lockup latch in the chain.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the reg_clk and clk parts of a scan chain, added by the flow's scan stage"
