include = ["signoff/sqe_slice.limits.toml", "signoff/sqe_slice.$variant.toml"]
name = "sqe_slice-$variant"
design = "designs/sqe_slice.json"

# the power run's variant: full (the workload) or idle
[vars]
variant = "full"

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

# ports of the shared formats whose bits this partition does not use (doc/interface.rst, Die completion,
# and the specification's slice response)
[[allow]]
what = "unread_input"
names = ["cpl_data[7]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "the die completion word is 0 at bit 7 and at bits 31 to 12; the partition reads the die and the status only"

[[allow]]
what = "unread_input"
names = ["req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]"]
reason = "the slot field of the command image is the slice's own to fill: it writes the slot that it allocates there"

[[allow]]
what = "constant_output"
names = ["rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "bits 63 to 47 of the slice response are reserved and 0; the response bus keeps the 64-bit width of the completion path"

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
