include = "signoff/eland_subcore.limits.toml"
design = "designs/eland_subcore.json"

[files]
synth = "build/eland_subcore/synth.v"
odb = "build/eland_subcore/final.odb"
gds = "build/eland_subcore/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eland_subcore.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eland_subcore.shift.sdc"]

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
