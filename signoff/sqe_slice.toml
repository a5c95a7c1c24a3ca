include = "signoff/sqe_slice.limits.toml"
design = "designs/sqe_slice.json"

[files]
synth = "build/sqe_slice/1_synth.v"
def = "build/sqe_slice/6_final.def"
gds = "build/sqe_slice/views/sqe_slice.gds"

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

# port budgets of the partition, from the plan's split of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = ["dop*", "cpl*"]
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.265]
output_ns = [0.0, 2.265]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = ["rst_n", "wake", "scan_*", "req_*", "prog_*", "rsp_*", "free_*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
