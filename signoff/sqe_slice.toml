include = "signoff/sqe_slice.limits.toml"
design = "designs/sqe_slice.json"

[files]
synth = "build/sqe_slice/synth/sqe_slice.v"
def = "build/sqe_slice/final/sqe_slice.def"
gds = "build/sqe_slice/final/sqe_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqe_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
