include = "signoff/zdec_engine.limits.toml"
design = "designs/zdec_engine.json"

[vars]
build = "build"                          # the Makefile's BUILD folder

[[mode]]
name = "func"
sdc = ["constraints/zdec_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zdec_engine.shift.sdc"]

# Partition budgets: the engine keeps 40% of the period on each side of its edge
# registers, from the mean clock arrival, in all four placements.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# The bench runs the whole top, so the top's banks need their model here too.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]", "fill_data[156]", "fill_data[157]", "fill_data[158]", "fill_data[159]", "fill_data[188]", "fill_data[189]", "fill_data[190]", "fill_data[191]", "fill_data[220]", "fill_data[221]", "fill_data[222]", "fill_data[223]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"]
reason = "bits [31:28] of each FSE entry in a fill row are zero by the row format (doc/spec.rst, Context-cache row), so no table stores them"

[[allow]]
what = "unread_input"
names = ["job_content_size[13]"]
reason = "content positions count modulo 8,192, so a full 8 KB content wraps to place 0 and the top bit of the size is not needed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[files]
synth = "$build/zdec_engine/1_synth.v"
def = "$build/zdec_engine/6_final.def"
gds = "$build/zdec_engine/6_final.gds"
