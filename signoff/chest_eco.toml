include = "signoff/chest.limits.toml"
name = "chest-eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# release 1.1 is an ECO on release 1.0's final database
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.latency_limit*", "u_regs.select_latency_limit*", "u_regs.status_clear_mask[5]*", "u_regs.write_low[9]*",
    "u_regs.write_low[10]*", "u_regs.write_low[11]*", "u_regs.write_low[12]*", "u_regs.write_low[13]*", "u_regs.write_low[14]*",
    "u_regs.write_low[15]*", "u_sequencer.latency_check*", "u_sequencer.status_sticky[5]*",
    "_090688_", "_090689_", "_090690_", "_090691_", "_090692_", "_090693_",
    "_090694_", "_090695_", "_090696_", "_090697_", "_090699_", "_090700_", "_090701_", "_090704_",
    "_090705_", "_090706_", "_090707_", "_090708_", "_090709_", "_090710_", "_090712_", "_090714_",
    "_090715_", "_090716_", "_090717_", "_090718_", "_090719_", "_090720_", "_090721_", "_090722_",
    "_090723_", "_090724_", "_090725_", "_090726_", "_090727_", "_090728_", "_090729_", "_090730_",
    "_090731_", "_090732_", "_090733_", "_090734_", "_090735_", "_090736_", "_090737_", "_090738_",
    "_090739_", "_090740_", "_090741_", "_090742_", "_090743_", "_090744_", "_090745_", "_090746_",
    "_090747_", "_090748_", "_090749_", "_090750_", "_090751_", "_090752_", "_090754_", "_090758_",
    "_090760_", "_090762_", "_090764_", "_090765_", "_090767_", "_090768_", "_090770_", "_090771_",
    "_113844_", "_113845_", "_113846_", "_113847_", "hold8443", "hold8444", "hold8445", "hold8446",
    "hold8459", "hold8460", "hold8577", "hold8578", "hold8692", "hold8945", "hold9071", "hold9116",
    "hold9203", "hold9241", "hold9322", "place4600", "place4612"]
reason = "the gates of the old read-data and clear-request cones, with the hold and repair buffers in front of them, are swept once nothing reads them (flow/eco/cones.tcl lists them); the clock tree gains the new registers as sinks"

# the patch's own targets; the estimate is 360 cells (353 in the fan-in cones
# of the new and changed registers of the patched synthesis, and 7 input
# buffers for the write-data bits that release 1.0 left unread)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 540

[[goal]]
figure = "nets_rerouted"

[[mutants.keep]]
module = "chest_cancel"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_capture"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_clock_gate"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_fft"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_readout"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_reset_sync"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mutants.keep]]
module = "chest_taps"
reason = "unchanged since release 1.0, whose configuration draws its mutants over it"

[[mode]]
name = "func"
sdc = ["flow/constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chest_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched by placement after synthesis"
stage = "layout"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
reason = "the resets are asserted asynchronously at their ports"
modes = ["func"]

# the scan ports carry nothing in func; they keep half a core cycle outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks and resets have no prefix entry in func
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the platform cut at M7, derived at build time by flow/platform/derive.tcl
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# feed points: the M7 array of 40 um for each rail, VSS offset by 20 um, none in the keep-out
[power]
sources.VDD = [["M7", 20.0, 20.0], ["M7", 20.0, 60.0], ["M7", 20.0, 100.0], ["M7", 20.0, 140.0], ["M7", 60.0, 20.0], ["M7", 60.0, 60.0], ["M7", 60.0, 100.0], ["M7", 60.0, 140.0], ["M7", 100.0, 20.0], ["M7", 100.0, 60.0], ["M7", 100.0, 100.0], ["M7", 100.0, 140.0], ["M7", 140.0, 20.0], ["M7", 140.0, 60.0], ["M7", 140.0, 100.0], ["M7", 140.0, 140.0], ["M7", 180.0, 20.0], ["M7", 180.0, 60.0], ["M7", 180.0, 100.0], ["M7", 180.0, 140.0], ["M7", 220.0, 60.0], ["M7", 220.0, 100.0], ["M7", 220.0, 140.0]]
sources.VSS = [["M7", 40.0, 20.0], ["M7", 40.0, 60.0], ["M7", 40.0, 100.0], ["M7", 40.0, 140.0], ["M7", 80.0, 20.0], ["M7", 80.0, 60.0], ["M7", 80.0, 100.0], ["M7", 80.0, 140.0], ["M7", 120.0, 20.0], ["M7", 120.0, 60.0], ["M7", 120.0, 100.0], ["M7", 120.0, 140.0], ["M7", 160.0, 20.0], ["M7", 160.0, 60.0], ["M7", 160.0, 100.0], ["M7", 160.0, 140.0], ["M7", 200.0, 60.0], ["M7", 200.0, 100.0], ["M7", 200.0, 140.0]]

# structure: what the netlist holds by design
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from one clock to the other, inserted by flow/scripts/scan_stitch.tcl"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the interface manual gives OKAY (0) for every write and read response"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the interface manual ignores the two low address bits and the protection inputs, and no register has a writable field in write-data bits 23 to 31, so byte strobe 3 selects nothing"
