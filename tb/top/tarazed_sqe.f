rtl/common/sqe_pkg.sv
rtl/common/sqe_clock_gate.sv
rtl/common/sqe_reset_sync.sv
rtl/common/sqe_skid.sv
rtl/common/sqe_sync.sv
rtl/mem/sqe_ram_128x64.sv
rtl/mem/sqe_ram_256x128.sv
rtl/mem/sqe_ram_256x32.sv
rtl/slice/sqe_slice.sv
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
rtl/copy/sqe_copy.sv
rtl/copy/sqe_copy_context.sv
rtl/copy/sqe_copy_crc_fold.sv
rtl/copy/sqe_copy_crc_lanes.sv
rtl/copy/sqe_copy_drain.sv
rtl/copy/sqe_copy_ingest.sv
rtl/copy/sqe_copy_loader.sv
rtl/copy/sqe_copy_opout.sv
rtl/copy/sqe_copy_staging.sv
rtl/copy/sqe_copy_walker.sv
rtl/top/sqe_inbuf.sv
rtl/top/sqe_arbiter.sv
rtl/top/sqe_bind.sv
rtl/top/sqe_counters.sv
rtl/top/sqe_cplmux.sv
rtl/top/sqe_hazard.sv
rtl/top/sqe_hold.sv
rtl/top/sqe_ingress.sv
rtl/top/sqe_occupancy.sv
rtl/top/sqe_regs.sv
rtl/top/sqe_router.sv
rtl/top/sqe_therm.sv
rtl/top/sqe_throttle.sv
rtl/top/tarazed_sqe.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
views/tsense/tsense_env.sv
views/tsense/tsense.sv
tb/top/tb_sqe_pkg.sv
tb/top/tb_sqe_scoreboard_pkg.sv
tb/top/tb_host.sv
tb/top/tb_die_channel.sv
tb/top/tb_copy_channel.sv
tb/top/tb_axil_master.sv
tb/top/tb_tarazed_sqe.sv
tb/top/tb_limits_watch.sv
