include = "signoff/chest.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
