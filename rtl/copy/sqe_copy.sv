module sqe_copy
  import sqe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_COPY-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_COPY-1:0] scan_out,
  input  logic                 wake,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,
  input  logic [7:0]           req_copy,
  input  logic [7:0]           req_qid,
  input  logic                 req_first,
  output logic [7:0]           list_free,
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic [127:0]         op_data,
  input  logic                 opc_valid,
  output logic                 opc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          opc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [63:0]          rsp_data,
  output logic [7:0]           rsp_copy,
  output logic                 crc_err,
  output logic                 dec_err,
  input  logic                 cpi_valid,
  output logic                 cpi_ready,
  input  logic [127:0]         cpi_data,
  input  logic [15:0]          cpi_tag,
  // sector and page ends follow from the word count
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 cpi_sector_end,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          cpi_crc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 cpi_page_end,
  input  logic [1:0]           cpi_dec_status,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 cpo_valid,
  input  logic                 cpo_ready,
  output logic [127:0]         cpo_data,
  output logic [15:0]          cpo_tag,
  output logic                 cpo_page_end,
  output logic                 cpo_page_good
);

  logic gated_clk;
  logic local_rst_n;
  logic clock_enable;
  logic [1:0] reset_tail;
  logic port_open;
  logic busy;

  logic            slot_available;
  logic [1:0]      slot_next;
  logic            alloc_valid;
  logic [15:0]     alloc_cid;
  logic [7:0]      alloc_count;
  logic [6:0]      alloc_die;
  logic [11:0]     alloc_block;
  logic [7:0]      alloc_page;
  logic [7:0]      alloc_copy;
  logic [7:0]      alloc_qid;
  logic            range_fail;
  logic [1:0]      range_slot;
  logic            loader_busy;

  logic            list_ce;
  logic            list_we;
  logic [6:0]      list_address;
  logic [63:0]     list_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]     list_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic            entry_written;
  logic            entry_consumed;
  logic            ring_full;

  logic            walk_read;
  logic [6:0]      walk_address;
  logic            walk_done;
  logic            bad_entry;
  logic [1:0]      walk_slot;
  logic            read_valid;
  logic            read_taken;
  logic [6:0]      read_die;
  logic [11:0]     read_block;
  logic [7:0]      read_page;
  logic [6:0]      read_index;
  logic            buffer_freed;

  logic [3:0]       slot_valid;
  logic [3:0]       slot_stop;
  logic [3:0][7:0]  slot_count;
  logic [3:0][7:0]  slot_copy;
  logic [3:0][6:0]  slot_die;
  logic [3:0][11:0] slot_block;
  logic [3:0][7:0]  slot_page;
  logic             copies_active;
  logic             context_busy;

  logic             fill_request;
  logic             fill_grant;
  logic [10:0]      fill_address;
  logic [127:0]     fill_data;
  logic             drain_request;
  logic [10:0]      drain_address;
  logic             drain_active;
  logic             drain_buffer;
  logic [9:0]       drain_word;
  logic             release_valid;
  logic [1:0]       page_loaded;
  logic [1:0]       page_checked;
  logic [1:0]       page_good;
  logic [1:0]       page_known;
  logic [1:0][15:0] page_tag;
  logic [1:0][1:0]  page_slot;
  logic [1:0][6:0]  page_index;
  logic [1:0][3:0][31:0] page_crc;
  logic             ingest_sector_fail;
  logic             ingest_decode_fail;
  logic             ingest_page_fail;
  logic             ingest_fail_decode;
  logic [1:0]       ingest_fail_slot;
  logic [6:0]       ingest_fail_index;
  logic             ingest_busy;

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_address;
  logic [3:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  logic             drop_page;
  logic [1:0]       drop_slot;
  logic             page_done;
  logic             page_done_good;
  logic [1:0]       page_done_slot;
  logic [6:0]       page_done_index;
  logic             drain_sector_fail;
  logic             drain_page_fail;
  logic [1:0]       drain_fail_slot;
  logic [6:0]       drain_fail_index;
  logic [3:0][7:0]  slot_fail_index;
  logic             drain_busy;

  logic [2:0]       program_count;
  logic             opout_busy;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset taken once at the input, so every reset and gate enable starts from a flop
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // root clock gate
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      reset_tail <= 2'b11;
    end else begin
      reset_tail <= {reset_tail[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    clock_enable <= wake || busy;
  end

  sqe_clock_gate u_root_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // no handshake while the gate is closed or the partition is in reset; this flop is
  // clock_enable ANDed with the reset window, kept apart so it can sit near the ports
  always_ff @(posedge clk) begin
    port_open <= (wake || busy) && rst_n && !reset_tail[0];
  end

  assign busy = !local_rst_n
                || (reset_tail != 2'b00)
                || copies_active
                || loader_busy
                || ingest_busy
                || drain_busy
                || opout_busy
                || context_busy
                || cpi_valid;

  // list loader
  sqe_copy_loader u_loader (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .port_open(port_open),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_copy(req_copy),
    .req_qid(req_qid),
    .req_first(req_first),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .alloc_valid(alloc_valid),
    .alloc_cid(alloc_cid),
    .alloc_count(alloc_count),
    .alloc_die(alloc_die),
    .alloc_block(alloc_block),
    .alloc_page(alloc_page),
    .alloc_copy(alloc_copy),
    .alloc_qid(alloc_qid),
    .range_fail(range_fail),
    .range_slot(range_slot),
    .walk_read(walk_read),
    .ring_full(ring_full),
    .walk_address(walk_address),
    .list_ce(list_ce),
    .list_we(list_we),
    .list_address(list_address),
    .list_wdata(list_wdata),
    .entry_written(entry_written),
    .entry_consumed(entry_consumed),
    .list_free(list_free),
    .busy(loader_busy)
  );

  sqe_ram_128x64 u_list_ram (
    .clk(gated_clk),
    .ce(list_ce),
    .we(list_we),
    .addr(list_address),
    .wdata(list_wdata),
    .rdata(list_rdata)
  );

  // list walker
  sqe_copy_walker u_walker (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(slot_next),
    .entry_written(entry_written),
    .slot_count(slot_count),
    .slot_stop(slot_stop),
    .walk_read(walk_read),
    .walk_address(walk_address),
    .list_rdata(list_rdata[ENT_PAGE_LSB+8:0]),
    .entry_consumed(entry_consumed),
    .ring_full(ring_full),
    .walk_done(walk_done),
    .bad_entry(bad_entry),
    .walk_slot(walk_slot),
    .read_valid(read_valid),
    .read_taken(read_taken),
    .read_die(read_die),
    .read_block(read_block),
    .read_page(read_page),
    .read_index(read_index),
    .buffer_freed(buffer_freed)
  );

  // copy contexts, completions and retire
  sqe_copy_context u_context (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .port_open(port_open),
    .alloc_valid(alloc_valid),
    .alloc_cid(alloc_cid),
    .alloc_count(alloc_count),
    .alloc_die(alloc_die),
    .alloc_block(alloc_block),
    .alloc_page(alloc_page),
    .alloc_copy(alloc_copy),
    .alloc_qid(alloc_qid),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .range_fail(range_fail),
    .range_slot(range_slot),
    .bad_entry(bad_entry),
    .walk_done(walk_done),
    .walk_slot(walk_slot),
    .read_issue(read_taken),
    .ingest_fail(ingest_page_fail),
    .ingest_fail_decode(ingest_fail_decode),
    .ingest_fail_slot(ingest_fail_slot),
    .ingest_fail_index(ingest_fail_index),
    .drain_fail(drain_page_fail),
    .drain_fail_slot(drain_fail_slot),
    .drain_fail_index(drain_fail_index),
    .ingest_sector_fail(ingest_sector_fail),
    .ingest_decode_fail(ingest_decode_fail),
    .drain_sector_fail(drain_sector_fail),
    .drop_valid(drop_page),
    .drop_slot(drop_slot),
    .page_done(page_done),
    .page_good(page_done_good),
    .page_slot(page_done_slot),
    .opc_valid(opc_valid),
    .opc_ready(opc_ready),
    .opc_copy(opc_data[23:16]),
    .opc_status(opc_data[RSP_STATUS_LSB +: 4]),
    .opc_op(opc_data[RSP_OP_LSB +: 3]),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_copy(rsp_copy),
    .crc_err(crc_err),
    .dec_err(dec_err),
    .slot_valid(slot_valid),
    .slot_stop(slot_stop),
    .slot_count(slot_count),
    .slot_copy(slot_copy),
    .slot_die(slot_die),
    .slot_block(slot_block),
    .slot_page(slot_page),
    .slot_fail_index(slot_fail_index),
    .active(copies_active),
    .busy(context_busy)
  );

  // die operations out
  sqe_copy_opout u_opout (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .read_valid(read_valid),
    .read_taken(read_taken),
    .read_slot(walk_slot),
    .read_die(read_die),
    .read_block(read_block),
    .read_page(read_page),
    .read_index(read_index),
    .program_push(page_done && page_done_good),
    .program_slot(page_done_slot),
    .program_index(page_done_index),
    .program_count(program_count),
    .slot_copy(slot_copy),
    .slot_die(slot_die),
    .slot_block(slot_block),
    .slot_page(slot_page),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .busy(opout_busy)
  );

  // ingest
  sqe_copy_ingest u_ingest (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .port_open(port_open),
    .cpi_valid(cpi_valid),
    .cpi_ready(cpi_ready),
    .cpi_data(cpi_data),
    .cpi_tag(cpi_tag),
    .cpi_crc(cpi_crc),
    .cpi_uncorrectable(cpi_dec_status[1]),
    .slot_valid(slot_valid),
    .slot_copy(slot_copy),
    .fill_request(fill_request),
    .fill_grant(fill_grant),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .drain_active(drain_active),
    .drain_buffer(drain_buffer),
    .drain_word(drain_word),
    .release_valid(release_valid),
    .page_loaded(page_loaded),
    .page_checked(page_checked),
    .page_good(page_good),
    .page_known(page_known),
    .page_tag(page_tag),
    .page_slot(page_slot),
    .page_index(page_index),
    .page_crc(page_crc),
    .sector_fail(ingest_sector_fail),
    .decode_fail(ingest_decode_fail),
    .page_fail(ingest_page_fail),
    .page_fail_decode(ingest_fail_decode),
    .fail_slot(ingest_fail_slot),
    .fail_index(ingest_fail_index),
    .busy(ingest_busy)
  );

  // staging banks
  sqe_copy_staging u_staging (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .fill_request(fill_request),
    .fill_grant(fill_grant),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_address(bank_address),
    .bank_wdata(bank_wdata)
  );

  sqe_ram_256x128 u_bank0 (
    .clk(gated_clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_address[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sqe_ram_256x128 u_bank1 (
    .clk(gated_clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_address[1]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[1])
  );

  sqe_ram_256x128 u_bank2 (
    .clk(gated_clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_address[2]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[2])
  );

  sqe_ram_256x128 u_bank3 (
    .clk(gated_clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_address[3]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[3])
  );

  sqe_ram_256x128 u_bank4 (
    .clk(gated_clk),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_address[4]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[4])
  );

  sqe_ram_256x128 u_bank5 (
    .clk(gated_clk),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_address[5]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[5])
  );

  sqe_ram_256x128 u_bank6 (
    .clk(gated_clk),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_address[6]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[6])
  );

  sqe_ram_256x128 u_bank7 (
    .clk(gated_clk),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_address[7]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[7])
  );

  // drain
  sqe_copy_drain u_drain (
    .clk(gated_clk),
    .rst_n(local_rst_n),
    .page_loaded(page_loaded),
    .page_checked(page_checked),
    .page_good(page_good),
    .page_known(page_known),
    .page_tag(page_tag),
    .page_slot(page_slot),
    .page_index(page_index),
    .page_crc(page_crc),
    .slot_fail_index(slot_fail_index),
    .program_count(program_count),
    .read_issue(read_taken),
    .read_slot(walk_slot),
    .read_index(read_index),
    .release_valid(release_valid),
    .drain_active(drain_active),
    .drain_buffer(drain_buffer),
    .drain_word(drain_word),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .bank_rdata(bank_rdata),
    .cpo_valid(cpo_valid),
    .cpo_ready(cpo_ready),
    .cpo_data(cpo_data),
    .cpo_tag(cpo_tag),
    .cpo_page_end(cpo_page_end),
    .cpo_page_good(cpo_page_good),
    .drop_page(drop_page),
    .drop_slot(drop_slot),
    .buffer_freed(buffer_freed),
    .page_done(page_done),
    .page_done_good(page_done_good),
    .page_done_slot(page_done_slot),
    .page_done_index(page_done_index),
    .sector_fail(drain_sector_fail),
    .page_fail(drain_page_fail),
    .page_fail_slot(drain_fail_slot),
    .page_fail_index(drain_fail_index),
    .busy(drain_busy)
  );

endmodule
