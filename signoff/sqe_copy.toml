include = ["signoff/sqe_copy.limits.toml", "signoff/sqe_copy.$variant.toml"]
name = "sqe_copy-$variant"
design = "designs/sqe_copy.json"

# the power run's variant: full (the workload) or idle
[vars]
variant = "full"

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

# bits of the shared formats that this partition does not use or drives as constants
[[allow]]
what = "unread_input"
names = ["cpi_dec_status[0]", "cpi_sector_end", "cpi_page_end"]
reason = "ingest counts the words of each sector and page itself, and decoder statuses 0 and 1 both pass"

[[allow]]
what = "unread_input"
names = ["opc_data[0]", "opc_data[1]", "opc_data[2]", "opc_data[3]", "opc_data[4]", "opc_data[5]", "opc_data[6]", "opc_data[7]", "opc_data[8]", "opc_data[9]", "opc_data[10]", "opc_data[11]", "opc_data[12]", "opc_data[13]", "opc_data[14]", "opc_data[15]", "opc_data[24]", "opc_data[25]", "opc_data[26]", "opc_data[27]", "opc_data[28]", "opc_data[29]", "opc_data[30]", "opc_data[31]", "opc_data[36]", "opc_data[37]", "opc_data[38]", "opc_data[39]", "opc_data[40]", "opc_data[41]", "opc_data[42]", "opc_data[46]", "opc_data[47]", "opc_data[48]", "opc_data[49]", "opc_data[50]", "opc_data[51]", "opc_data[52]", "opc_data[53]", "opc_data[54]", "opc_data[55]", "opc_data[56]", "opc_data[57]", "opc_data[58]", "opc_data[59]", "opc_data[60]", "opc_data[61]", "opc_data[62]", "opc_data[63]"]
reason = "a copy operation's completion is the slice response; the partition reads its copy number, status and operation only"

[[allow]]
what = "unread_input"
names = ["req_data[63]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "bit 63 and bits 127 to 95 are reserved in the range and list beats of a copy, and the header's fields there are the top's"

[[allow]]
what = "constant_output"
names = ["op_data[2]", "op_data[3]", "op_data[4]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]", "op_data[64]", "op_data[65]", "op_data[66]", "op_data[67]", "op_data[68]", "op_data[69]", "op_data[70]", "op_data[71]", "op_data[72]", "op_data[73]", "op_data[74]", "op_data[75]", "op_data[76]", "op_data[77]", "op_data[78]", "op_data[79]", "op_data[80]", "op_data[81]", "op_data[82]", "op_data[83]", "op_data[84]", "op_data[85]", "op_data[86]", "op_data[87]", "op_data[88]", "op_data[89]", "op_data[90]", "op_data[91]", "op_data[92]", "op_data[93]", "op_data[94]", "op_data[95]", "op_data[96]", "op_data[97]", "op_data[98]", "op_data[99]", "op_data[100]", "op_data[101]", "op_data[102]", "op_data[103]", "op_data[104]", "op_data[105]", "op_data[106]", "op_data[107]", "op_data[108]", "op_data[109]", "op_data[110]", "op_data[111]", "op_data[112]", "op_data[113]", "op_data[114]", "op_data[115]", "op_data[116]", "op_data[117]", "op_data[118]", "op_data[119]", "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]", "op_data[125]", "op_data[126]", "op_data[127]"]
reason = "copy operations are READ or PROGRAM with the copy flag set and no host address, and the slice fills the slot field: opcode bits 3 and 2, the slot, the upper tag bits and the address are 0 and the copy flag is 1"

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
