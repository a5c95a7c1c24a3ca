rtl/common/sqe_pkg.sv
rtl/common/sqe_clock_gate.sv
rtl/common/sqe_skid.sv
rtl/mem/sqe_ram_256x128.sv
rtl/mem/sqe_ram_256x32.sv
rtl/slice/sqe_slice_arbiter.sv
rtl/slice/sqe_slice_die.sv
rtl/slice/sqe_slice_dop.sv
rtl/slice/sqe_slice_fifo.sv
rtl/slice/sqe_slice_inlet.sv
rtl/slice/sqe_slice_order.sv
rtl/slice/sqe_slice_queue.sv
rtl/slice/sqe_slice_ram_port.sv
rtl/slice/sqe_slice_retire.sv
rtl/slice/sqe_slice_sched.sv
rtl/slice/sqe_slice.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/xcheck/xcheck_log.sv
tb/xcheck/tb_xcheck_sqe_slice.sv
