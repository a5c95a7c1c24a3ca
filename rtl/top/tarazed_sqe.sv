module tarazed_sqe #(
  parameter int HAZ_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         sens_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // host commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic [7:0]   cmd_qid,
  output logic         cmd_copy_ready,
  output logic         cmd_wr_ready,
  output logic         cmd_cpl_valid,
  input  logic         cmd_cpl_ready,
  output logic [63:0]  cmd_cpl_data,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // die operations and completions of slice 0
  output logic         dop0_valid,
  input  logic         dop0_ready,
  output logic [127:0] dop0_data,
  input  logic         cpl0_valid,
  output logic         cpl0_ready,
  input  logic [31:0]  cpl0_data,

  // die operations and completions of slice 1
  output logic         dop1_valid,
  input  logic         dop1_ready,
  output logic [127:0] dop1_data,
  input  logic         cpl1_valid,
  output logic         cpl1_ready,
  input  logic [31:0]  cpl1_data,

  // die operations and completions of slice 2
  output logic         dop2_valid,
  input  logic         dop2_ready,
  output logic [127:0] dop2_data,
  input  logic         cpl2_valid,
  output logic         cpl2_ready,
  input  logic [31:0]  cpl2_data,

  // die operations and completions of slice 3
  output logic         dop3_valid,
  input  logic         dop3_ready,
  output logic [127:0] dop3_data,
  input  logic         cpl3_valid,
  output logic         cpl3_ready,
  input  logic [31:0]  cpl3_data,

  // copy data
  input  logic         cpi_valid,
  output logic         cpi_ready,
  input  logic [127:0] cpi_data,
  input  logic [15:0]  cpi_tag,
  input  logic         cpi_sector_end,
  input  logic [31:0]  cpi_crc,
  input  logic         cpi_page_end,
  input  logic [1:0]   cpi_dec_status,
  output logic         cpo_valid,
  input  logic         cpo_ready,
  output logic [127:0] cpo_data,
  output logic [15:0]  cpo_tag,
  output logic         cpo_page_end,
  output logic         cpo_page_good
);

  import sqe_pkg::*;

  // resets
  logic core_rst_n;
  logic core_up;
  logic axi_rst_n;
  logic sens_rst_n;

  sqe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // a core reset pulse of one cycle is held for two, so axi_clk always sees it
  always_ff @(posedge clk) begin
    core_up <= core_rst_n;
  end

  sqe_reset_sync u_sens_reset (
    .clk(sens_clk),
    .rst_n_in(rst_n),
    .rst_n_out(sens_rst_n)
  );

  // C0 ingress
  logic         c0_valid;
  logic         c0_ready;
  logic [127:0] c0_data;
  logic [7:0]   c0_qid;
  logic [1:0]   c0_kind;
  logic [3:0]   c0_stamp;
  logic [3:0]   cycle;
  logic         host_accept;
  logic         write_accept;
  logic         copy_accept;

  logic         ingress_valid;
  logic         ingress_ready;

  sqe_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(ingress_valid),
    .cmd_ready(ingress_ready),
    .cmd_data(cmd_data),
    .cmd_qid(cmd_qid),
    .out_valid(c0_valid),
    .out_ready(c0_ready),
    .out_data(c0_data),
    .out_qid(c0_qid),
    .out_kind(c0_kind),
    .out_stamp(c0_stamp),
    .cycle(cycle),
    .host_accept(host_accept),
    .write_accept(write_accept),
    .copy_accept(copy_accept)
  );

  // C1 binding read
  logic         table_write_req;
  logic [7:0]   table_write_index;
  logic [31:0]  table_wdata;
  logic [3:0]   table_strobe;
  logic         table_write_ack;
  logic         table_read_req;
  logic [7:0]   table_read_index;
  logic         table_read_ack;
  logic [31:0]  table_rdata;
  logic         bind_ce;
  logic         bind_we;
  logic [7:0]   bind_addr;
  logic [31:0]  bind_wdata;
  logic [31:0]  bind_rdata;
  logic         c1_valid;
  logic         c1_advance;
  logic [127:0] c1_data;
  logic [7:0]   c1_qid;
  logic [1:0]   c1_kind;
  logic [3:0]   c1_stamp;
  logic [6:0]   c1_die;
  logic         c1_read;
  logic         c1_write;
  logic         c1_copy;
  logic         c1_invalid;
  logic         c1_header_ok;
  logic [2:0]   c1_slot_ok;
  logic         host_load;
  logic [3:0]   c1_host_slices;
  logic [3:0]   spare_host_slices;

  sqe_bind u_bind (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_qid(cmd_qid),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .in_valid(c0_valid),
    .in_ready(c0_ready),
    .in_data(c0_data),
    .in_qid(c0_qid),
    .in_kind(c0_kind),
    .in_stamp(c0_stamp),
    .table_open(axi_rst_n && core_up),
    .table_write_req(table_write_req),
    .table_write_index(table_write_index),
    .table_wdata(table_wdata),
    .table_strobe(table_strobe),
    .table_write_ack(table_write_ack),
    .table_read_req(table_read_req),
    .table_read_index(table_read_index),
    .table_read_ack(table_read_ack),
    .table_rdata(table_rdata),
    .ram_ce(bind_ce),
    .ram_we(bind_we),
    .ram_addr(bind_addr),
    .ram_wdata(bind_wdata),
    .ram_rdata(bind_rdata),
    .c1_valid(c1_valid),
    .c1_advance(c1_advance),
    .c1_data(c1_data),
    .c1_qid(c1_qid),
    .c1_kind(c1_kind),
    .c1_stamp(c1_stamp),
    .c1_die(c1_die),
    .c1_read(c1_read),
    .c1_write(c1_write),
    .c1_copy(c1_copy),
    .c1_invalid(c1_invalid),
    .c1_header_ok(c1_header_ok),
    .c1_slot_ok(c1_slot_ok),
    .host_load(host_load),
    .c1_host_slices(c1_host_slices),
    .spare_host_slices(spare_host_slices)
  );

  sqe_ram_256x32 u_bind_ram (
    .clk(clk),
    .ce(bind_ce),
    .we(bind_we),
    .addr(bind_addr),
    .wdata(bind_wdata),
    .rdata(bind_rdata)
  );

  // C2 hazard table
  logic [HAZ_ENTRIES-1:0] c2_match;
  logic [HAZ_ENTRIES-1:0] entry_valid;
  logic                   free_four;
  logic                   alloc;
  logic [7:0]             alloc_copy;
  logic [1:0]             alloc_nsrc;
  logic [6:0]             alloc_dest_die;
  logic [11:0]            alloc_dest_lo;
  logic [11:0]            alloc_dest_hi;
  logic [30:0]            alloc_first_range;
  logic [61:0]            alloc_later_ranges;
  logic                   release_valid;
  logic [7:0]             release_copy;

  sqe_hazard #(.HAZ_ENTRIES(HAZ_ENTRIES)) u_hazard (
    .clk(clk),
    .rst_n(core_rst_n),
    .c1_die(c1_die),
    .c1_block(c1_data[CMD_BLOCK_LSB +: 12]),
    .c1_advance(c1_advance),
    .c2_match(c2_match),
    .entry_valid(entry_valid),
    .free_four(free_four),
    .alloc(alloc),
    .alloc_copy(alloc_copy),
    .alloc_nsrc(alloc_nsrc),
    .alloc_dest_die(alloc_dest_die),
    .alloc_dest_lo(alloc_dest_lo),
    .alloc_dest_hi(alloc_dest_hi),
    .alloc_first_range(alloc_first_range),
    .alloc_later_ranges(alloc_later_ranges),
    .release_valid(release_valid),
    .release_copy(release_copy)
  );

  // C2 route, hold queues, merge and C3 channel skids
  logic [7:0]   list_free;
  logic         copy_req_valid;
  logic         copy_req_ready;
  logic [127:0] copy_req_data;
  logic [7:0]   copy_req_copy;
  logic [7:0]   copy_req_qid;
  logic         copy_req_first;
  logic         copy_op_valid;
  logic         copy_op_ready;
  logic [127:0] copy_op_data;
  logic         copy_wake_router;
  logic         copy_wake_cpl;
  logic [3:0]   slice_req_valid;
  logic [3:0]   slice_req_ready;
  logic [127:0] slice_req_data [4];
  logic [31:0]  slice_req_ctx [4];
  logic [3:0]   slice_free_valid;
  logic [4:0]   slice_free_die [4];
  logic [3:0]   slice_wake;
  logic         own_valid;
  logic         own_ready;
  logic [38:0]  own_data;
  logic         command_event;
  logic         hold_event;
  logic         read_held;
  logic         c2_held;

  sqe_router #(.HAZ_ENTRIES(HAZ_ENTRIES)) u_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .c1_valid(c1_valid),
    .c1_advance(c1_advance),
    .c1_data(c1_data),
    .c1_qid(c1_qid),
    .c1_kind(c1_kind),
    .c1_stamp(c1_stamp),
    .cycle(cycle),
    .c1_die(c1_die),
    .c1_read(c1_read),
    .c1_write(c1_write),
    .c1_copy(c1_copy),
    .c1_invalid(c1_invalid),
    .c1_header_ok(c1_header_ok),
    .c1_slot_ok(c1_slot_ok),
    .host_accept(host_accept),
    .host_load(host_load),
    .c1_host_slices(c1_host_slices),
    .spare_host_slices(spare_host_slices),
    .write_accept(write_accept),
    .copy_accept(copy_accept),
    .c2_match(c2_match),
    .entry_valid(entry_valid),
    .free_four(free_four),
    .alloc(alloc),
    .alloc_copy(alloc_copy),
    .alloc_nsrc(alloc_nsrc),
    .alloc_dest_die(alloc_dest_die),
    .alloc_dest_lo(alloc_dest_lo),
    .alloc_dest_hi(alloc_dest_hi),
    .alloc_first_range(alloc_first_range),
    .alloc_later_ranges(alloc_later_ranges),
    .list_free(list_free),
    .copy_req_valid(copy_req_valid),
    .copy_req_ready(copy_req_ready),
    .copy_req_data(copy_req_data),
    .copy_req_copy(copy_req_copy),
    .copy_req_qid(copy_req_qid),
    .copy_req_first(copy_req_first),
    .copy_op_valid(copy_op_valid),
    .copy_op_ready(copy_op_ready),
    .copy_op_data(copy_op_data),
    .copy_wake(copy_wake_router),
    .slice_req_valid(slice_req_valid),
    .slice_req_ready(slice_req_ready),
    .slice_req_data(slice_req_data),
    .slice_req_ctx(slice_req_ctx),
    .slice_free_valid(slice_free_valid),
    .slice_free_die(slice_free_die),
    .slice_wake(slice_wake),
    .own_valid(own_valid),
    .own_ready(own_ready),
    .own_data(own_data),
    .cmd_ready(cmd_ready),
    .cmd_copy_ready(cmd_copy_ready),
    .cmd_wr_ready(cmd_wr_ready),
    .command_event(command_event),
    .hold_event(hold_event),
    .read_held(read_held),
    .c2_held(c2_held)
  );

  // completions
  logic [3:0]  slice_rsp_valid;
  logic [3:0]  slice_rsp_ready;
  logic [63:0] slice_rsp_data [4];
  logic        copy_rsp_valid;
  logic        copy_rsp_ready;
  logic [63:0] copy_rsp_data;
  logic [7:0]  copy_rsp_copy;
  logic        copy_opc_valid;
  logic        copy_opc_ready;
  logic [63:0] copy_opc_data;

  sqe_cplmux u_cplmux (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_ready(slice_rsp_ready),
    .slice_rsp_data(slice_rsp_data),
    .copy_rsp_valid(copy_rsp_valid),
    .copy_rsp_ready(copy_rsp_ready),
    .copy_rsp_data(copy_rsp_data),
    .copy_rsp_copy(copy_rsp_copy),
    .copy_opc_valid(copy_opc_valid),
    .copy_opc_ready(copy_opc_ready),
    .copy_opc_data(copy_opc_data),
    .copy_wake(copy_wake_cpl),
    .release_valid(release_valid),
    .release_copy(release_copy),
    .own_valid(own_valid),
    .own_ready(own_ready),
    .own_data(own_data),
    .cmd_cpl_valid(cmd_cpl_valid),
    .cmd_cpl_ready(cmd_cpl_ready),
    .cmd_cpl_data(cmd_cpl_data)
  );

  // registers, sensor and throttle
  logic        sens_enable;
  logic        throttle_enable;
  logic [5:0]  trim;
  logic [9:0]  threshold1;
  logic [9:0]  threshold2;
  logic [9:0]  hysteresis;
  logic [15:0] rate;
  logic        enable_seen;
  logic        fault;
  logic [1:0]  level;
  logic        code_valid;
  logic        code_new;
  logic [9:0]  code;
  logic [31:0] commands;
  logic [31:0] holds;
  logic [31:0] throttle_cycles;
  logic [31:0] crc_errors;
  logic [31:0] decode_errors;
  logic        sensor_en;
  logic [5:0]  sensor_trim;
  logic [9:0]  sensor_code;
  logic        sensor_strobe;
  logic        prog_grant;
  logic        prog_stop;
  logic [3:0]  prog_wait;
  logic        crc_err;
  logic        dec_err;

  sqe_regs u_regs (
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .core_up(core_up),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axi_rst_n(axi_rst_n),
    .sens_enable(sens_enable),
    .throttle_enable(throttle_enable),
    .trim(trim),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .hysteresis(hysteresis),
    .rate(rate),
    .enable_seen(enable_seen),
    .fault(fault),
    .level(level),
    .code_valid(code_valid),
    .code(code),
    .commands(commands),
    .holds(holds),
    .throttle_cycles(throttle_cycles),
    .crc_errors(crc_errors),
    .decode_errors(decode_errors),
    .table_write_req(table_write_req),
    .table_write_index(table_write_index),
    .table_wdata(table_wdata),
    .table_strobe(table_strobe),
    .table_write_ack(table_write_ack),
    .table_read_req(table_read_req),
    .table_read_index(table_read_index),
    .table_read_ack(table_read_ack),
    .table_rdata(table_rdata)
  );

  // partition outputs that feed top logic are registered first
  logic [3:0] prog_wait_seen;
  logic       crc_err_seen;
  logic       dec_err_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prog_wait_seen <= 4'd0;
      crc_err_seen <= 1'b0;
      dec_err_seen <= 1'b0;
    end else begin
      prog_wait_seen <= prog_wait;
      crc_err_seen <= crc_err;
      dec_err_seen <= dec_err;
    end
  end

  sqe_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_event(command_event),
    .hold_event(hold_event),
    .throttle_event(|prog_wait_seen),
    .crc_event(crc_err_seen),
    .decode_event(dec_err_seen),
    .commands(commands),
    .holds(holds),
    .throttle_cycles(throttle_cycles),
    .crc_errors(crc_errors),
    .decode_errors(decode_errors)
  );

  sqe_therm u_therm (
    .clk(clk),
    .rst_n(core_rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .sens_enable(sens_enable),
    .trim(trim),
    .sensor_en(sensor_en),
    .sensor_trim(sensor_trim),
    .sensor_code(sensor_code),
    .sensor_strobe(sensor_strobe),
    .enable_seen(enable_seen),
    .code_valid(code_valid),
    .code_new(code_new),
    .code(code),
    .fault(fault)
  );

  tsense u_tsense (
    .clk(sens_clk),
    .en(sensor_en),
    .trim(sensor_trim),
    .code(sensor_code),
    .strobe(sensor_strobe)
  );

  sqe_throttle u_throttle (
    .clk(clk),
    .rst_n(core_rst_n),
    .throttle_enable(throttle_enable),
    .sens_enable(sens_enable),
    .enable_seen(enable_seen),
    .fault(fault),
    .code_valid(code_valid),
    .code_new(code_new),
    .code(code),
    .threshold1(threshold1),
    .threshold2(threshold2),
    .hysteresis(hysteresis),
    .rate(rate),
    .read_held(read_held),
    .c2_held(c2_held),
    .level(level),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop)
  );

  // slice 0
  sqe_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0]),
    .wake(slice_wake[0]),
    .req_valid(slice_req_valid[0]),
    .req_ready(slice_req_ready[0]),
    .req_data(slice_req_data[0]),
    .req_ctx(slice_req_ctx[0]),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait[0]),
    .free_valid(slice_free_valid[0]),
    .free_die(slice_free_die[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_ready(slice_rsp_ready[0]),
    .rsp_data(slice_rsp_data[0]),
    .dop_valid(dop0_valid),
    .dop_ready(dop0_ready),
    .dop_data(dop0_data),
    .cpl_valid(cpl0_valid),
    .cpl_ready(cpl0_ready),
    .cpl_data(cpl0_data)
  );

  // slice 1
  sqe_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5]),
    .wake(slice_wake[1]),
    .req_valid(slice_req_valid[1]),
    .req_ready(slice_req_ready[1]),
    .req_data(slice_req_data[1]),
    .req_ctx(slice_req_ctx[1]),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait[1]),
    .free_valid(slice_free_valid[1]),
    .free_die(slice_free_die[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_ready(slice_rsp_ready[1]),
    .rsp_data(slice_rsp_data[1]),
    .dop_valid(dop1_valid),
    .dop_ready(dop1_ready),
    .dop_data(dop1_data),
    .cpl_valid(cpl1_valid),
    .cpl_ready(cpl1_ready),
    .cpl_data(cpl1_data)
  );

  // slice 2
  sqe_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10]),
    .wake(slice_wake[2]),
    .req_valid(slice_req_valid[2]),
    .req_ready(slice_req_ready[2]),
    .req_data(slice_req_data[2]),
    .req_ctx(slice_req_ctx[2]),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait[2]),
    .free_valid(slice_free_valid[2]),
    .free_die(slice_free_die[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_ready(slice_rsp_ready[2]),
    .rsp_data(slice_rsp_data[2]),
    .dop_valid(dop2_valid),
    .dop_ready(dop2_ready),
    .dop_data(dop2_data),
    .cpl_valid(cpl2_valid),
    .cpl_ready(cpl2_ready),
    .cpl_data(cpl2_data)
  );

  // slice 3
  sqe_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15]),
    .wake(slice_wake[3]),
    .req_valid(slice_req_valid[3]),
    .req_ready(slice_req_ready[3]),
    .req_data(slice_req_data[3]),
    .req_ctx(slice_req_ctx[3]),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait[3]),
    .free_valid(slice_free_valid[3]),
    .free_die(slice_free_die[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_ready(slice_rsp_ready[3]),
    .rsp_data(slice_rsp_data[3]),
    .dop_valid(dop3_valid),
    .dop_ready(dop3_ready),
    .dop_data(dop3_data),
    .cpl_valid(cpl3_valid),
    .cpl_ready(cpl3_ready),
    .cpl_data(cpl3_data)
  );

  // copy partition
  sqe_copy u_copy (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .wake(copy_wake_router || copy_wake_cpl),
    .req_valid(copy_req_valid),
    .req_ready(copy_req_ready),
    .req_data(copy_req_data),
    .req_copy(copy_req_copy),
    .req_qid(copy_req_qid),
    .req_first(copy_req_first),
    .list_free(list_free),
    .op_valid(copy_op_valid),
    .op_ready(copy_op_ready),
    .op_data(copy_op_data),
    .opc_valid(copy_opc_valid),
    .opc_ready(copy_opc_ready),
    .opc_data(copy_opc_data),
    .rsp_valid(copy_rsp_valid),
    .rsp_ready(copy_rsp_ready),
    .rsp_data(copy_rsp_data),
    .rsp_copy(copy_rsp_copy),
    .crc_err(crc_err),
    .dec_err(dec_err),
    .cpi_valid(cpi_valid),
    .cpi_ready(cpi_ready),
    .cpi_data(cpi_data),
    .cpi_tag(cpi_tag),
    .cpi_sector_end(cpi_sector_end),
    .cpi_crc(cpi_crc),
    .cpi_page_end(cpi_page_end),
    .cpi_dec_status(cpi_dec_status),
    .cpo_valid(cpo_valid),
    .cpo_ready(cpo_ready),
    .cpo_data(cpo_data),
    .cpo_tag(cpo_tag),
    .cpo_page_end(cpo_page_end),
    .cpo_page_good(cpo_page_good)
  );

  // top chains are stitched later
  assign scan_out[31:24] = 8'd0;

endmodule
