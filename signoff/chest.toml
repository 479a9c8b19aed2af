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
