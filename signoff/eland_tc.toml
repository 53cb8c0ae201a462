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

# Every writable register field lies in bits 7 to 0 of the register port.
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31 to 8 of reg_wdata are never read, because every writable register field lies in bits 7 to 0"

# Register port crossings. The four-phase handshake crosses in two-flop
# synchronizers, and the fields beside it are held while the other side
# takes them.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_ack"]
reason = "request into the core domain and acknowledge back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
to = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata"]
reason = "held by the register side from the start of a request to the end of its handshake, and taken by the core in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "loaded by the core with its acknowledge and held until the request falls, through a core reset too, and taken by the register side on the first reg_clk edge that sees the synchronized acknowledge high"

# The partitions' scan inputs pass a register stage at the top. The
# functional constraints leave scan_in untimed, since no transfer happens
# on it there, so the sign-off takes it as asynchronous in that mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["subcore_scan_in"]
modes = ["func"]
reason = "scan input, read by the partitions' scan flops only while scan_en is 1, which the functional mode holds at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta"]
modes = ["func"]
reason = "register-port reset pin, asynchronous, into its own two-flop synchronizer"
