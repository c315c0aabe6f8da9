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

# Each engine instance draws the power_mw of the engine's own whole sign-off run on the
# same layout (145.39 mW, signoff-14), so that the top's drop carries the current of all four
# partitions.
# The SoC's bumps feed the top's M9 straps. Each rail has a bump every 60 um in x and y,
# on a strap of its own net, and each VSS bump sits 30 um north of a VDD bump. The lists are
# that grid written out: VDD at x = 27.36 + 60 i, y = 30 + 60 j, and VSS at x - 3.2, y + 30, on
# M9 straps whose pitch counts from the core's corner, so the grid does not move with the die.
[power]
macro_mw.zdec_engine = 145.39
sources.VDD = [
    ["M9", 27.36, 30.00], ["M9", 87.36, 30.00], ["M9", 147.36, 30.00], ["M9", 207.36, 30.00], ["M9", 267.36, 30.00],
    ["M9", 327.36, 30.00], ["M9", 387.36, 30.00], ["M9", 447.36, 30.00], ["M9", 507.36, 30.00], ["M9", 567.36, 30.00],
    ["M9", 627.36, 30.00], ["M9", 687.36, 30.00], ["M9", 747.36, 30.00], ["M9", 27.36, 90.00], ["M9", 87.36, 90.00],
    ["M9", 147.36, 90.00], ["M9", 207.36, 90.00], ["M9", 267.36, 90.00], ["M9", 327.36, 90.00], ["M9", 387.36, 90.00],
    ["M9", 447.36, 90.00], ["M9", 507.36, 90.00], ["M9", 567.36, 90.00], ["M9", 627.36, 90.00], ["M9", 687.36, 90.00],
    ["M9", 747.36, 90.00], ["M9", 27.36, 150.00], ["M9", 87.36, 150.00], ["M9", 147.36, 150.00], ["M9", 207.36, 150.00],
    ["M9", 267.36, 150.00], ["M9", 327.36, 150.00], ["M9", 387.36, 150.00], ["M9", 447.36, 150.00], ["M9", 507.36, 150.00],
    ["M9", 567.36, 150.00], ["M9", 627.36, 150.00], ["M9", 687.36, 150.00], ["M9", 747.36, 150.00], ["M9", 27.36, 210.00],
    ["M9", 87.36, 210.00], ["M9", 147.36, 210.00], ["M9", 207.36, 210.00], ["M9", 267.36, 210.00], ["M9", 327.36, 210.00],
    ["M9", 387.36, 210.00], ["M9", 447.36, 210.00], ["M9", 507.36, 210.00], ["M9", 567.36, 210.00], ["M9", 627.36, 210.00],
    ["M9", 687.36, 210.00], ["M9", 747.36, 210.00], ["M9", 27.36, 270.00], ["M9", 87.36, 270.00], ["M9", 147.36, 270.00],
    ["M9", 207.36, 270.00], ["M9", 267.36, 270.00], ["M9", 327.36, 270.00], ["M9", 387.36, 270.00], ["M9", 447.36, 270.00],
    ["M9", 507.36, 270.00], ["M9", 567.36, 270.00], ["M9", 627.36, 270.00], ["M9", 687.36, 270.00], ["M9", 747.36, 270.00],
    ["M9", 27.36, 330.00], ["M9", 87.36, 330.00], ["M9", 147.36, 330.00], ["M9", 207.36, 330.00], ["M9", 267.36, 330.00],
    ["M9", 327.36, 330.00], ["M9", 387.36, 330.00], ["M9", 447.36, 330.00], ["M9", 507.36, 330.00], ["M9", 567.36, 330.00],
    ["M9", 627.36, 330.00], ["M9", 687.36, 330.00], ["M9", 747.36, 330.00], ["M9", 27.36, 390.00], ["M9", 87.36, 390.00],
    ["M9", 147.36, 390.00], ["M9", 207.36, 390.00], ["M9", 267.36, 390.00], ["M9", 327.36, 390.00], ["M9", 387.36, 390.00],
    ["M9", 447.36, 390.00], ["M9", 507.36, 390.00], ["M9", 567.36, 390.00], ["M9", 627.36, 390.00], ["M9", 687.36, 390.00],
    ["M9", 747.36, 390.00], ["M9", 27.36, 450.00], ["M9", 87.36, 450.00], ["M9", 147.36, 450.00], ["M9", 207.36, 450.00],
    ["M9", 267.36, 450.00], ["M9", 327.36, 450.00], ["M9", 387.36, 450.00], ["M9", 447.36, 450.00], ["M9", 507.36, 450.00],
    ["M9", 567.36, 450.00], ["M9", 627.36, 450.00], ["M9", 687.36, 450.00], ["M9", 747.36, 450.00], ["M9", 27.36, 510.00],
    ["M9", 87.36, 510.00], ["M9", 147.36, 510.00], ["M9", 207.36, 510.00], ["M9", 267.36, 510.00], ["M9", 327.36, 510.00],
    ["M9", 387.36, 510.00], ["M9", 447.36, 510.00], ["M9", 507.36, 510.00], ["M9", 567.36, 510.00], ["M9", 627.36, 510.00],
    ["M9", 687.36, 510.00], ["M9", 747.36, 510.00], ["M9", 27.36, 570.00], ["M9", 87.36, 570.00], ["M9", 147.36, 570.00],
    ["M9", 207.36, 570.00], ["M9", 267.36, 570.00], ["M9", 327.36, 570.00], ["M9", 387.36, 570.00], ["M9", 447.36, 570.00],
    ["M9", 507.36, 570.00], ["M9", 567.36, 570.00], ["M9", 627.36, 570.00], ["M9", 687.36, 570.00], ["M9", 747.36, 570.00]
]
sources.VSS = [
    ["M9", 24.16, 60.00], ["M9", 84.16, 60.00], ["M9", 144.16, 60.00], ["M9", 204.16, 60.00], ["M9", 264.16, 60.00],
    ["M9", 324.16, 60.00], ["M9", 384.16, 60.00], ["M9", 444.16, 60.00], ["M9", 504.16, 60.00], ["M9", 564.16, 60.00],
    ["M9", 624.16, 60.00], ["M9", 684.16, 60.00], ["M9", 744.16, 60.00], ["M9", 24.16, 120.00], ["M9", 84.16, 120.00],
    ["M9", 144.16, 120.00], ["M9", 204.16, 120.00], ["M9", 264.16, 120.00], ["M9", 324.16, 120.00], ["M9", 384.16, 120.00],
    ["M9", 444.16, 120.00], ["M9", 504.16, 120.00], ["M9", 564.16, 120.00], ["M9", 624.16, 120.00], ["M9", 684.16, 120.00],
    ["M9", 744.16, 120.00], ["M9", 24.16, 180.00], ["M9", 84.16, 180.00], ["M9", 144.16, 180.00], ["M9", 204.16, 180.00],
    ["M9", 264.16, 180.00], ["M9", 324.16, 180.00], ["M9", 384.16, 180.00], ["M9", 444.16, 180.00], ["M9", 504.16, 180.00],
    ["M9", 564.16, 180.00], ["M9", 624.16, 180.00], ["M9", 684.16, 180.00], ["M9", 744.16, 180.00], ["M9", 24.16, 240.00],
    ["M9", 84.16, 240.00], ["M9", 144.16, 240.00], ["M9", 204.16, 240.00], ["M9", 264.16, 240.00], ["M9", 324.16, 240.00],
    ["M9", 384.16, 240.00], ["M9", 444.16, 240.00], ["M9", 504.16, 240.00], ["M9", 564.16, 240.00], ["M9", 624.16, 240.00],
    ["M9", 684.16, 240.00], ["M9", 744.16, 240.00], ["M9", 24.16, 300.00], ["M9", 84.16, 300.00], ["M9", 144.16, 300.00],
    ["M9", 204.16, 300.00], ["M9", 264.16, 300.00], ["M9", 324.16, 300.00], ["M9", 384.16, 300.00], ["M9", 444.16, 300.00],
    ["M9", 504.16, 300.00], ["M9", 564.16, 300.00], ["M9", 624.16, 300.00], ["M9", 684.16, 300.00], ["M9", 744.16, 300.00],
    ["M9", 24.16, 360.00], ["M9", 84.16, 360.00], ["M9", 144.16, 360.00], ["M9", 204.16, 360.00], ["M9", 264.16, 360.00],
    ["M9", 324.16, 360.00], ["M9", 384.16, 360.00], ["M9", 444.16, 360.00], ["M9", 504.16, 360.00], ["M9", 564.16, 360.00],
    ["M9", 624.16, 360.00], ["M9", 684.16, 360.00], ["M9", 744.16, 360.00], ["M9", 24.16, 420.00], ["M9", 84.16, 420.00],
    ["M9", 144.16, 420.00], ["M9", 204.16, 420.00], ["M9", 264.16, 420.00], ["M9", 324.16, 420.00], ["M9", 384.16, 420.00],
    ["M9", 444.16, 420.00], ["M9", 504.16, 420.00], ["M9", 564.16, 420.00], ["M9", 624.16, 420.00], ["M9", 684.16, 420.00],
    ["M9", 744.16, 420.00], ["M9", 24.16, 480.00], ["M9", 84.16, 480.00], ["M9", 144.16, 480.00], ["M9", 204.16, 480.00],
    ["M9", 264.16, 480.00], ["M9", 324.16, 480.00], ["M9", 384.16, 480.00], ["M9", 444.16, 480.00], ["M9", 504.16, 480.00],
    ["M9", 564.16, 480.00], ["M9", 624.16, 480.00], ["M9", 684.16, 480.00], ["M9", 744.16, 480.00], ["M9", 24.16, 540.00],
    ["M9", 84.16, 540.00], ["M9", 144.16, 540.00], ["M9", 204.16, 540.00], ["M9", 264.16, 540.00], ["M9", 324.16, 540.00],
    ["M9", 384.16, 540.00], ["M9", 444.16, 540.00], ["M9", 504.16, 540.00], ["M9", 564.16, 540.00], ["M9", 624.16, 540.00],
    ["M9", 684.16, 540.00], ["M9", 744.16, 540.00], ["M9", 24.16, 600.00], ["M9", 84.16, 600.00], ["M9", 144.16, 600.00],
    ["M9", 204.16, 600.00], ["M9", 264.16, 600.00], ["M9", 324.16, 600.00], ["M9", 384.16, 600.00], ["M9", 444.16, 600.00],
    ["M9", 504.16, 600.00], ["M9", 564.16, 600.00], ["M9", 624.16, 600.00], ["M9", 684.16, 600.00], ["M9", 744.16, 600.00]
]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.ack", "u_reg_port.request"]
reason = "the register port's four-phase handshake, one bit each way through a two-flop synchronizer (doc/spec.rst, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_wdata", "u_reg_port.request_addr"]
to = ["u_reg.command_we", "u_reg.command_wdata", "u_reg.command_addr"]
reason = "held from one reg_clk period before the request rises until the acknowledge falls, and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg.rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held from before the acknowledge rises until the next access, and captured once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan inputs reach only scan flops' SI pins, which scan_en low deselects in functional mode; they move only in shift mode"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["axi_rd_arsize", "axi_rd_arburst", "axi_wr_awsize", "axi_wr_awburst"]
reason = "every burst of both masters is INCR with 32-byte beats (doc/interface.rst, AXI read master and AXI write master)"

[[allow]]
what = "unread_input"
names = ["desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits [127:123] are reserved and ignored (doc/interface.rst, Descriptors)"

[[allow]]
what = "unread_input"
names = ["axi_rd_rlast"]
reason = "the read master counts the beats of each burst from its ARLEN, so RLAST carries nothing it needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the top's own chains are stitched after global placement"

[files]
synth = "$build/zdec_top/1_synth.v"
def = "$build/zdec_top/6_final.def"
gds = "$build/zdec_top/6_final.gds"
