include = "signoff/sqe_copy.limits.toml"
design = "designs/sqe_copy.json"

[files]
synth = "build/sqe_copy/1_synth.v"
def = "build/sqe_copy/6_final.def"
gds = "build/sqe_copy/views/sqe_copy.gds"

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

# port budgets of the partition, from the plan's split of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = ["rst_n", "wake", "scan_*", "req_*", "list_free*", "op_*", "opc_*", "rsp_*", "crc_err", "dec_err"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.02]
output_ns = [0.0, 2.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = ["rst_n", "wake", "scan_*", "req_*", "list_free*", "op_*", "opc_*", "rsp_*", "crc_err", "dec_err"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
