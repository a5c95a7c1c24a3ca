rtl/common/sqe_pkg.sv
rtl/common/sqe_clock_gate.sv
rtl/common/sqe_skid.sv
rtl/mem/sqe_ram_256x128.sv
rtl/mem/sqe_ram_128x64.sv
rtl/copy/sqe_copy_context.sv
rtl/copy/sqe_copy_crc_fold.sv
rtl/copy/sqe_copy_crc_lanes.sv
rtl/copy/sqe_copy_drain.sv
rtl/copy/sqe_copy_ingest.sv
rtl/copy/sqe_copy_loader.sv
rtl/copy/sqe_copy_opout.sv
rtl/copy/sqe_copy_staging.sv
rtl/copy/sqe_copy_walker.sv
rtl/copy/sqe_copy.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/xcheck/xcheck_log.sv
tb/xcheck/tb_xcheck_sqe_copy.sv
