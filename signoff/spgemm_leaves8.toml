include = ["signoff/spgemm_leaves8.limits.toml", "signoff/spgemm_leaves8_sources.toml"]
design = "build/leaves8/src/design.json"
patience = 3

[files]
synth = "build/leaves8/synth/spgemm.v"
def = "build/leaves8/pnr/final.def"
gds = "build/leaves8/pnr/final.gds"

# Every SRAM macro, the A queue and C FIFO included, draws 1.5 mW on top of its
# Liberty power (Chemung-SPGEMM statement of work, Targets).
[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }

[[mode]]
name = "func"
sdc = ["constraints/spgemm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spgemm_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement, so scan exists only in the layout"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the registers hold only pwdata[4:0] in byte 0, and paddr[1:0] and pprot are ignored (Chemung-SPGEMM interface, Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low and clocked from the launching register's clock net, on hops between two clock nets that hold repair would pad with two buffers or more; their outputs feed scan inputs alone, which functional mode holds still (Chemung-SPGEMM specification, Scan)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset from outside, through a two-flop synchronizer into clk and another into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
reason = "APB reset from outside, through a two-flop synchronizer into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request", "regs.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_data", "apb.request_strobe", "apb.request_write"]
reason = "held in pclk flops from before the request rises until the acknowledge falls, and read by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.response_data"]
to = ["apb.prdata"]
reason = "held in clk flops from before the acknowledge rises until the request falls, and loaded by the bus side only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is timed against clk and also reaches the pclk clock gates and flops, but it changes only between shift and capture while the clocks are stopped"
