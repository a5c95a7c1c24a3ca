# the top's modes, blocks, crossings and exceptions, shared by the release and its ECO
[[mode]]
name = "func"
sdc = ["constraints/tarazed_sqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarazed_sqe_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "tsense"
lef = "views/tsense/tsense.lef"
lib = { slow = "views/tsense/tsense_ss.lib", typical = "views/tsense/tsense_tt.lib", fast = "views/tsense/tsense_ff.lib" }
model = ["views/tsense/tsense_env.sv", "views/tsense/tsense.sv"]
netlist = ["views/tsense/tsense.sp"]

[[macro]]
name = "sqe_slice"
lef = "build/sqe_slice/views/sqe_slice.lef"
gds = "build/sqe_slice/views/sqe_slice.gds"
lib = { slow = "build/sqe_slice/views/sqe_slice_slow.lib", typical = "build/sqe_slice/views/sqe_slice_typical.lib", fast = "build/sqe_slice/views/sqe_slice_fast.lib" }
report = "build/signoff/sqe_slice-full/report.json"

[[macro]]
name = "sqe_copy"
lef = "build/sqe_copy/views/sqe_copy.lef"
gds = "build/sqe_copy/views/sqe_copy.gds"
lib = { slow = "build/sqe_copy/views/sqe_copy_slow.lib", typical = "build/sqe_copy/views/sqe_copy_typical.lib", fast = "build/sqe_copy/views/sqe_copy_fast.lib" }
report = "build/signoff/sqe_copy-full/report.json"

# port bits that the interface defines as constant
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY: writes to read-only or unmapped registers are ignored and reads of unmapped ones return 0"

[[allow]]
what = "constant_output"
names = ["cmd_cpl_data[39]", "cmd_cpl_data[40]", "cmd_cpl_data[41]", "cmd_cpl_data[42]", "cmd_cpl_data[43]", "cmd_cpl_data[44]", "cmd_cpl_data[45]", "cmd_cpl_data[46]", "cmd_cpl_data[47]", "cmd_cpl_data[48]", "cmd_cpl_data[49]", "cmd_cpl_data[50]", "cmd_cpl_data[51]", "cmd_cpl_data[52]", "cmd_cpl_data[53]", "cmd_cpl_data[54]", "cmd_cpl_data[55]", "cmd_cpl_data[56]", "cmd_cpl_data[57]", "cmd_cpl_data[58]", "cmd_cpl_data[59]", "cmd_cpl_data[60]", "cmd_cpl_data[61]", "cmd_cpl_data[62]", "cmd_cpl_data[63]"]
reason = "bits 63 to 39 of the host completion are 0; the word keeps the 64-bit width of the host's completion path"

# the sensor's interface between clk and sens_clk, and the reset of each clock's logic
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta", "u_sens_reset.u_sync.meta"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in clk and in sens_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sens_enable", "u_therm.sensor_en", "u_therm.strobe_held"]
reason = "the enable goes into sens_clk and comes back to clk as its acknowledge; the sensor's strobe, captured in sens_clk, enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.trim"]
to = ["u_therm.sensor_trim"]
reason = "sens_clk takes the trim only while its synchronized enable is low, and software writes trim only while the sensor is disabled"

[[crossing]]
scheme = "qualified"
from = ["u_therm.code_held"]
to = ["u_therm.code"]
reason = "clk takes the held code on the rising edge of the synchronized strobe, which passes the two synchronizer stages after the code was held, and the code holds until the next strobe, 64 sens_clk periods later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# the scan ports in functional mode: the tester holds them still, so they get a token 50 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
