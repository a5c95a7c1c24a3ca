module sqe_slice
  import sqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_SLICE-1:0] scan_in,
  output logic [SCAN_SLICE-1:0] scan_out,
  input  logic                  wake,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [127:0]          req_data,
  input  logic [31:0]           req_ctx,
  input  logic                  prog_grant,
  input  logic                  prog_stop,
  output logic                  prog_wait,
  output logic                  free_valid,
  output logic [4:0]            free_die,
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [63:0]           rsp_data,
  output logic                  dop_valid,
  input  logic                  dop_ready,
  output logic [127:0]          dop_data,
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [31:0]           cpl_data
);

  logic                          gated_clk;
  logic                          reset_n;
  logic [1:0]                    settle;
  logic                          enable_next;
  logic                          open_next;
  logic                          clock_enable;
  logic                          ports_open;
  logic                          ports_open_inside;
  logic                          busy;
  logic                          unused_inputs;

  logic                          command_in_ready;
  logic                          command_valid;
  logic                          command_ready;
  logic [DIES_PER_SLICE-1:0]     request_select;
  logic [DIES_PER_SLICE+152:0]   command_packed;
  logic [DIES_PER_SLICE-1:0]     command_select;
  logic [127:0]                  command_data;
  logic [31:0]                   command_context;
  logic                          command_hold;
  logic                          command_first;

  logic                          completion_valid;
  logic                          completion_ready;
  logic [10:0]                   completion_data;

  logic                          update_valid;
  logic [DIES_PER_SLICE-1:0]     update_select;
  logic [2:0]                    update_slot;
  logic [1:0]                    update_op;
  logic [2:0]                    update_seq;
  logic [11:0]                   update_field;
  logic [18:0]                   update_state;
  logic                          update_queued;
  logic                          update_read;
  logic                          update_program;
  logic [2:0]                    update_pick_slot;
  logic                          write_valid;
  logic [7:0]                    write_addr;
  logic [127:0]                  write_command;
  logic                          bypass_load;

  logic [DIES_PER_SLICE*16-1:0]  slot_op;
  logic [DIES_PER_SLICE*24-1:0]  slot_seq;
  logic [DIES_PER_SLICE*96-1:0]  slot_field;
  logic [DIES_PER_SLICE*20-1:0]  state;
  logic [DIES_PER_SLICE-1:0]     queued;
  logic [DIES_PER_SLICE-1:0]     outstanding;
  logic [DIES_PER_SLICE-1:0]     pick_ready;
  logic [DIES_PER_SLICE-1:0]     pick_read;
  logic [DIES_PER_SLICE-1:0]     pick_program;
  logic [DIES_PER_SLICE*3-1:0]   pick_slot;
  logic [DIES_PER_SLICE*3-1:0]   retire_slot;
  logic [DIES_PER_SLICE*2-1:0]   retire_op;

  logic [DIES_PER_SLICE-1:0]     issue_die_valid;
  logic                          issue_valid;
  logic [4:0]                    issue_die;
  logic [2:0]                    issue_slot;
  logic                          fetch_valid;
  logic                          issue_room;
  logic                          held_valid;
  logic                          memory_free;
  logic                          issue_memory;
  logic [DIES_PER_SLICE-1:0]     bypass_ready;
  logic [DIES_PER_SLICE-1:0]     bypass_fresh;

  logic                          command_read_valid;
  logic [7:0]                    command_read_addr;
  logic [127:0]                  command_read_data;
  logic                          command_write_full;
  logic                          command_write_pending;
  logic                          command_ram_ce;
  logic                          command_ram_we;
  logic [7:0]                    command_ram_addr;
  logic [127:0]                  command_ram_wdata;
  logic [127:0]                  command_ram_rdata;

  logic                          context_read_valid;
  logic [7:0]                    context_read_addr;
  logic [31:0]                   context_read_data;
  logic                          context_write_full;
  logic                          context_write_pending;
  logic                          context_ram_ce;
  logic                          context_ram_we;
  logic [7:0]                    context_ram_addr;
  logic [31:0]                   context_ram_wdata;
  logic [31:0]                   context_ram_rdata;

  logic [DIES_PER_SLICE-1:0]     retire_die_valid;
  logic                          retire_valid;
  logic                          retire_hold;
  logic                          retire_able;
  logic                          result_valid;
  logic [46:0]                   result_data;
  logic [46:0]                   response;

  // the slice's own flops take rst_n through one flop, which gives its
  // fanout a whole cycle; the gate, the ports and the settle count take it
  // directly
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // root clock gate, enabled from a flop beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  assign enable_next = wake || busy;
  assign open_next = enable_next && !settle[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= enable_next;
    end
  end

  // copies of the enable flop that also stay low for two cycles after reset,
  // one for the readies and one for the inputs. They fall at the first edge
  // of a reset, so a handshake can still complete in that cycle; the sender
  // is cleared by the same synchronized reset, and a path from rst_n to a
  // ready would not fit the port budgets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
      ports_open_inside <= 1'b0;
    end else begin
      ports_open <= open_next;
      ports_open_inside <= open_next;
    end
  end

  sqe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign busy = (settle != 2'b00)
             || command_valid
             || update_valid
             || command_write_pending
             || context_write_pending
             || issue_valid
             || fetch_valid
             || held_valid
             || dop_valid
             || completion_valid
             || result_valid
             || rsp_valid
             || free_valid
             || (queued != '0);

  // command input; the die also travels one-hot
  always_comb begin
    request_select = '0;
    request_select[req_data[DOP_DIE_LSB +: 5]] = 1'b1;
  end

  sqe_skid #(.WIDTH(DIES_PER_SLICE + 152)) u_command_skid (
    .clk(gated_clk),
    .rst_n(reset_n),
    .in_valid(req_valid && ports_open_inside),
    .in_ready(command_in_ready),
    .in_data({request_select, req_ctx, req_data[127:40], req_data[31:0]}),
    .out_valid(command_valid),
    .out_ready(command_ready),
    .out_data(command_packed)
  );

  assign req_ready = command_in_ready && ports_open;
  assign command_data = {command_packed[119:32], 8'd0, command_packed[31:0]};
  assign command_context = command_packed[151:120];
  assign command_select = command_packed[DIES_PER_SLICE+151:152];

  // entry waits for room in both write buffers. A full command buffer writes
  // its head in any cycle without a C7 read, and takes the new write there;
  // only an issue picked with the memory open may read it.
  assign command_hold = (command_write_full && issue_memory) || context_write_full;

  sqe_slice_queue u_queue (
    .clk(gated_clk),
    .rst_n(reset_n),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data),
    .command_select(command_select),
    .command_hold(command_hold),
    .command_first(command_first),
    .retire_able(retire_able),
    .retire_hold(retire_hold),
    .retire_valid(retire_valid),
    .retire_die(completion_data[4:0]),
    .slot_op(slot_op),
    .slot_seq(slot_seq),
    .slot_field(slot_field),
    .state(state),
    .update_valid(update_valid),
    .update_select(update_select),
    .update_slot(update_slot),
    .update_op(update_op),
    .update_seq(update_seq),
    .update_field(update_field),
    .update_state(update_state),
    .update_queued(update_queued),
    .update_read(update_read),
    .update_program(update_program),
    .update_pick_slot(update_pick_slot),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_command(write_command),
    .bypass_load(bypass_load)
  );

  // die state
  for (genvar d = 0; d < DIES_PER_SLICE; d++) begin : g_die
    sqe_slice_die u_die (
      .clk(gated_clk),
      .rst_n(reset_n),
      .update_valid(update_select[d]),
      .update_slot(update_slot),
      .update_op(update_op),
      .update_seq(update_seq),
      .update_field(update_field),
      .update_state(update_state),
      .update_queued(update_queued),
      .update_read(update_read),
      .update_program(update_program),
      .update_pick_slot(update_pick_slot),
      .issue_valid(issue_die_valid[d]),
      .retire_valid(retire_die_valid[d]),
      .slot_op(slot_op[16*d +: 16]),
      .slot_seq(slot_seq[24*d +: 24]),
      .slot_field(slot_field[96*d +: 96]),
      .state(state[20*d +: 20]),
      .queued(queued[d]),
      .outstanding(outstanding[d]),
      .pick_ready(pick_ready[d]),
      .pick_read(pick_read[d]),
      .pick_program(pick_program[d]),
      .pick_slot(pick_slot[3*d +: 3]),
      .retire_slot(retire_slot[3*d +: 3]),
      .retire_op(retire_op[2*d +: 2])
    );
  end

  // scheduler; it waits while the spares at the port could not take one more
  // pick. The command write buffer leaves room for a memory read while it is
  // empty, or holds one write and no read is made in this cycle.
  assign memory_free = !command_write_pending || (!command_write_full && !issue_valid);

  sqe_slice_sched u_sched (
    .clk(gated_clk),
    .rst_n(reset_n),
    .pick_ready(pick_ready),
    .pick_read(pick_read),
    .pick_program(pick_program),
    .pick_slot(pick_slot),
    .pick_enable(issue_room),
    .memory_free(memory_free),
    .bypass_ready(bypass_ready),
    .bypass_fresh(bypass_fresh),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .issue_die_valid(issue_die_valid),
    .issue_valid(issue_valid),
    .issue_die(issue_die),
    .issue_slot(issue_slot),
    .issue_memory(issue_memory),
    .prog_wait(prog_wait)
  );

  // command memory read and die operation port
  sqe_slice_dop u_dop (
    .clk(gated_clk),
    .rst_n(reset_n),
    .bypass_load(bypass_load),
    .bypass_load_addr(write_addr),
    .bypass_load_data(write_command),
    .issue_valid(issue_valid),
    .issue_die(issue_die),
    .issue_slot(issue_slot),
    .command_entry(write_valid),
    .command_die(write_addr[7:3]),
    .bypass_ready(bypass_ready),
    .bypass_fresh(bypass_fresh),
    .read_valid(command_read_valid),
    .read_addr(command_read_addr),
    .read_data(command_read_data),
    .fetch_valid(fetch_valid),
    .issue_room(issue_room),
    .held_valid(held_valid),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .dop_data(dop_data)
  );

  sqe_slice_ram_port #(.WIDTH(128)) u_command_port (
    .clk(gated_clk),
    .rst_n(reset_n),
    .read_valid(command_read_valid),
    .read_addr(command_read_addr),
    .read_data(command_read_data),
    .push_valid(write_valid),
    .push_addr(write_addr),
    .push_data(write_command),
    .full(command_write_full),
    .pending(command_write_pending),
    .ram_ce(command_ram_ce),
    .ram_we(command_ram_we),
    .ram_addr(command_ram_addr),
    .ram_wdata(command_ram_wdata),
    .ram_rdata(command_ram_rdata)
  );

  sqe_ram_256x128 u_cmd_ram (
    .clk(gated_clk),
    .ce(command_ram_ce),
    .we(command_ram_we),
    .addr(command_ram_addr),
    .wdata(command_ram_wdata),
    .rdata(command_ram_rdata)
  );

  // completion input; it runs on the root clock so that cpl_ready is a flop
  // of its own, which the east port budget needs
  sqe_slice_inlet #(.WIDTH(11)) u_completion_inlet (
    .clk(clk),
    .rst_n(rst_n),
    .open_next(open_next),
    .in_valid(cpl_valid),
    .in_ready(cpl_ready),
    .in_data({cpl_data[DCPL_STATUS_LSB +: 4], cpl_data[6:0]}),
    .out_valid(completion_valid),
    .out_ready(completion_ready),
    .out_data(completion_data)
  );

  sqe_slice_retire u_retire (
    .clk(gated_clk),
    .rst_n(reset_n),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_data(completion_data),
    .completion_hold(retire_hold),
    .context_full(context_write_full),
    .completion_able(retire_able),
    .outstanding(outstanding),
    .retire_slot(retire_slot),
    .retire_op(retire_op),
    .retire_die_valid(retire_die_valid),
    .retire_valid(retire_valid),
    .read_valid(context_read_valid),
    .read_addr(context_read_addr),
    .read_data(context_read_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_pop(rsp_valid && rsp_ready),
    .free_valid(free_valid),
    .free_die(free_die)
  );

  sqe_slice_ram_port #(.WIDTH(32)) u_context_port (
    .clk(gated_clk),
    .rst_n(reset_n),
    .read_valid(context_read_valid),
    .read_addr(context_read_addr),
    .read_data(context_read_data),
    .push_valid(write_valid),
    .push_addr(write_addr),
    .push_data(command_context),
    .full(context_write_full),
    .pending(context_write_pending),
    .ram_ce(context_ram_ce),
    .ram_we(context_ram_we),
    .ram_addr(context_ram_addr),
    .ram_wdata(context_ram_wdata),
    .ram_rdata(context_ram_rdata)
  );

  sqe_ram_256x32 u_ctx_ram (
    .clk(gated_clk),
    .ce(context_ram_ce),
    .we(context_ram_we),
    .addr(context_ram_addr),
    .wdata(context_ram_wdata),
    .rdata(context_ram_rdata)
  );

  // commands and completions are taken in the order they arrived
  sqe_slice_order u_order (
    .clk(gated_clk),
    .rst_n(reset_n),
    .command_push(req_valid && ports_open_inside && command_in_ready),
    .completion_push(cpl_valid && cpl_ready),
    .command_pop(command_valid && command_ready),
    .completion_pop(completion_valid && completion_ready),
    .command_first(command_first)
  );

  // completion output
  sqe_slice_fifo #(.WIDTH(47), .DEPTH(3)) u_response_fifo (
    .clk(gated_clk),
    .rst_n(reset_n),
    .push_valid(result_valid),
    .push_data(result_data),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(response)
  );

  assign rsp_data = {17'd0, response};

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, cpl_data[31:12], cpl_data[7], req_data[39:32]};

endmodule
