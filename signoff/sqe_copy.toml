include = "signoff/sqe_copy.limits.toml"
design = "designs/sqe_copy.json"

[files]
synth = "build/sqe_copy/synth/sqe_copy.v"
def = "build/sqe_copy/final/sqe_copy.def"
gds = "build/sqe_copy/final/sqe_copy.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqe_copy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqe_copy_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
