include = "signoff/chest.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# release 1.2 keeps the die, core and pins of releases 1.0 and 1.1, so that
# the SoC top places it from the same abstract
[frozen]
start = "signoff/chest_frozen.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is new base layers for the released outline, pins and pin order; the start is the released die, core, pins and macro places, written by scripts/write_frozen_def.tcl"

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
