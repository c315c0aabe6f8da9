include = "signoff/zdec_top.limits.toml"
design = "designs/zdec_top.json"

[vars]
build = "build"                          # the Makefile's BUILD folder

[[mode]]
name = "func"
sdc = ["constraints/zdec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_top.shift.sdc"]

[[macro]]
name = "zdec_engine"
lef = "$build/zdec_engine/abstract/zdec_engine.lef"
gds = "$build/zdec_engine/6_final.gds"
lib = { slow = "$build/zdec_engine/abstract/zdec_engine_SS.lib", typical = "$build/zdec_engine/abstract/zdec_engine_TT.lib", fast = "$build/zdec_engine/abstract/zdec_engine_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer of their own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the top's own chains are stitched after global placement"

[files]
synth = "$build/zdec_top/1_synth.v"
def = "$build/zdec_top/6_final.def"
gds = "$build/zdec_top/6_final.gds"
