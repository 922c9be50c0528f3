# Base revision of YARDANG-MBP
include = "signoff/yardang_mbp.limits.toml"
design = "designs/yardang_mbp.json"

[files]
synth = "build/synth/yardang_mbp.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[coverage.exclude]]
module = "mbp_ahb"
text = ["default: begin"]
reason = "the slave's state register is written only with its five named codes, from reset and from its own case items, so no input brings it to the codes 5 to 7 of the default arm"

[[coverage.exclude]]
module = "mbp_regs"
text = ["default: begin"]
reason = "the crossing state register is written only with its five named codes, from reset and from its own case items, so no input brings it to the codes 5 to 7 of the default arm"
