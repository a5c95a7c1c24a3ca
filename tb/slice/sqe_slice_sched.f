rtl/common/sqe_pkg.sv
rtl/slice/sqe_slice_arbiter.sv
rtl/slice/sqe_slice_sched.sv
tb/slice/tb_sqe_slice_sched.sv
