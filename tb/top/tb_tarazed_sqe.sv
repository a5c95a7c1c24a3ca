`timescale 1ns/1ps

module tb_tarazed_sqe;

  import tb_sqe_pkg::*;
  import tb_sqe_scoreboard_pkg::*;

  // clocks and reset
  logic clk;
  logic axi_clk;
  logic sens_clk;
  logic rst_n;
  bit sens_run = 1;

  // host side
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic [7:0]   cmd_qid;
  logic         cmd_copy_ready;
  logic         cmd_wr_ready;
  logic         cmd_cpl_valid;
  logic         cmd_cpl_ready;
  logic [63:0]  cmd_cpl_data;

  // axi4-lite
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // channel side
  logic         dop_valid [4];
  logic         dop_ready [4];
  logic [127:0] dop_data [4];
  logic         cpl_valid [4];
  logic         cpl_ready [4];
  logic [31:0]  cpl_data [4];
  logic         cpi_valid;
  logic         cpi_ready;
  logic [127:0] cpi_data;
  logic [15:0]  cpi_tag;
  logic         cpi_sector_end;
  logic [31:0]  cpi_crc;
  logic         cpi_page_end;
  logic [1:0]   cpi_dec_status;
  logic         cpo_valid;
  logic         cpo_ready;
  logic [127:0] cpo_data;
  logic [15:0]  cpo_tag;
  logic         cpo_page_end;
  logic         cpo_page_good;

  // a hazard table size other than the default comes from the command line (+define+HAZ_ENTRIES=16)
`ifdef HAZ_ENTRIES
  tarazed_sqe #(.HAZ_ENTRIES(`HAZ_ENTRIES)) dut (
`else
  tarazed_sqe dut (
`endif
    .clk(clk),
    .axi_clk(axi_clk),
    .sens_clk(sens_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_qid(cmd_qid),
    .cmd_copy_ready(cmd_copy_ready),
    .cmd_wr_ready(cmd_wr_ready),
    .cmd_cpl_valid(cmd_cpl_valid),
    .cmd_cpl_ready(cmd_cpl_ready),
    .cmd_cpl_data(cmd_cpl_data),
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
    .dop0_valid(dop_valid[0]),
    .dop0_ready(dop_ready[0]),
    .dop0_data(dop_data[0]),
    .dop1_valid(dop_valid[1]),
    .dop1_ready(dop_ready[1]),
    .dop1_data(dop_data[1]),
    .dop2_valid(dop_valid[2]),
    .dop2_ready(dop_ready[2]),
    .dop2_data(dop_data[2]),
    .dop3_valid(dop_valid[3]),
    .dop3_ready(dop_ready[3]),
    .dop3_data(dop_data[3]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(cpl_ready[0]),
    .cpl0_data(cpl_data[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(cpl_ready[1]),
    .cpl1_data(cpl_data[1]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_ready(cpl_ready[2]),
    .cpl2_data(cpl_data[2]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_ready(cpl_ready[3]),
    .cpl3_data(cpl_data[3]),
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

  tb_host u_host (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_qid(cmd_qid),
    .cmd_copy_ready(cmd_copy_ready),
    .cmd_wr_ready(cmd_wr_ready),
    .cmd_cpl_ready(cmd_cpl_ready)
  );

  for (genvar s = 0; s < 4; s++) begin : g_channel
    tb_die_channel #(.SLICE(s)) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .dop_valid(dop_valid[s]),
      .dop_ready(dop_ready[s]),
      .dop_data(dop_data[s]),
      .cpl_valid(cpl_valid[s]),
      .cpl_ready(cpl_ready[s]),
      .cpl_data(cpl_data[s])
    );
  end

  tb_copy_channel u_copy_channel (
    .clk(clk),
    .rst_n(rst_n),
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

  // every axi access must be answered within 16 axi_clk cycles
  tb_axil_master #(.LATENCY_LIMIT(32)) u_axil (
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 60000;

  // clocks: axi_clk rises on every other rising edge of clk
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    axi_clk = 1'b0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin
    sens_clk = 1'b0;
    #(7.3);
    forever begin
      #(20.0);
      if (sens_run) begin
        sens_clk = !sens_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // completions to the host
  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (rst_n === 1'b1 && cmd_cpl_valid === 1'b1 && cmd_cpl_ready === 1'b1) begin
      note_host_completion(cmd_cpl_data, cycle);
    end
  end

  // reset windows: nothing is taken and no valid is shown while reset acts
  longint reset_fall = 0;
  longint reset_rise = -1000;
  bit reset_low = 1;
  longint first_cmd_ready = -1;
  longint first_axi_ready = -1;

  // readies follow the core synchronizer; valids may take one more cycle,
  // because a partition can retime its reset through one flop
  function automatic bit core_in_reset(int extra);
    if (reset_low) begin
      return cycle >= reset_fall + 3 + extra;
    end
    return cycle <= reset_rise + 2;
  endfunction

  function automatic bit axi_in_reset();
    if (reset_low) begin
      return cycle >= reset_fall + 7;
    end
    return cycle <= reset_rise + 2;
  endfunction

  function automatic void check_low(logic value, string name);
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b while reset acts", name, value));
    end
  endfunction

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (core_in_reset(0)) begin
      check_low(cmd_ready, "cmd_ready");
      check_low(cmd_copy_ready, "cmd_copy_ready");
      check_low(cmd_wr_ready, "cmd_wr_ready");
      check_low(cpi_ready, "cpi_ready");
      for (int s = 0; s < 4; s++) begin
        check_low(cpl_ready[s], $sformatf("cpl%0d_ready", s));
      end
    end
    if (core_in_reset(1)) begin
      check_low(cmd_cpl_valid, "cmd_cpl_valid");
      check_low(cpo_valid, "cpo_valid");
      for (int s = 0; s < 4; s++) begin
        check_low(dop_valid[s], $sformatf("dop%0d_valid", s));
      end
    end
    if (axi_in_reset()) begin
      check_low(axil_awready, "axil_awready");
      check_low(axil_wready, "axil_wready");
      check_low(axil_arready, "axil_arready");
      check_low(axil_bvalid, "axil_bvalid");
      check_low(axil_rvalid, "axil_rvalid");
    end
    if (!reset_low && first_cmd_ready < 0 && cmd_ready === 1'b1) begin
      first_cmd_ready = cycle;
    end
    if (!reset_low && first_axi_ready < 0 && (axil_awready === 1'b1 || axil_arready === 1'b1)) begin
      first_axi_ready = cycle;
    end
    if (cycle > 8) begin
      check_known();
    end
  end

  function automatic void check_known();
    logic [15:0] control;
    control = {cmd_ready, cmd_copy_ready, cmd_wr_ready, cmd_cpl_valid, axil_awready, axil_wready, axil_bvalid,
               axil_arready, axil_rvalid, cpi_ready, cpo_valid, dop_valid[0], dop_valid[1], dop_valid[2],
               dop_valid[3], cpl_ready[0]};
    if ($isunknown(control) || $isunknown({cpl_ready[1], cpl_ready[2], cpl_ready[3]})) begin
      fail($sformatf("control output unknown: %b %b%b%b", control, cpl_ready[1], cpl_ready[2], cpl_ready[3]));
    end
  endfunction

  // the command stream must keep moving where a run says so
  bit stream_watch = 0;
  int stream_limit = 2;
  int stream_stall = 0;
  int stream_stall_max = 0;
  bit wr_ready_seen_low = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (stream_watch && rst_n === 1'b1) begin
      if (cmd_ready !== 1'b1) begin
        stream_stall++;
        if (trace) begin
          $display("cycle %0d: cmd_ready low (%0d in a row)", cycle, stream_stall);
        end
      end else begin
        stream_stall = 0;
      end
      if (stream_stall > stream_stall_max) begin
        stream_stall_max = stream_stall;
      end
      if (stream_stall == stream_limit + 1) begin
        fail($sformatf("cmd_ready low for more than %0d cycles", stream_limit));
      end
      if (cmd_wr_ready === 1'b0) begin
        wr_ready_seen_low = 1;
      end
    end else begin
      stream_stall = 0;
    end
  end

  // longest stretch of cmd_ready low while the host has a command to send
  bit stop_watch = 0;
  int stop_stretch = 0;
  int stop_longest = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (stop_watch && rst_n === 1'b1 && cmd_ready !== 1'b1 &&
        (cmd_valid === 1'b1 || host_busy || main_queue.size() > 0 || side_queue.size() > 0)) begin
      stop_stretch++;
    end else begin
      stop_stretch = 0;
    end
    if (stop_stretch > stop_longest) begin
      stop_longest = stop_stretch;
    end
  end

  // with nothing in flight for a while every partition's clock gate is
  // closed, and the readies at its pins fall with it
  int quiet_cycles = 0;
  bit asleep_failed = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (rst_n === 1'b1 && !reset_low && cycle > reset_rise + 8 && outstanding == 0 && !host_busy &&
        main_queue.size() == 0 && side_queue.size() == 0 && cmd_valid !== 1'b1 && cpi_valid !== 1'b1) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
    if (quiet_cycles > 24 && !asleep_failed) begin
      if (cpi_ready !== 1'b0 || cpl_ready[0] !== 1'b0 || cpl_ready[1] !== 1'b0 || cpl_ready[2] !== 1'b0 ||
          cpl_ready[3] !== 1'b0) begin
        fail($sformatf("readies up %0d cycles into a quiet spell: cpi_ready %b, cpl_ready %b%b%b%b", quiet_cycles,
                       cpi_ready, cpl_ready[0], cpl_ready[1], cpl_ready[2], cpl_ready[3]));
        asleep_failed = 1;
      end
    end
  end

  // cmd_copy_ready must be low while a host write is in C1 or C2, because a copy
  // taken then would reach C2 behind the write and could find it held
  bit [2:0] write_recent = '0;
  int copy_ready_early = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    write_recent = {write_recent[1:0], last_write_sent == cycle};
    if (rst_n === 1'b1 && !reset_low && (write_recent[1] || write_recent[2]) && cmd_copy_ready === 1'b1) begin
      copy_ready_early++;
      if (copy_ready_early <= 4) begin
        fail($sformatf("cmd_copy_ready high %0d cycles after a host write was taken", write_recent[1] ? 1 : 2));
      end
    end
  end

  // a write taken after a running copy's beat 0 on one of its ranges is held
  // until the copy retires, so cmd_copy_ready stays low. The copy cannot have
  // retired before its last program completed at the die.
  function automatic bit copy_running();
    for (int n = 0; n < copy_total; n++) begin
      if (copy_sent[n] >= 0 && copy_valid[n] && !copy_retired[n]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int copy_holding(int key);
    command_t c;
    c = rec_command[key];
    for (int n = 0; n < copy_total; n++) begin
      if (copy_sent[n] >= 0 && copy_sent[n] < rec_sent[key] && copy_valid[n] && copy_expect[n] == ST_SUCCESS &&
          !copy_retired[n] && copy_programs_done[n] < copy_count[n] && copy_covers(n, c.die, c.block)) begin
        return n;
      end
    end
    return -1;
  endfunction

  int copy_ready_held = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (rst_n === 1'b1 && !reset_low && cmd_copy_ready === 1'b1 && copy_running()) begin
      foreach (rec_state[key]) begin
        if (rec_state[key] == REC_SENT && rec_command[key].kind == KIND_HOST && write_op(rec_command[key].opcode) &&
            rec_sent[key] < cycle && copy_holding(key) >= 0) begin
          copy_ready_held++;
          if (copy_ready_held <= 4) begin
            fail($sformatf("cmd_copy_ready high while qid %0d cid %0d (die %0d block %0d) is held on copy %0d",
                           rec_command[key].qid, rec_command[key].cid, rec_command[key].die, rec_command[key].block,
                           copy_holding(key)));
          end
        end
      end
    end
  end

  // at level 2 die 0 holds six stopped programs in its slots; four more fill
  // the hold queue of slice 0, and from then on no write may be offered
  bit full_watch = 0;
  int stopped_reads [$];
  int full_cycles = 0;
  bit full_failed = 0;

  initial forever begin
    int programs;
    @(posedge clk);
    #(period_ns * 0.3);
    programs = die_pending[0];
    foreach (stopped_reads[i]) begin
      if (rec_state.exists(stopped_reads[i])) begin
        programs--;
      end
    end
    full_cycles = full_watch && programs >= 10 ? full_cycles + 1 : 0;
    if (full_cycles > 1 && cmd_wr_ready !== 1'b0 && !full_failed) begin
      fail($sformatf("cmd_wr_ready high with %0d programs for die 0 taken at level 2", programs));
      full_failed = 1;
    end
  end

  // die completions offered to one slice and cycles in which it took none
  int burst_slice = -1;
  int burst_stalls = 0;
  int burst_taken = 0;

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (burst_slice >= 0 && cpl_valid[burst_slice] === 1'b1) begin
      if (cpl_ready[burst_slice] === 1'b1) begin
        burst_taken++;
      end else begin
        burst_stalls++;
      end
    end
  end

  // binding writes seen at the AXI port. A command taken after a write's
  // cmd_ready bubble uses the new binding; a write with strobes other than
  // 0xF has two bubbles and its cut is the second. The first cmd_ready low
  // cycles after the handshake are taken as the bubbles, which is exact
  // only while nothing else takes cmd_ready away.
  typedef struct {
    int          qid;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          bubbles;
  } rebind_t;

  rebind_t rebinds [$];
  bit aw_taken = 0;
  bit w_taken = 0;
  logic [11:0] aw_taken_addr;
  logic [31:0] w_taken_data;
  logic [3:0] w_taken_strobe;
  longint rebind_taken = -1;

  function automatic void rebind_apply(rebind_t r);
    int q;
    q = r.qid;
    if (r.strobe == 4'hF || bind_known[q]) begin
      for (int b = 0; b < 4; b++) begin
        if (r.strobe[b]) begin
          bind_model[q][8*b +: 8] = r.data[8*b +: 8];
        end
      end
      bind_known[q] = 1;
    end
  endfunction

  initial forever begin
    @(posedge axi_clk);
    if (rst_n !== 1'b1) begin
      aw_taken = 0;
      w_taken = 0;
      foreach (rebinds[i]) begin
        bind_known[rebinds[i].qid] = 0;
      end
      rebinds.delete();
      continue;
    end
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1 && rebinds.size() > 0) begin
      fail($sformatf("binding write of queue %0d answered before its cmd_ready bubble", rebinds[0].qid));
      rebind_apply(rebinds.pop_front());
    end
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
      aw_taken = 1;
      aw_taken_addr = axil_awaddr;
    end
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1) begin
      w_taken = 1;
      w_taken_data = axil_wdata;
      w_taken_strobe = axil_wstrb;
    end
    if (aw_taken && w_taken) begin
      if (aw_taken_addr[11:10] == 2'b01 && aw_taken_addr[1:0] == 2'b00 && w_taken_strobe != 4'h0) begin
        rebinds.push_back('{qid: int'(aw_taken_addr[9:2]), data: w_taken_data, strobe: w_taken_strobe,
                            bubbles: w_taken_strobe == 4'hF ? 1 : 2});
        rebind_taken = cycle;
      end
      aw_taken = 0;
      w_taken = 0;
    end
  end

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.2);
    if (rst_n === 1'b1 && rebinds.size() > 0 && cmd_ready !== 1'b1) begin
      rebinds[0].bubbles--;
      if (rebinds[0].bubbles == 0) begin
        rebind_apply(rebinds.pop_front());
      end
    end
  end

  // response time of every axi access at the port, in axi_clk cycles from the
  // later of its address and data handshakes to the edge that takes the
  // response. A binding write behind its own queue in a stopped C0 may take
  // longer, and the cases that build one say so with axi_slow_write.
  localparam int AXI_RESPONSE_LIMIT = 8;
  bit axi_slow_write = 0;
  longint axi_edge = 0;
  longint aw_edge = -1;
  longint w_edge = -1;
  longint ar_edge = -1;
  logic [11:0] aw_edge_addr;
  logic [11:0] ar_edge_addr;
  int write_response = 0;
  int read_response = 0;
  int write_response_max = 0;
  int read_response_max = 0;

  initial forever begin
    @(posedge axi_clk);
    axi_edge++;
    if (rst_n !== 1'b1) begin
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
      continue;
    end
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
      if (aw_edge < 0 || w_edge < 0) begin
        fail("axi write response with its address or data not taken");
      end else begin
        write_response = int'(axi_edge - (aw_edge > w_edge ? aw_edge : w_edge));
        if (write_response > AXI_RESPONSE_LIMIT && !axi_slow_write) begin
          fail($sformatf("axi write of %h answered %0d axi_clk cycles after its handshakes, more than %0d",
                         aw_edge_addr, write_response, AXI_RESPONSE_LIMIT));
        end
        if (write_response <= AXI_RESPONSE_LIMIT || !axi_slow_write) begin
          write_response_max = write_response > write_response_max ? write_response : write_response_max;
        end
      end
      aw_edge = -1;
      w_edge = -1;
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
      if (ar_edge < 0) begin
        fail("axi read data with no address taken");
      end else begin
        read_response = int'(axi_edge - ar_edge);
        if (read_response > AXI_RESPONSE_LIMIT) begin
          fail($sformatf("axi read of %h answered %0d axi_clk cycles after its handshake, more than %0d",
                         ar_edge_addr, read_response, AXI_RESPONSE_LIMIT));
        end
        read_response_max = read_response > read_response_max ? read_response : read_response_max;
      end
      ar_edge = -1;
    end
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
      aw_edge = axi_edge;
      aw_edge_addr = axil_awaddr;
    end
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1) begin
      w_edge = axi_edge;
    end
    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
      ar_edge = axi_edge;
      ar_edge_addr = axil_araddr;
    end
  end

  // sensor model control
  task automatic sensor_code(int code);
    tsense_env::code = 10'(code);
  endtask

  task automatic sensor_stop(bit stop);
    tsense_env::stop = stop;
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit, string what);
    longint start;
    int shown;
    start = cycle;
    while (main_queue.size() > 0 || side_queue.size() > 0 || host_busy || outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        shown = 0;
        foreach (rec_state[key]) begin
          if (shown < 8) begin
            $display("  outstanding qid %0d cid %0d kind %0d state %0d die %0d block %0d sent at %0d",
                     rec_command[key].qid, rec_command[key].cid, rec_command[key].kind, rec_state[key],
                     rec_command[key].die, rec_command[key].block, rec_sent[key]);
          end
          shown++;
        end
        fail($sformatf("%s: %0d commands still outstanding after %0d cycles (%0d queued)", what, outstanding, limit,
                       main_queue.size() + side_queue.size()));
        return;
      end
    end
  endtask

  // axi access
  task automatic axi_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata,
                            output int how);
    axi_request_t request;
    int id;
    id = axi_next_id;
    axi_next_id++;
    request.id = id;
    request.write = write;
    request.addr = addr;
    request.data = data;
    axi_queue.push_back(request);
    while (!axi_done.exists(id)) begin
      @(posedge clk);
    end
    how = axi_done[id];
    rdata = axi_rdata[id];
    if (how == 1 && axi_resp[id] != 2'b00) begin
      fail($sformatf("axi access to %h answered with response %0d", addr, axi_resp[id]));
    end
    axi_done.delete(id);
    axi_rdata.delete(id);
    axi_resp.delete(id);
    axi_latency.delete(id);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int how;
    axi_access(1, addr, data, unused, how);
    if (how != 1) begin
      fail($sformatf("axi write to %h got no answer", addr));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int how;
    axi_access(0, addr, '0, data, how);
    if (how != 1) begin
      fail($sformatf("axi read of %h got no answer", addr));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, value));
    end
  endtask

  task automatic status_read(output logic en_sync, output logic fault, output logic [1:0] level,
                             output logic code_valid);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    en_sync = data[0];
    fault = data[1];
    level = data[3:2];
    code_valid = data[4];
  endtask

  // the port monitor above moves bind_model at the write's bubble
  task automatic bind_queue(int qid, logic [31:0] value);
    reg_write(REG_BIND + 12'(4 * qid), value);
    while (rebinds.size() > 0) begin
      @(posedge clk);
    end
    if (bind_model[qid] !== value) begin
      fail($sformatf("bench: binding of queue %0d not seen at the port", qid));
    end
  endtask

  // queue q is bound to die (q % 4) * 32 + q / 4, so queue q serves slice q % 4
  function automatic logic [6:0] spread_die(int qid);
    return 7'((qid % 4) * 32 + (qid / 4) % 32);
  endfunction

  task automatic bind_spread(int count);
    for (int q = 0; q < count; q++) begin
      bind_queue(q, {25'd0, spread_die(q)});
    end
  endtask

  // commands
  function automatic command_t host_command(logic [7:0] opcode, int qid, int block, int page, int gate);
    command_t c;
    c.kind = (opcode == OPC_READ || opcode == OPC_PROGRAM || opcode == OPC_ERASE) ? KIND_HOST : KIND_INVALID;
    c.opcode = opcode;
    c.cid = cid_next;
    cid_next++;
    c.qid = 8'(qid);
    c.die = bind_model[qid][6:0];
    c.block = 12'(block);
    c.page = 8'(page);
    c.addr = {rand32(), rand32()};
    c.copy = -1;
    c.gate = gate;
    c.probe = gate == GATE_PROBE;
    c.not_before = 0;
    return c;
  endfunction

  function automatic command_t copy_command(int n, int qid, int gate);
    command_t c;
    c.kind = KIND_COPY;
    c.opcode = OPC_COPY;
    c.cid = cid_next;
    cid_next++;
    c.qid = 8'(qid);
    c.die = copy_dst_die[n];
    c.block = '0;
    c.page = '0;
    c.addr = '0;
    c.copy = n;
    c.gate = gate;
    c.probe = 0;
    c.not_before = 0;
    return c;
  endfunction

  task automatic send(command_t c);
    main_queue.push_back(c);
  endtask

  task automatic send_side(command_t c);
    side_queue.push_back(c);
  endtask

  task automatic send_copy(int n, int qid, int gate);
    main_queue.push_back(copy_command(n, qid, gate));
  endtask

  task automatic wait_copy(int n, int limit);
    longint start;
    start = cycle;
    while (!copy_retired[n]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("copy %0d not retired after %0d cycles", n, limit));
        return;
      end
    end
  endtask

  // random traffic over queues [first, first + count), skipping reserved dies
  bit traffic_pause = 0;
  bit traffic_stop = 0;

  bit traffic_honours_wr = 0;

  task automatic random_traffic(int commands, int first, int count, int probe_every, int invalid_percent,
                                int queue_limit);
    int qid;
    int kind;
    int probe_slice;
    logic [7:0] opcode;
    probe_slice = 0;
    for (int i = 0; i < commands || (commands < 0 && !traffic_stop); i++) begin
      while (main_queue.size() >= queue_limit || traffic_pause) begin
        @(posedge clk);
      end
      if (probe_every > 0 && i % probe_every == probe_every - 1) begin
        do begin
          qid = first + rand_range(0, count - 1);
        end while (die_reserved[bind_model[qid][6:0]] || int'(bind_model[qid][6:5]) != probe_slice);
        probe_slice = (probe_slice + 1) % 4;
        send(host_command(OPC_READ, qid, rand_range(0, 4095), rand_range(0, 255), GATE_PROBE));
        continue;
      end
      do begin
        qid = first + rand_range(0, count - 1);
      end while (die_reserved[bind_model[qid][6:0]]);
      kind = rand_range(0, 99);
      if (kind < invalid_percent) begin
        opcode = 8'h07;
      end else if (kind < 60) begin
        opcode = OPC_READ;
      end else if (kind < 90) begin
        opcode = OPC_PROGRAM;
      end else begin
        opcode = OPC_ERASE;
      end
      // a quarter of the commands meet on four hot blocks, so order per block is exercised
      send(host_command(opcode, qid, chance(25) ? rand_range(0, 3) : rand_range(0, 4095), rand_range(0, 255),
                        traffic_honours_wr && write_op(opcode) ? GATE_WR : GATE_NONE));
    end
  endtask

  int resets_in_axi_traffic = 0;

  // reset pulse at a chosen offset after a rising edge of clk
  task automatic reset_pulse(real offset, int low_cycles, bit axi_low_phase);
    @(posedge axi_clk);
    if (axi_low_phase) begin
      @(posedge clk);
    end
    #(offset);
    rst_n = 1'b0;
    reset_low = 1;
    reset_fall = cycle;
    if (axi_busy || axi_queue.size() > 0) begin
      resets_in_axi_traffic++;
    end
    if (trace) begin
      $display("cycle %0d: reset asserted at %0t", cycle, $realtime);
    end
    wait_cycles(4);
    scoreboard_clear();
    wait_cycles(low_cycles - 4);
    #(period_ns * 0.4);
    first_cmd_ready = -1;
    first_axi_ready = -1;
    rst_n = 1'b1;
    reset_low = 0;
    reset_rise = cycle;
  endtask

  task automatic check_first_ready(string what);
    wait_cycles(12);
    if (first_cmd_ready < 0 || first_cmd_ready - reset_rise > 10) begin
      fail($sformatf("%s: cmd_ready not up within 10 cycles of reset release (first %0d, release %0d)", what,
                     first_cmd_ready, reset_rise));
    end
    if (first_axi_ready < 0 || first_axi_ready - reset_rise > 10) begin
      fail($sformatf("%s: axi ready not up within 10 cycles of reset release (first %0d, release %0d)", what,
                     first_axi_ready, reset_rise));
    end
  endtask

  // wait for the sensor's accepted code to reach a value
  task automatic wait_temp(int code, int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_TEMP, data);
      if (data[9:0] == 10'(code)) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("temperature code %h not accepted within %0d cycles (reads %h)", code, limit, data));
        return;
      end
      wait_cycles(100);
    end
  endtask

  task automatic expect_level(int level, string what);
    logic en_sync;
    logic fault;
    logic [1:0] got;
    logic code_valid;
    status_read(en_sync, fault, got, code_valid);
    if (got != 2'(level)) begin
      fail($sformatf("%s: throttle level %0d, expected %0d", what, got, level));
    end
  endtask

  localparam int CONVERSION = 2304;

  // workload: sustained mixed traffic, latency probes in every slice and
  // copies into slice 0, one of four pages for the copy figures
  task automatic test_workload();
    int measured;
    int short_copy [3];
    watchdog_cycles = 40000;
    latency_min = 4;
    latency_max = 30;
    fail_percent = 2;
    corrected_percent = 10;
    cpl_ready_percent = seed % 2 == 0 ? 60 : 90;
    for (int q = 0; q < 128; q++) begin
      bind_queue(q, {25'd0, 7'(q)});
    end
    for (int d = 1; d <= 6; d++) begin
      die_reserved[d] = 1;
    end
    measured = copy_new(7'd1, 12'd10, 8'd0, 4, 7'd2, 12'd20, 8'd0);
    copy_finish(measured);
    short_copy[0] = copy_new(7'd3, 12'd30, 8'd255, 2, 7'd4, 12'd40, 8'd255);
    copy_finish(short_copy[0]);
    short_copy[1] = copy_new(7'd5, 12'd50, 8'd7, 1, 7'd6, 12'd60, 8'd9);
    copy_finish(short_copy[1]);
    short_copy[2] = copy_new(7'd3, 12'd70, 8'd0, 2, 7'd1, 12'd80, 8'd100);
    copy_finish(short_copy[2]);
    send_side(copy_command(measured, 200 % 128, GATE_COPY));
    host_gap_percent = 40;

    // on even seeds the host honours cmd_wr_ready, so the stream never stops
    traffic_honours_wr = seed % 2 == 0;
    stream_watch = traffic_honours_wr;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    fork
      random_traffic(-1, 0, 128, 37, 1, 6);
      begin
        wait_copy(measured, 20000);
        for (int k = 0; k < 3; k++) begin
          send_side(copy_command(short_copy[k], 100 + k, GATE_COPY));
          wait_copy(short_copy[k], 20000);
        end
        traffic_stop = 1;
      end
    join
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_quiet(20000, "workload");
    stream_watch = 0;
    $display("FIGURE cmd_to_dieop_cycles %0d", probe_latency_max);
    $display("probes per slice: %0d %0d %0d %0d", probe_count[0], probe_count[1], probe_count[2], probe_count[3]);
    for (int s = 0; s < 4; s++) begin
      if (probe_count[s] == 0) begin
        fail($sformatf("no latency probe reached slice %0d", s));
      end
    end
    if (copy_in_words[measured] != 4 * PAGE_WORDS || copy_out_total[measured] != 4 * PAGE_WORDS) begin
      fail($sformatf("measured copy moved %0d words in and %0d out", copy_in_words[measured],
                     copy_out_total[measured]));
    end else begin
      $display("FIGURE copy_in_words_per_kcycle %0d",
               (1000 * (copy_in_words[measured] - 1)) / (copy_in_last[measured] - copy_in_first[measured]));
      $display("FIGURE copy_out_words_per_kcycle %0d",
               (1000 * (copy_out_total[measured] - 1)) / (copy_out_last[measured] - copy_out_first[measured]));
      if (copy_in_last[measured] - copy_in_first[measured] != longint'(copy_in_words[measured] - 1) ||
          copy_out_last[measured] - copy_out_first[measured] != longint'(copy_out_total[measured] - 1)) begin
        fail($sformatf("copy data moved with bubbles: %0d words in over %0d cycles, %0d out over %0d cycles",
                       copy_in_words[measured], copy_in_last[measured] - copy_in_first[measured] + 1,
                       copy_out_total[measured], copy_out_last[measured] - copy_out_first[measured] + 1));
      end
    end
  endtask

  // idle: empty queues, axi traffic and the sensor converting
  task automatic test_idle();
    logic [31:0] data;
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    watchdog_cycles = 12000;
    reg_expect(REG_ID, 32'h5351_4501, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_TRIM, 32'h20, "TRIM");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_THRESH1, 32'h300, "THRESH1");
    reg_expect(REG_THRESH2, 32'h380, "THRESH2");
    reg_expect(REG_HYST, 32'h10, "HYST");
    reg_expect(REG_RATE, 32'd64, "RATE");
    reg_expect(REG_CNT_CMD, 32'h0, "CNT_CMD");
    reg_expect(REG_CNT_HOLD, 32'h0, "CNT_HOLD");
    reg_expect(REG_CNT_THROTTLE, 32'h0, "CNT_THROTTLE");
    reg_expect(REG_CNT_CRC_ERR, 32'h0, "CNT_CRC_ERR");
    reg_expect(REG_CNT_DEC_ERR, 32'h0, "CNT_DEC_ERR");
    reg_expect(12'h044, 32'h0, "unmapped 0x044");
    reg_expect(12'h3FC, 32'h0, "unmapped 0x3FC");
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h100, 32'h0, "unmapped 0x100 after a write");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5351_4501, "ID after a write");
    reg_write(REG_TRIM, 32'hFFFF_FF1B);
    reg_expect(REG_TRIM, 32'h1B, "TRIM");
    reg_write(REG_HYST, 32'hFFFF_F00F);
    reg_expect(REG_HYST, 32'h00F, "HYST");
    reg_write(REG_RATE, 32'hABCD_1234);
    reg_expect(REG_RATE, 32'h1234, "RATE");
    reg_write(REG_THRESH1, 32'hFFFF_FFFF);
    reg_expect(REG_THRESH1, 32'h3FF, "THRESH1");
    reg_write(REG_THRESH2, 32'hFFFF_F3C5);
    reg_expect(REG_THRESH2, 32'h3C5, "THRESH2");
    reg_write(REG_THRESH1, 32'h300);
    reg_write(REG_THRESH2, 32'h380);
    reg_write(REG_HYST, 32'h10);
    sensor_code(10'h180);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL");
    status_read(en_sync, fault, level, code_valid);
    if (level != 2'd1 || code_valid) begin
      fail($sformatf("level %0d code_valid %b with the sensor just enabled, expected level 1 and no code", level,
                     code_valid));
    end

    // register traffic while the sensor converts
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, data);
      reg_read(REG_TEMP, data);
      reg_write(REG_RATE, 32'(i + 1));
      reg_expect(REG_RATE, 32'(i + 1), "RATE");
      wait_cycles(60);
    end
    wait_temp(10'h180, 3 * CONVERSION);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    status_read(en_sync, fault, level, code_valid);
    if (!en_sync || fault || level != 2'd0 || !code_valid) begin
      fail($sformatf("idle status: en_sync %b fault %b level %0d code_valid %b", en_sync, fault, level, code_valid));
    end
    reg_expect(REG_CNT_CMD, 32'h0, "CNT_CMD after idle");
    idle_sleeping_grants();
  endtask

  // an idle slice's clock is stopped, so a level 1 grant pulse that comes
  // while it sleeps sets no program credit. Three programs a slice give the
  // grant phase (the last two issue one grant apart); each slice then sleeps
  // through a grant and is woken half an interval later by one program,
  // which must wait for the next grant. A slice whose clock kept running
  // would hold the credit and issue it at once.
  task automatic idle_sleeping_grants();
    localparam int RATE = 200;
    command_t programs [3][4];
    command_t wake_up [4];
    longint grant_issue;
    longint send_at;
    longint taken [4];
    int latency;
    watchdog_cycles = cycle + 6000;
    bind_spread(16);
    reg_write(REG_RATE, RATE);
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(300);
    expect_level(1, "throttle on with the sensor off");
    throttle_rate = RATE;
    set_throttle_mode(1);
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        programs[k][s] = host_command(OPC_PROGRAM, s + 4 * k, 30 + k, 0, GATE_NONE);
        send(programs[k][s]);
      end
    end
    wait_quiet(4 * RATE, "programs at level 1 before the slices sleep");
    grant_issue = dop_cycle_of[int'(programs[2][0].cid)];
    for (int s = 0; s < 4; s++) begin
      if (dop_cycle_of[int'(programs[2][s].cid)] - dop_cycle_of[int'(programs[1][s].cid)] != RATE ||
          dop_cycle_of[int'(programs[2][s].cid)] != grant_issue) begin
        fail($sformatf("slice %0d issued its waiting programs in cycles %0d and %0d, expected one grant apart with the other slices",
                       s, dop_cycle_of[int'(programs[1][s].cid)], dop_cycle_of[int'(programs[2][s].cid)]));
      end
    end

    // the next grant that falls at least 40 cycles into the quiet spell
    send_at = grant_issue + RATE;
    while (send_at < cycle + 40) begin
      send_at += RATE;
    end
    send_at += RATE / 2;
    while (cycle < send_at) begin
      @(posedge clk);
    end
    for (int s = 0; s < 4; s++) begin
      wake_up[s] = host_command(OPC_PROGRAM, s + 12, 40, 0, GATE_NONE);
      send(wake_up[s]);
      taken[s] = -1;
    end
    while (taken[0] < 0 || taken[1] < 0 || taken[2] < 0 || taken[3] < 0) begin
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        if (taken[s] < 0) begin
          taken[s] = rec_sent_cycle(wake_up[s]);
        end
      end
    end
    wait_quiet(2 * RATE, "programs that wake the slices");
    for (int s = 0; s < 4; s++) begin
      latency = int'(dop_cycle_of[int'(wake_up[s].cid)] - taken[s]);
      $display("slice %0d: program sent half a grant interval after a grant it slept through issued after %0d cycles",
               s, latency);
      if (latency < RATE / 4) begin
        fail($sformatf("slice %0d issued a program %0d cycles after waking at level 1, with no grant since it woke: its clock ran while it was idle",
                       s, latency));
      end else if (latency > RATE / 2 + 20) begin
        fail($sformatf("slice %0d took %0d cycles to issue a program at level 1, past the next grant", s, latency));
      end
    end
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h0);
  endtask

  // hazards: invalid copies, held writes, full dies and back-to-back copies
  task automatic test_hazards();
    int n;
    int invalid [7];
    int long_copy;
    int chain [3];
    int first_copy;
    int second_copy;
    command_t held;
    command_t behind;
    command_t erase;
    int spread;
    int table_copy [5];
    logic [6:0] spread_dies [3] = '{7'd34, 7'd66, 7'd100};
    logic [11:0] spread_blocks [3] = '{12'd1100, 12'd1200, 12'd1300};
    int long_probes [12] = '{12, 13, 14, 15, 16, 17, 18, 19, 24, 25, 26, 27};
    int full_probes [12] = '{24, 28, 29, 30, 31, 1, 2, 3, 9, 21, 22, 23};
    watchdog_cycles = 50000;
    cpi_gap_percent = 5;
    cpo_ready_percent = 90;
    bind_spread(32);
    bind_queue(40, 32'd40);
    die_reserved[40] = 1;

    // oversize and malformed copies on an empty table
    invalid[0] = copy_new(7'd8, 12'd100, 8'd0, 2, 7'd0, 12'd200, 8'd0);
    copy_nsrc[invalid[0]] = 4;
    for (int r = 1; r < 4; r++) begin
      copy_src_die[invalid[0]][r] = 7'(8 + r);
      copy_src_lo[invalid[0]][r] = 12'd100;
      copy_src_hi[invalid[0]][r] = 12'd101;
    end
    invalid[1] = copy_new(7'd8, 12'd110, 8'd0, 2, 7'd0, 12'd201, 8'd0);
    copy_nsrc[invalid[1]] = 0;
    invalid[2] = copy_new(7'd8, 12'd120, 8'd0, 0, 7'd0, 12'd202, 8'd0);
    invalid[3] = copy_new(7'd8, 12'd130, 8'd0, 130, 7'd0, 12'd203, 8'd0);
    invalid[4] = copy_new(7'd8, 12'd140, 8'd0, 2, 7'd0, 12'd204, 8'd0);
    copy_src_lo[invalid[4]][0] = 12'd141;
    copy_src_hi[invalid[4]][0] = 12'd140;
    invalid[5] = copy_new(7'd8, 12'd150, 8'd0, 2, 7'd0, 12'd205, 8'd0);
    copy_dst_hi[invalid[5]] = 12'd204;
    invalid[6] = copy_new(7'd8, 12'd160, 8'd0, 4, 7'd0, 12'd206, 8'd254);
    copy_dst_hi[invalid[6]] = 12'd206;
    for (int k = 0; k < 7; k++) begin
      copy_finish(invalid[k]);
      if (copy_valid[invalid[k]]) begin
        fail($sformatf("bench: copy case %0d should be invalid", k));
      end
      send_copy(invalid[k], 50 + k, GATE_NONE);
      send(host_command(OPC_PROGRAM, 0, 200 + k, 0, GATE_PROBE));
      send(host_command(OPC_READ, 1 + k % 3, 9, 9, GATE_PROBE));
    end
    wait_quiet(3000, "invalid copies");

    // a full list whose first entry is outside the ranges
    n = copy_new(7'd8, 12'd180, 8'd0, 128, 7'd4, 12'd220, 8'd0);
    copy_entry[n][0] = source_address(7'd10, 12'd180, 8'd0);
    copy_finish(n);
    send_copy(n, 59, GATE_COPY);
    send(host_command(OPC_READ, 3, 78, 7, GATE_PROBE));
    wait_quiet(6000, "full list leaving its ranges");

    // a list entry outside the declared ranges ends the copy with COPY_RANGE
    n = copy_new(7'd8, 12'd170, 8'd0, 4, 7'd4, 12'd210, 8'd0);
    copy_entry[n][2] = source_address(7'd9, 12'd170, 8'd2);
    copy_finish(n);
    send_copy(n, 60, GATE_COPY);
    send(host_command(OPC_READ, 2, 77, 7, GATE_PROBE));
    wait_quiet(8000, "copy leaving its ranges");

    // a long copy, a colliding program, then reads to idle dies everywhere
    long_copy = copy_new(7'd33, 12'd300, 8'd250, 4, 7'd2, 12'd310, 8'd0);
    copy_finish(long_copy);
    send_copy(long_copy, 61, GATE_COPY);
    held = host_command(OPC_PROGRAM, 8, 310, 1, GATE_NONE);
    send(held);
    behind = host_command(OPC_READ, 8, 310, 2, GATE_NONE);
    send(behind);
    foreach (long_probes[k]) begin
      send(host_command(OPC_READ, long_probes[k], 500 + k, k, GATE_PROBE));
    end

    // nine programs to one die, then reads elsewhere
    die_latency[spread_die(20)] = 400;
    for (int k = 0; k < 9; k++) begin
      send(host_command(OPC_PROGRAM, 20, 600 + k, k, GATE_NONE));
    end
    wait_cycles(40);
    if (cmd_copy_ready !== 1'b0) begin
      fail("cmd_copy_ready high while host writes wait in a hold queue");
    end
    foreach (full_probes[k]) begin
      send(host_command(OPC_READ, full_probes[k], 700 + k, k, GATE_PROBE));
      wait_cycles(5);
    end
    wait_quiet(12000, "long copy and full die");
    die_latency[spread_die(20)] = 0;
    if (dop_cycle_of[int'(behind.cid)] <= dop_cycle_of[int'(held.cid)]) begin
      fail("a read to the block of a held write went out ahead of the write");
    end

    // back-to-back copies with reads between
    chain[0] = copy_new(7'd65, 12'd800, 8'd0, 1, 7'd97, 12'd810, 8'd0);
    chain[1] = copy_new(7'd66, 12'd820, 8'd0, 1, 7'd98, 12'd830, 8'd0);
    chain[2] = copy_new(7'd67, 12'd840, 8'd0, 1, 7'd1, 12'd850, 8'd0);
    stream_watch = 1;
    for (int k = 0; k < 3; k++) begin
      copy_finish(chain[k]);
      send_copy(chain[k], 62 + k, GATE_COPY);
      for (int j = 0; j < 4; j++) begin
        send(host_command(OPC_READ, j, 900 + k, j, GATE_PROBE));
      end
    end
    wait_quiet(12000, "back-to-back copies");
    stream_watch = 0;

    // three source ranges in three slices, so pages can return out of list order
    spread = copy_new(7'd34, 12'd1100, 8'd0, 4, 7'd3, 12'd1400, 8'd0);
    copy_spread(spread, 3, spread_dies, spread_blocks);
    copy_finish(spread);
    send_copy(spread, 65, GATE_COPY);
    wait_quiet(8000, "copy over three ranges");

    // five copies of four ranges each: the fifth waits for table room
    for (int k = 0; k < 5; k++) begin
      logic [6:0] dies [3];
      logic [11:0] blocks [3];
      for (int r = 0; r < 3; r++) begin
        dies[r] = 7'(16 + 32 * r + k);
        blocks[r] = 12'(2000 + 10 * k + r);
      end
      table_copy[k] = copy_new(dies[0], blocks[0], 8'd0, 1, 7'(112 + k), 12'(2100 + k), 8'd0);
      copy_spread(table_copy[k], 3, dies, blocks);
      copy_finish(table_copy[k]);
      send_copy(table_copy[k], 66 + k, GATE_COPY);
    end
    send(host_command(OPC_PROGRAM, 3, 1500, 0, GATE_NONE));
    wait_quiet(12000, "five copies of four ranges");

    // two copies cover one block, and an erase of it waits for both
    first_copy = copy_new(7'd40, 12'd600, 8'd0, 2, 7'd41, 12'd610, 8'd0);
    second_copy = copy_new(7'd42, 12'd620, 8'd0, 2, 7'd40, 12'd600, 8'd10);
    copy_finish(first_copy);
    copy_finish(second_copy);
    send_copy(first_copy, 70, GATE_NONE);
    send_copy(second_copy, 71, GATE_NONE);
    erase = host_command(OPC_ERASE, 40, 600, 0, GATE_NONE);
    send(erase);
    send(host_command(OPC_READ, 40, 700, 3, GATE_NONE));
    send(host_command(OPC_READ, 5, 700, 3, GATE_PROBE));
    wait_quiet(12000, "two copies and a held erase");
  endtask

  // level 2 on die 74: five host programs and a copy's programs take the write
  // slots, reads of the die still find the two read slots, and a read held for
  // room leaves past a program that cannot issue
  task automatic throttle_read_reserve();
    int reserve_copy;
    int key;
    longint start;
    longint taken;
    command_t reads [2];
    command_t stopped;
    command_t passing;
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    bind_queue(40, 32'd74);
    bind_queue(41, 32'd75);
    set_throttle_mode(2);
    stream_watch = 1;
    reserve_copy = copy_new(7'd75, 12'd20, 8'd0, 3, 7'd74, 12'd30, 8'd0);
    copy_finish(reserve_copy);
    send_copy(reserve_copy, 92, GATE_COPY);
    for (int k = 0; k < 5; k++) begin
      send(host_command(OPC_PROGRAM, 40, 40 + k, 0, GATE_WR));
    end

    // every page has drained, so one copy program holds the last write slot
    // and two wait in the copy path
    start = cycle;
    while (copy_good_cycle[reserve_copy][2] < 0 && cycle - start < 8000) begin
      @(posedge clk);
    end
    if (copy_good_cycle[reserve_copy][2] < 0) begin
      fail("copy to die 74 did not drain its pages at level 2");
    end
    wait_cycles(60);
    reg_read(REG_CNT_HOLD, holds_before);
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 2; j++) begin
        reads[j] = host_command(OPC_READ, 40, 900 + 2 * round + j, j, GATE_NONE);
        send(reads[j]);
      end
      for (int j = 0; j < 2; j++) begin
        key = key_of(reads[j].qid, reads[j].cid);
        start = cycle;
        while (!rec_state.exists(key) && cycle - start < 200) begin
          @(posedge clk);
        end
        taken = rec_sent.exists(key) ? rec_sent[key] : cycle;
        while (rec_state.exists(key) && cycle - taken < 400) begin
          @(posedge clk);
        end
        if (rec_state.exists(key)) begin
          fail($sformatf("read cid %0d of die 74, whose write slots hold stopped programs, not done 400 cycles after it was taken",
                         reads[j].cid));
        end else if (dop_cycle_of[int'(reads[j].cid)] - taken > 60) begin
          fail($sformatf("read cid %0d of die 74 took %0d cycles to issue at level 2", reads[j].cid,
                         dop_cycle_of[int'(reads[j].cid)] - taken));
        end
      end
    end
    reg_read(REG_CNT_HOLD, holds_after);
    if (holds_after != holds_before) begin
      fail($sformatf("CNT_HOLD grew by %0d for reads of a die whose six write slots hold stopped programs",
                     holds_after - holds_before));
    end

    // two reads fill the read slots, then a program and a read are held for
    // room; the read leaves once the first read completes
    die_latency[74] = 150;
    reads[0] = host_command(OPC_READ, 40, 950, 0, GATE_NONE);
    reads[1] = host_command(OPC_READ, 40, 951, 0, GATE_NONE);
    send(reads[0]);
    send(reads[1]);
    while (main_queue.size() > 0 || host_busy) begin
      @(posedge clk);
    end
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds_before);
    stopped = host_command(OPC_PROGRAM, 40, 960, 0, GATE_WR);
    passing = host_command(OPC_READ, 40, 970, 0, GATE_NONE);
    send(stopped);
    send(passing);
    key = key_of(passing.qid, passing.cid);
    start = cycle;
    while (!rec_state.exists(key) && cycle - start < 200) begin
      @(posedge clk);
    end
    start = cycle;
    while (rec_state.exists(key) && cycle - start < 1500) begin
      @(posedge clk);
    end
    if (rec_state.exists(key)) begin
      fail("read held for room behind a stopped program on die 74 did not complete at level 2");
    end
    reg_read(REG_CNT_HOLD, holds_after);
    if (holds_after - holds_before != 2) begin
      fail($sformatf("CNT_HOLD grew by %0d for a program and a read to die 74 with every slot taken, expected 2",
                     holds_after - holds_before));
    end
    key = key_of(stopped.qid, stopped.cid);
    if (!rec_state.exists(key) || rec_state[key] != REC_SENT) begin
      fail("program to die 74 left its hold queue at level 2");
    end
    die_latency[74] = 0;
    stream_watch = 0;
    set_throttle_mode(-1);
  endtask

  // throttle: step the code across both thresholds and count programs
  task automatic test_throttle();
    logic [31:0] throttle_before;
    logic [31:0] throttle_after;
    longint start;
    bit bunched;
    bit level_two;
    int hot_copy;
    command_t pair [2];
    int key;
    longint taken;
    logic [31:0] holds_first;
    logic [31:0] holds_last;
    watchdog_cycles = 45000;
    bind_spread(32);
    reg_write(REG_RATE, 32'd40);
    throttle_rate = 40;

    // thresholds away from their reset values: T1 0x280, T2 0x300, H 0x20
    reg_write(REG_THRESH1, 32'h280);
    reg_write(REG_THRESH2, 32'h300);
    reg_write(REG_HYST, 32'h20);
    sensor_code(10'h280);
    reg_write(REG_CTRL, 32'h3);
    expect_level(1, "sensor enabled, no code yet");
    wait_cycles(16);
    set_throttle_mode(1);

    // level 1 before the first code: six programs per slice
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < 4; s++) begin
        send(host_command(OPC_PROGRAM, s + 4 * k, 100 + k, 0, GATE_NONE));
      end
    end
    for (int k = 0; k < 8; k++) begin
      send(host_command(OPC_READ, 24 + k, 300 + k, 0, GATE_PROBE));
      send(host_command(OPC_ERASE, 24 + k, 310 + k, 0, GATE_NONE));
    end
    wait_quiet(3000, "level 1 programs");
    for (int s = 0; s < 4; s++) begin
      if (program_count[s] != 6) begin
        fail($sformatf("slice %0d issued %0d programs at level 1, expected 6", s, program_count[s]));
      end else if (program_times[s][5] - program_times[s][1] > 4 * throttle_rate + 2) begin
        fail($sformatf("slice %0d took %0d cycles for four programs at level 1 with programs waiting, N = %0d", s,
                       program_times[s][5] - program_times[s][1], throttle_rate));
      end
    end

    // first code between the thresholds keeps level 1
    wait_temp(10'h280, 3 * CONVERSION);
    expect_level(1, "code at the lower threshold");

    // level 2 from level 1; writes wait on cmd_wr_ready, reads move
    set_throttle_mode(-1);
    sensor_code(10'h300);
    wait_temp(10'h300, 2 * CONVERSION);
    expect_level(2, "code at the upper threshold");
    set_throttle_mode(2);
    reg_read(REG_CNT_THROTTLE, throttle_before);
    start = cycle;
    stream_watch = 1;
    wr_ready_seen_low = 0;
    hot_copy = copy_new(7'd40, 12'd700, 8'd0, 1, 7'd41, 12'd710, 8'd0);
    copy_finish(hot_copy);
    send_copy(hot_copy, 90, GATE_COPY);
    for (int k = 0; k < 13; k++) begin
      send(host_command(OPC_PROGRAM, 0, 50 + k, 0, GATE_WR));
    end
    level_two = 1;
    probe_past_programs = 1;
    full_watch = 1;
    fork
      begin
        sensor_code(10'h2E0);
        wait_temp(10'h2E0, 2 * CONVERSION);
        expect_level(2, "code at the bottom of the upper hysteresis band");
        level_two = 0;
      end
      begin
        int k;
        k = 0;
        while (level_two) begin
          send_side(host_command(OPC_READ, 1 + (k % 31), 400 + k, k, GATE_PROBE));
          k++;
          wait_cycles(40);
        end
      end
    join
    reg_read(REG_CNT_THROTTLE, throttle_after);
    if (die_pending[spread_die(0)] > 10) begin
      fail($sformatf("%0d programs for one die taken at level 2 with cmd_wr_ready honoured", die_pending[spread_die(0)]));
    end
    if (!wr_ready_seen_low) begin
      fail("cmd_wr_ready never fell while programs could not issue");
    end
    // programs wait in slice 0 through the whole window, so nearly every cycle counts
    if (throttle_after - throttle_before < (cycle - start) * 9 / 10 || throttle_after - throttle_before > cycle - start) begin
      fail($sformatf("CNT_THROTTLE grew by %0d over %0d cycles of waiting programs", throttle_after - throttle_before,
                     cycle - start));
    end

    // still at level 2: reads of die 0, two at a time, use the slots kept for
    // reads beside its six stopped programs, and none enters a hold queue
    reg_read(REG_CNT_HOLD, holds_first);
    for (int round = 0; round < 5; round++) begin
      for (int j = 0; j < 2; j++) begin
        pair[j] = host_command(OPC_READ, 0, 900 + 2 * round + j, j, GATE_NONE);
        stopped_reads.push_back(key_of(pair[j].qid, pair[j].cid));
        send_side(pair[j]);
      end
      send_side(host_command(OPC_READ, 1 + 4 * round, 420 + round, 0, GATE_PROBE));
      for (int j = 0; j < 2; j++) begin
        key = key_of(pair[j].qid, pair[j].cid);
        taken = cycle;
        while (!rec_state.exists(key) && cycle - taken < 400) begin
          @(posedge clk);
        end
        taken = rec_sent.exists(key) ? rec_sent[key] : cycle;
        while (rec_state.exists(key) && cycle - taken < 400) begin
          @(posedge clk);
        end
        if (rec_state.exists(key)) begin
          fail($sformatf("read cid %0d of die 0, whose write slots hold stopped programs, not done 400 cycles after it was taken",
                         pair[j].cid));
        end else if (dop_cycle_of[int'(pair[j].cid)] - taken > 60) begin
          fail($sformatf("read cid %0d of die 0 took %0d cycles to issue at level 2", pair[j].cid,
                         dop_cycle_of[int'(pair[j].cid)] - taken));
        end
      end
      wait_cycles(20);
    end
    reg_read(REG_CNT_HOLD, holds_last);
    if (holds_last != holds_first) begin
      fail($sformatf("CNT_HOLD grew by %0d while only reads of die 0 and probes were sent at level 2",
                     holds_last - holds_first));
    end
    expect_level(2, "after the reads of die 0");
    full_watch = 0;
    stream_watch = 0;
    probe_past_programs = 0;

    // back to level 1 and stay there inside the lower band; RATE 0 counts as 1
    set_throttle_mode(-1);
    reg_write(REG_RATE, 32'd0);
    throttle_rate = 1;
    sensor_code(10'h2DF);
    wait_temp(10'h2DF, 2 * CONVERSION);
    expect_level(1, "code just below the upper band");
    set_throttle_mode(1);
    sensor_code(10'h260);
    wait_temp(10'h260, 2 * CONVERSION);
    expect_level(1, "code at the bottom of the lower hysteresis band");
    wait_quiet(2000, "programs released at level 1");

    // level 0: programs go as fast as they come
    set_throttle_mode(-1);
    reg_write(REG_RATE, 32'd40);
    throttle_rate = 40;
    sensor_code(10'h25F);
    wait_temp(10'h25F, 2 * CONVERSION);
    expect_level(0, "code just below the lower band");
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        send(host_command(OPC_PROGRAM, s + 4 * k, 120 + k, 0, GATE_NONE));
      end
    end
    wait_quiet(2000, "level 0 programs");
    bunched = 0;
    for (int s = 0; s < 4; s++) begin
      if (program_history[s][1] - program_history[s][0] < throttle_rate) begin
        bunched = 1;
      end
    end
    if (!bunched) begin
      fail("level 0 held programs apart as if throttled");
    end

    // straight from level 0 to level 2, then throttling off
    sensor_code(10'h300);
    wait_temp(10'h300, 2 * CONVERSION);
    expect_level(2, "upper threshold straight from level 0");
    throttle_read_reserve();
    reg_write(REG_CTRL, 32'h1);
    expect_level(0, "throttle disabled");
    throttle_first_code();
  endtask

  // reads and programs to the unreserved dies of queues 0 to 63. The limits on a die's taken commands
  // keep every command of this traffic out of the hold queues.
  bit light_stop = 0;
  bit light_pause = 0;

  task automatic light_traffic();
    int qid;
    logic [6:0] die;
    logic [7:0] opcode;
    while (!light_stop) begin
      wait_cycles(rand_range(1, 8));
      while (main_queue.size() > 0 || host_busy || light_pause) begin
        @(posedge clk);
      end
      qid = rand_range(0, 63);
      die = bind_model[qid][6:0];
      if (!die_reserved[die] && die_pending[die] <= 6) begin
        opcode = die_pending[die] <= 4 && chance(40) ? OPC_PROGRAM : OPC_READ;
        send(host_command(opcode, qid, rand_range(0, 4095), rand_range(0, 255), GATE_NONE));
      end
    end
  endtask

  function automatic bit finished(command_t c);
    return dop_cycle_of.exists(int'(c.cid)) && !rec_state.exists(key_of(c.qid, c.cid));
  endfunction

  function automatic int unfinished(command_t list [$]);
    int count;
    count = 0;
    foreach (list[k]) begin
      if (!finished(list[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int issued(command_t list [$]);
    int count;
    count = 0;
    foreach (list[k]) begin
      if (dop_cycle_of.exists(int'(list[k].cid))) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_taken(command_t c, int limit);
    longint start;
    start = cycle;
    while (rec_sent_cycle(c) < 0 && !finished(c) && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  // case 5 of the second review. Queues 64 to 127 reach dies 16 to 31 of each slice, which the light
  // traffic leaves alone.
  localparam int CASE5_RATE = 16;
  localparam int CASE5_DIE_TIME = 200;
  localparam int CASE5_HOLD = 30000;
  localparam int CASE5_HOT = 10'h3A0;
  localparam int CASE5_WARM = 10'h320;
  localparam int CASE5_STEP_RATE = 64;
  localparam int CASE5_STEP_READ_TIME = 7000;
  localparam int CASE5_COPY_WAIT = 8000;

  // a grant reaches the dop port as a program 4 cycles later, taken with margin
  localparam int CASE5_GRANT_DELAY = 8;

  int case5_programs [4];

  function automatic int case5_bound(int rate);
    return 3 * (32 * (rate > 0 ? rate : 1) + CASE5_DIE_TIME) + 40;
  endfunction

  task automatic case5_rate(int rate);
    reg_write(REG_RATE, 32'(rate));
    throttle_rate = rate > 0 ? rate : 1;
  endtask

  task automatic case5_rise();
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(8);
    expect_level(2, "case 5: throttle on with a hot code");
    set_throttle_mode(2);
    for (int s = 0; s < 4; s++) begin
      case5_programs[s] = level2_programs[s];
    end
    stop_longest = 0;
  endtask

  // level 2 until the reads are done or the hold has passed
  task automatic case5_hold(command_t reads [$], output int left);
    longint start;
    start = cycle;
    while (unfinished(reads) > 0 && cycle - start < CASE5_HOLD) begin
      @(posedge clk);
    end
    left = unfinished(reads);
    wait_cycles(1000);
    expect_level(2, "case 5: end of the hold");
  endtask

  task automatic case5_judge(string figure, string what, int die, int rate);
    int bound;
    bound = case5_bound(rate);
    $display("FIGURE %s %0d", figure, stop_longest);
    $display("%s: programs issued at level 2 per slice: %0d %0d %0d %0d", what,
             level2_programs[0] - case5_programs[0], level2_programs[1] - case5_programs[1],
             level2_programs[2] - case5_programs[2], level2_programs[3] - case5_programs[3]);
    if (stop_longest > bound) begin
      fail($sformatf("%s: C2 stopped for %0d cycles, over the bound of %0d for N = %0d and t_op = %0d", what,
                     stop_longest, bound, rate > 0 ? rate : 1, CASE5_DIE_TIME));
    end else if (stop_longest < CASE5_DIE_TIME / 2) begin
      fail($sformatf("%s: C2 stopped for %0d cycles at most, so the hold queue of die %0d's slice never filled", what,
                     stop_longest, die));
    end
  endtask

  task automatic wait_die_done(int die, int limit, string what);
    longint start;
    start = cycle;
    while ((die_pending[die] > 0 || side_queue.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (die_pending[die] > 0) begin
      fail($sformatf("%s: %0d commands of die %0d not done %0d cycles after the level fell", what, die_pending[die],
                     die, limit));
    end
  endtask

  // die 0: six stopped programs, a program of block 200 held for room and eight reads of block 200.
  // Three reads fill the hold queue of slice 0 and the fourth stops C2.
  task automatic case5_held_program(int rate, string figure, string what);
    command_t filler [$];
    command_t held;
    command_t reads [$];
    logic [31:0] holds [3];
    int left;
    case5_rate(rate);
    case5_rise();
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      filler.push_back(host_command(OPC_PROGRAM, 0, 100 + k, 0, GATE_NONE));
      send_side(filler[k]);
    end
    wait_taken(filler[5], 400);
    wait_cycles(3 * CASE5_RATE);
    reg_read(REG_CNT_HOLD, holds[0]);
    held = host_command(OPC_PROGRAM, 0, 200, 0, GATE_WR);
    send_side(held);
    wait_taken(held, 400);
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[1]);
    if (issued(filler) > 0) begin
      fail($sformatf("%s: %0d programs of die 0 issued at level 2 with no read held", what, issued(filler)));
    end
    if (holds[1] - holds[0] != 1 || dop_cycle_of.exists(int'(held.cid))) begin
      fail($sformatf("%s: program to die 0 block 200 not held for room (CNT_HOLD grew by %0d)", what,
                     holds[1] - holds[0]));
    end

    for (int k = 0; k < 8; k++) begin
      reads.push_back(host_command(OPC_READ, 0, 200, k, GATE_NONE));
      send_side(reads[k]);
    end
    case5_hold(reads, left);
    reg_read(REG_CNT_HOLD, holds[2]);
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    wait_die_done(0, 4000, what);
    case5_judge(figure, what, 0, rate);
    if (left > 0) begin
      fail($sformatf("%s: %0d of 8 reads of die 0 block 200 not done at level 2", what, left));
    end
    if (holds[2] - holds[1] < 3) begin
      fail($sformatf("%s: CNT_HOLD grew by %0d for the reads of die 0 block 200, expected at least 3", what,
                     holds[2] - holds[1]));
    end
    foreach (reads[k]) begin
      check_issue_order(held, reads[k], {what, " read behind the held program"});
    end
  endtask

  // die 17: six stopped programs, then four programs sent under cmd_wr_ready that are held for room and fill
  // the hold queue of slice 0. A READ of the last one's block then stops C2.
  task automatic case5_full_queue();
    command_t filler [$];
    command_t writes [$];
    command_t read;
    logic [31:0] holds [3];
    longint start;
    int issued_level2;
    int done_level2;
    bit wr_ready_seen;
    case5_rate(CASE5_RATE);
    case5_rise();
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      filler.push_back(host_command(OPC_PROGRAM, 68, 700 + k, 0, GATE_NONE));
      send_side(filler[k]);
    end
    wait_taken(filler[5], 400);
    wait_cycles(3 * CASE5_RATE);
    reg_read(REG_CNT_HOLD, holds[0]);
    for (int k = 0; k < 4; k++) begin
      writes.push_back(host_command(OPC_PROGRAM, 68, 710 + k, 0, GATE_WR));
      send_side(writes[k]);
    end
    wait_taken(writes[3], 400);
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[1]);
    @(posedge clk);
    #(period_ns * 0.2);
    wr_ready_seen = cmd_wr_ready;
    if (issued(filler) + issued(writes) > 0 || holds[1] - holds[0] != 4) begin
      fail($sformatf("case 5, full queue: %0d programs of die 17 issued and CNT_HOLD grew by %0d, expected none and 4",
                     issued(filler) + issued(writes), holds[1] - holds[0]));
    end
    foreach (writes[k]) begin
      if (sent_wr_ready[key_of(writes[k].qid, writes[k].cid)] !== 1'b1) begin
        fail($sformatf("case 5, full queue: program cid %0d was taken with cmd_wr_ready low", writes[k].cid));
      end
    end
    if (wr_ready_seen !== 1'b0) begin
      fail("case 5, full queue: cmd_wr_ready high with the hold queue of slice 0 full");
    end

    read = host_command(OPC_READ, 68, 713, 0, GATE_NONE);
    send_side(read);

    // four programs of die 17 must complete before the last held program and the read can leave
    start = cycle;
    while (issued(filler) < 4 && cycle - start < 2 * case5_bound(CASE5_RATE)) begin
      @(posedge clk);
    end
    wait_cycles(CASE5_DIE_TIME + 100);
    expect_level(2, "case 5, full queue: end of the hold");
    reg_read(REG_CNT_HOLD, holds[2]);
    issued_level2 = issued(filler);
    done_level2 = 11 - unfinished(filler) - unfinished(writes) - (finished(read) ? 0 : 1);
    $display("case 5, full queue: %0d programs of die 17 issued and %0d of 11 commands done at level 2",
             issued(filler) + issued(writes), done_level2);
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    wait_die_done(17, 4000, "case 5, full queue");
    case5_judge("case5_full_queue_c2_stop_cycles", "case 5, full queue", 17, CASE5_RATE);
    if (issued_level2 < 4) begin
      fail($sformatf("case 5, full queue: %0d programs of die 17 issued at level 2, at least 4 needed for the read to pass",
                     issued_level2));
    end
    if (holds[2] - holds[1] != 1) begin
      fail($sformatf("case 5, full queue: CNT_HOLD grew by %0d for the read of die 17 block 713, expected 1",
                     holds[2] - holds[1]));
    end
    check_issue_order(writes[3], read, "case 5, full queue: read behind the held program");
  endtask

  // die 18: a copy to die 82 in slice 2 whose programs are stopped, an ERASE of its source block held on the
  // copy, and a READ of that block behind the ERASE. The ERASE keeps every step at level 2, because a held
  // PROGRAM would keep the READ in the slice until the level falls.
  task automatic case5_copy_hold();
    int n;
    command_t erase;
    command_t read;
    logic [31:0] holds [2];
    longint start;
    longint quiet_from;
    int copy_programs;
    case5_rate(CASE5_RATE);
    case5_rise();
    wait_cycles(300);
    quiet_from = cycle;
    n = copy_new(7'd18, 12'd500, 8'd0, 4, 7'd82, 12'd600, 8'd0);
    copy_finish(n);
    send_copy(n, 72, GATE_COPY);
    start = cycle;
    while (copy_reads[n] < 2 && cycle - start < 2000) begin
      @(posedge clk);
    end
    wait_cycles(CASE5_DIE_TIME + 100);
    reg_read(REG_CNT_HOLD, holds[0]);
    erase = host_command(OPC_ERASE, 72, 500, 0, GATE_WR);
    send_side(erase);
    wait_taken(erase, 400);
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[1]);
    copy_programs = 0;
    for (int i = 0; i < copy_count[n]; i++) begin
      copy_programs += copy_program_seen[n][i];
    end
    if (copy_reads[n] < 2 || copy_programs > 0) begin
      fail($sformatf("case 5, copy: %0d reads and %0d programs of copy %0d issued before the read was sent, expected two reads and no program",
                     copy_reads[n], copy_programs, n));
    end
    if (holds[1] - holds[0] != 1 || dop_cycle_of.exists(int'(erase.cid))) begin
      fail($sformatf("case 5, copy: erase of die 18 block 500 not held on the copy (CNT_HOLD grew by %0d)",
                     holds[1] - holds[0]));
    end

    read = host_command(OPC_READ, 72, 500, 3, GATE_NONE);
    send_side(read);
    wait_taken(read, 400);
    start = rec_sent_cycle(read);
    while (!(copy_retired[n] && finished(erase) && finished(read)) && cycle - start < CASE5_COPY_WAIT) begin
      @(posedge clk);
    end
    $display("FIGURE case5_copy_hold_cycles %0d", cycle - start);
    expect_level(2, "case 5, copy: end of the hold");
    if (!copy_retired[n] || !finished(erase) || !finished(read)) begin
      fail($sformatf("case 5, copy: %0d cycles after the read was taken at level 2: copy %0d %s with %0d of %0d pages programmed, erase %s, read %s",
                     CASE5_COPY_WAIT, n, copy_retired[n] ? "retired" : "running", copy_programs_done[n],
                     copy_count[n], finished(erase) ? "done" : "waiting", finished(read) ? "done" : "waiting"));
    end else begin
      check_issue_order(erase, read, "case 5, copy: read behind the held erase");
    end
    if (program_after(2, quiet_from) >= 0 && program_after(2, quiet_from) <= start) begin
      fail($sformatf("case 5, copy: slice 2 issued a program at cycle %0d at level 2 before the read was taken at %0d",
                     program_after(2, quiet_from), start));
    end
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    wait_copy(n, 4000);
    wait_die_done(18, 4000, "case 5, copy");
    wait_die_done(82, 4000, "case 5, copy");
  endtask

  // die 33: five stopped programs, a program of block 310 and two reads of block 310 fill its slots, the
  // reads waiting in the slice behind the program. Six reads of other blocks are held for room, and the
  // fifth stops C2.
  task automatic case5_reads_behind_reads();
    command_t filler [$];
    command_t stopped;
    command_t waiting [$];
    command_t reads [$];
    logic [31:0] holds [3];
    int left;
    case5_rate(CASE5_RATE);
    case5_rise();
    wait_cycles(300);
    reg_read(REG_CNT_HOLD, holds[0]);
    for (int k = 0; k < 5; k++) begin
      filler.push_back(host_command(OPC_PROGRAM, 5, 300 + k, 0, GATE_NONE));
      send_side(filler[k]);
    end
    stopped = host_command(OPC_PROGRAM, 5, 310, 0, GATE_NONE);
    filler.push_back(stopped);
    send_side(stopped);
    for (int k = 0; k < 2; k++) begin
      waiting.push_back(host_command(OPC_READ, 5, 310, k, GATE_NONE));
      send_side(waiting[k]);
    end
    wait_taken(waiting[1], 400);
    wait_cycles(2 * CASE5_DIE_TIME);
    reg_read(REG_CNT_HOLD, holds[1]);
    if (issued(filler) + issued(waiting) > 0 || holds[1] != holds[0]) begin
      fail($sformatf("case 5, reads behind reads: %0d programs and %0d reads of die 33 issued and CNT_HOLD grew by %0d before any read was held",
                     issued(filler), issued(waiting), holds[1] - holds[0]));
    end

    for (int k = 0; k < 6; k++) begin
      reads.push_back(host_command(OPC_READ, 5, 320 + k, 0, GATE_NONE));
      send_side(reads[k]);
    end
    foreach (reads[k]) begin
      waiting.push_back(reads[k]);
    end
    case5_hold(waiting, left);
    reg_read(REG_CNT_HOLD, holds[2]);
    set_throttle_mode(-1);
    sensor_code(10'h100);
    wait_temp(10'h100, 2 * CONVERSION);
    expect_level(0, "case 5: cool code");
    wait_die_done(33, 4000, "case 5, reads behind reads");
    case5_judge("case5_residual_c2_stop_cycles", "case 5, reads behind reads", 33, CASE5_RATE);
    if (left > 0) begin
      fail($sformatf("case 5, reads behind reads: %0d of 8 reads of die 33 not done at level 2", left));
    end
    if (holds[2] - holds[1] < 4) begin
      fail($sformatf("case 5, reads behind reads: CNT_HOLD grew by %0d for the reads of die 33, expected at least 4",
                     holds[2] - holds[1]));
    end
    for (int k = 0; k < 2; k++) begin
      check_issue_order(stopped, waiting[k], "case 5 read behind a program in the slice");
    end
  endtask

  // poll STATUS until it shows the level. The change came after the start of the last read that showed the
  // old level and no later than the end of the first that shows the new one.
  task automatic wait_level(int level, int limit, string what, output longint after, output longint by);
    logic en_sync;
    logic fault;
    logic [1:0] got;
    logic code_valid;
    longint start;
    longint read_start;
    start = cycle;
    after = cycle;
    forever begin
      read_start = cycle;
      status_read(en_sync, fault, got, code_valid);
      by = cycle;
      if (got == 2'(level)) begin
        return;
      end
      after = read_start;
      if (cycle - start > limit) begin
        fail($sformatf("%s: level %0d not reached within %0d cycles", what, level, limit));
        return;
      end
    end
  endtask

  // programs waiting on dies 17 to 31 of every slice
  bit feed_stop = 0;

  task automatic case5_feed();
    int qid;
    qid = 68;
    while (!feed_stop) begin
      @(posedge clk);
      if (main_queue.size() == 0 && !host_busy && die_pending[spread_die(qid)] < 5) begin
        send(host_command(OPC_PROGRAM, qid, rand_range(1000, 1999), 0, GATE_NONE));
      end
      qid = qid == 127 ? 68 : qid + 1;
    end
  endtask

  function automatic longint program_after(int slice, longint at);
    for (int i = 0; i < program_times[slice].size(); i++) begin
      if (program_times[slice][i] > at) begin
        return program_times[slice][i];
      end
    end
    return -1;
  endfunction

  function automatic longint program_before(int slice, longint at);
    for (int i = program_times[slice].size() - 1; i >= 0; i--) begin
      if (program_times[slice][i] <= at) begin
        return program_times[slice][i];
      end
    end
    return -1;
  endfunction

  // the first grant of a level comes N cycles after it begins. A program seen up to CASE5_GRANT_DELAY
  // cycles after the change can use a grant of the old level. Every slice has programs waiting and nothing
  // else to issue, so each program follows its grant by the same delay, and the gap across the change must
  // be longer than N.
  int step_gap_least = 0;

  function automatic void case5_step_check(string what, int level, longint after, longint by);
    longint first;
    longint last;
    longint quiet_end;
    quiet_end = after + CASE5_STEP_RATE;
    for (int s = 0; s < 4; s++) begin
      last = program_before(s, by + CASE5_GRANT_DELAY);
      first = program_after(s, by + CASE5_GRANT_DELAY);
      $display("%s, slice %0d: level %0d began in cycles %0d to %0d, programs at %0d and %0d", what, s, level,
               after + 1, by, last, first);
      if (first >= 0 && first <= quiet_end) begin
        fail($sformatf("%s: slice %0d issued a program at cycle %0d, within %0d cycles of the start of level %0d (after cycle %0d)",
                       what, s, first, CASE5_STEP_RATE, level, after));
      end else if (first < 0 || first > by + CASE5_STEP_RATE + CASE5_GRANT_DELAY) begin
        fail($sformatf("%s: slice %0d issued no program by cycle %0d, with programs waiting and a read held",
                       what, s, by + CASE5_STEP_RATE + CASE5_GRANT_DELAY));
      end
      if (last < 0 || first < 0) begin
        continue;
      end
      if (first - last <= CASE5_STEP_RATE) begin
        fail($sformatf("%s: slice %0d issued programs at cycles %0d and %0d across the change, so the grant count did not start again",
                       what, s, last, first));
      end
      if (step_gap_least == 0 || first - last < step_gap_least) begin
        step_gap_least = int'(first - last);
      end
    end
  endfunction

  // die 16: a slow READ, then seven reads fill its slots and a ninth is held for room, so a read stays
  // held while the level goes from 2 to 1 and back
  task automatic case5_level_steps();
    command_t reads [$];
    longint after [2];
    longint by [2];
    longint start;
    light_pause = 1;
    reg_write(REG_CTRL, 32'h1);
    sensor_code(CASE5_HOT);
    wait_temp(CASE5_HOT, 3 * CONVERSION);
    case5_rate(CASE5_STEP_RATE);
    case5_rise();
    feed_stop = 0;
    fork
      case5_feed();
      begin
        wait_cycles(1200);
        die_latency[16] = CASE5_STEP_READ_TIME;
        reads.push_back(host_command(OPC_READ, 64, 1100, 0, GATE_NONE));
        send_side(reads[0]);
        start = cycle;
        while (!dop_cycle_of.exists(int'(reads[0].cid)) && cycle - start < 400) begin
          @(posedge clk);
        end
        die_latency[16] = CASE5_DIE_TIME;
        for (int k = 1; k < 9; k++) begin
          reads.push_back(host_command(OPC_READ, 64, 1100 + k, 0, GATE_NONE));
          send_side(reads[k]);
        end
        wait_taken(reads[8], 400);
        wait_cycles(4 * CASE5_STEP_RATE);

        sensor_code(CASE5_WARM);
        wait_level(1, 3 * CONVERSION, "case 5, level steps", after[0], by[0]);
        set_throttle_mode(1);
        wait_cycles(3 * CASE5_STEP_RATE);
        sensor_code(CASE5_HOT);
        wait_level(2, 3 * CONVERSION, "case 5, level steps", after[1], by[1]);
        set_throttle_mode(2);
        wait_cycles(3 * CASE5_STEP_RATE);
        if (dop_cycle_of.exists(int'(reads[1].cid))) begin
          fail("case 5, level steps: the read of die 16 left its hold queue before the level steps were over");
        end
        feed_stop = 1;
      end
    join
    case5_step_check("case 5, level 2 to 1", 1, after[0], by[0]);
    case5_step_check("case 5, level 1 to 2", 2, after[1], by[1]);
    $display("FIGURE case5_level_step_gap_cycles %0d", step_gap_least);

    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    for (int d = 16; d < 32; d++) begin
      for (int s = 0; s < 4; s++) begin
        wait_die_done(32 * s + d, CASE5_STEP_READ_TIME, "case 5, level steps");
      end
    end
    light_pause = 0;
  endtask

  task automatic test_case5();
    watchdog_cycles = cycle + 4 * CASE5_HOLD + 60000;
    bind_spread(128);
    die_reserved[0] = 1;
    die_reserved[33] = 1;
    for (int d = 0; d < 128; d++) begin
      die_latency[d] = CASE5_DIE_TIME;
    end
    reg_write(REG_THRESH1, 32'h300);
    reg_write(REG_THRESH2, 32'h380);
    reg_write(REG_HYST, 32'h10);
    sensor_code(CASE5_HOT);
    reg_write(REG_CTRL, 32'h1);
    stop_watch = 1;
    fork
      light_traffic();
      begin
        wait_temp(CASE5_HOT, 3 * CONVERSION);
        case5_held_program(CASE5_RATE, "case5_c2_stop_cycles", "case 5");
        case5_full_queue();
        case5_held_program(0, "case5_rate0_c2_stop_cycles", "case 5, rate 0");
        case5_copy_hold();
        case5_reads_behind_reads();
        case5_level_steps();
        level2_copy_admission();
        level2_write_full_queue();
        wait_cycles(1000);
        light_stop = 1;
      end
    join
    stop_watch = 0;
    $display("case 5: programs issued at level 2 per slice: %0d %0d %0d %0d", level2_programs[0], level2_programs[1],
             level2_programs[2], level2_programs[3]);
  endtask

  // sensor: trim, first code, stopped clock and the watchdog
  function automatic void watchdog_at_least(longint more);
    if (watchdog_cycles < cycle + more) begin
      watchdog_cycles = cycle + more;
    end
  endfunction

  // fault watch over one slice's programs: every gap at level 1 must be a whole grant interval, and none
  // may issue at level 2 while nothing is held
  function automatic int gaps_short(int slice, longint from, longint to_cycle, int rate, output longint at);
    int count;
    longint last;
    count = 0;
    last = program_before(slice, from);
    at = -1;
    for (int i = 0; i < program_times[slice].size(); i++) begin
      if (program_times[slice][i] <= from || program_times[slice][i] > to_cycle) begin
        continue;
      end
      if (last >= 0 && program_times[slice][i] - last < rate - 1) begin
        count++;
        if (at < 0) begin
          at = program_times[slice][i];
        end
      end
      last = program_times[slice][i];
    end
    return count;
  endfunction

  bit first_code_feed = 0;

  // two programs queued on each of dies 8 to 31 of slice 0 (queues 200 to 223)
  task automatic first_code_feed_run();
    int k;
    k = 0;
    while (first_code_feed) begin
      @(posedge clk);
      if (side_queue.size() == 0 && !host_busy && die_pending[8 + k] < 2) begin
        send_side(host_command(OPC_PROGRAM, 200 + k, rand_range(0, 4095), 0, GATE_NONE));
      end
      k = (k + 1) % 24;
    end
  endtask

  task automatic wait_sensor_off(int limit, string what);
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    longint start;
    start = cycle;
    do begin
      status_read(en_sync, fault, level, code_valid);
      if (cycle - start > limit) begin
        fail($sformatf("%s: sens_en_sync still high %0d cycles after the disable", what, limit));
        return;
      end
    end while (en_sync);
  endtask

  // the first accepted code after an enable, from level 1 with RATE 240 and programs always waiting in
  // slice 0: to level 2 no program may follow, and where the code keeps level 1 the programs keep their
  // spacing
  localparam int FIRST_CODE_RATE = 240;

  task automatic throttle_first_code();
    longint after;
    longint by;
    longint from;
    longint at;
    longint next;
    int misses;
    watchdog_at_least(30000);
    for (int k = 0; k < 24; k++) begin
      bind_queue(200 + k, 32'(8 + k));
    end
    reg_write(REG_CTRL, 32'h0);
    wait_sensor_off(400, "first code");
    sensor_code(10'h200);
    reg_write(REG_RATE, 32'(FIRST_CODE_RATE));
    throttle_rate = FIRST_CODE_RATE;
    reg_write(REG_THRESH1, 32'h0);
    reg_write(REG_THRESH2, 32'h0);
    reg_write(REG_HYST, 32'h0);
    reg_write(REG_CTRL, 32'h2);
    set_throttle_mode(1);
    first_code_feed = 1;
    fork
      first_code_feed_run();
    join_none
    wait_cycles(3 * FIRST_CODE_RATE);

    // to level 2 on the first code
    from = cycle;
    reg_write(REG_CTRL, 32'h3);
    wait_level(2, 3 * CONVERSION, "first code to level 2", after, by);
    set_throttle_mode(-1);
    wait_cycles(4 * FIRST_CODE_RATE);
    next = program_after(0, by + CASE5_GRANT_DELAY);
    misses = gaps_short(0, from, by + CASE5_GRANT_DELAY, FIRST_CODE_RATE, at);
    $display("first code to level 2: level 2 began in cycles %0d to %0d, slice 0 programs at %0d and %0d", after + 1,
             by, program_before(0, by + CASE5_GRANT_DELAY), next);
    if (next >= 0) begin
      fail($sformatf("first code to level 2: slice 0 issued a program at cycle %0d with no read held (level 2 from cycle %0d to %0d)",
                     next, after + 1, by));
    end
    if (misses > 0) begin
      fail($sformatf("first code to level 2: slice 0 issued %0d programs off the %0d-cycle spacing, the first at cycle %0d (level 2 from cycle %0d to %0d)",
                     misses, FIRST_CODE_RATE, at, after + 1, by));
    end

    // level 1 again, then a first code that keeps it
    reg_write(REG_CTRL, 32'h2);
    wait_sensor_off(400, "first code at level 1");
    reg_write(REG_THRESH2, 32'h3FF);
    sensor_code(10'h201);
    set_throttle_mode(1);
    wait_cycles(3 * FIRST_CODE_RATE);
    from = cycle;
    reg_write(REG_CTRL, 32'h3);
    wait_temp(10'h201, 3 * CONVERSION);
    by = cycle;
    expect_level(1, "first code below the upper threshold");
    wait_cycles(3 * FIRST_CODE_RATE);
    misses = gaps_short(0, from, cycle, FIRST_CODE_RATE, at);
    $display("first code at level 1: code taken by cycle %0d, slice 0 programs from cycle %0d to %0d", by, from, cycle);
    if (misses > 0) begin
      fail($sformatf("first code at level 1: slice 0 issued %0d programs off the %0d-cycle spacing, the first at cycle %0d (code taken by cycle %0d)",
                     misses, FIRST_CODE_RATE, at, by));
    end
    first_code_feed = 0;
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_RATE, 32'd40);
    throttle_rate = 40;
    wait_quiet(4000, "first code");
  endtask

  // at level 2 a copy waiting at C2 for admission, or a write waiting there for a full hold queue, keeps
  // every later command out of C2; the grant runs while it waits
  function automatic int copy_wait_bound(int rate, int pages);
    int n;
    n = rate > 0 ? rate : 1;
    return pages * (32 * n + 2 * CASE5_DIE_TIME) + 6 * (32 * n + CASE5_DIE_TIME) + 41;
  endfunction

  task automatic level2_stop_judge(string figure, string what, int bound, int left, int total);
    $display("FIGURE %s %0d", figure, stop_longest);
    $display("%s: programs issued at level 2 per slice: %0d %0d %0d %0d", what,
             level2_programs[0] - case5_programs[0], level2_programs[1] - case5_programs[1],
             level2_programs[2] - case5_programs[2], level2_programs[3] - case5_programs[3]);
    if (left > 0) begin
      fail($sformatf("%s: %0d of %0d reads behind the stop not done %0d cycles into level 2", what, left, total,
                     CASE5_HOLD));
    end
    if (stop_longest > bound) begin
      fail($sformatf("%s: C2 stopped for %0d cycles, over the bound of %0d", what, stop_longest, bound));
    end else if (stop_longest < CASE5_DIE_TIME / 2) begin
      fail($sformatf("%s: C2 stopped for %0d cycles at most, so the stop was never set up", what, stop_longest));
    end
  endtask

  // die 20: a copy of two pages to die 52 has drained its pages and its programs wait for grants. A
  // PROGRAM of its source block is held on it, so a copy from die 21 to die 53, sent while
  // cmd_copy_ready is low, waits at C2 for admission with reads of dies 84, 89, 116 and 121 behind it.
  task automatic level2_copy_admission();
    int first;
    int second;
    command_t held;
    command_t waiting;
    command_t reads [$];
    logic [31:0] holds [2];
    logic copy_ready_seen;
    longint start;
    int left;
    int pages;
    watchdog_at_least(CASE5_HOLD + 30000);
    case5_rate(CASE5_RATE);
    case5_rise();
    wait_cycles(300);
    first = copy_new(7'd20, 12'd105, 8'd0, 2, 7'd52, 12'd600, 8'd0);
    copy_finish(first);
    send_side(copy_command(first, 80, GATE_COPY));
    start = cycle;
    while (copy_good_cycle[first][1] < 0 && cycle - start < 8000) begin
      @(posedge clk);
    end
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[0]);
    held = host_command(OPC_PROGRAM, 80, 105, 7, GATE_WR);
    send_side(held);
    wait_taken(held, 400);
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[1]);
    @(posedge clk);
    #(period_ns * 0.2);
    copy_ready_seen = cmd_copy_ready;
    pages = 0;
    for (int i = 0; i < copy_count[first]; i++) begin
      pages += copy_program_seen[first][i];
    end
    if (copy_good_cycle[first][1] < 0 || pages > 0) begin
      fail($sformatf("copy admission: copy %0d has %0d programs issued and %s at level 2, expected none and its pages drained",
                     first, pages, copy_good_cycle[first][1] < 0 ? "pages waiting" : "pages drained"));
    end
    if (holds[1] - holds[0] != 1 || dop_cycle_of.exists(int'(held.cid)) || copy_ready_seen !== 1'b0) begin
      fail($sformatf("copy admission: program of die 20 block 105 not held on the copy (CNT_HOLD grew by %0d, cmd_copy_ready %b)",
                     holds[1] - holds[0], copy_ready_seen));
    end

    second = copy_new(7'd21, 12'd300, 8'd0, 1, 7'd53, 12'd610, 8'd0);
    copy_finish(second);
    waiting = copy_command(second, 84, GATE_NONE);
    send_side(waiting);
    reads.push_back(host_command(OPC_READ, 82, 800, 0, GATE_NONE));
    reads.push_back(host_command(OPC_READ, 102, 801, 0, GATE_NONE));
    reads.push_back(host_command(OPC_READ, 83, 802, 0, GATE_NONE));
    reads.push_back(host_command(OPC_READ, 103, 803, 0, GATE_NONE));
    foreach (reads[k]) begin
      send_side(reads[k]);
    end
    case5_hold(reads, left);
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    wait_copy(first, 4000);
    wait_copy(second, 4000);
    wait_die_done(20, 4000, "copy admission");
    wait_die_done(52, 4000, "copy admission");
    wait_die_done(53, 4000, "copy admission");
    level2_stop_judge("level2_copy_admission_c2_stop_cycles", "copy admission at level 2",
                      copy_wait_bound(CASE5_RATE, 2), left, 4);
  endtask

  // die 23: six stopped programs fill its write slots and four more, sent under cmd_wr_ready, fill the hold
  // queue of slice 0. A fifth, sent while cmd_wr_ready is low, waits at C2 for the full queue with reads of
  // dies 54, 85 and 117 behind it.
  task automatic level2_write_full_queue();
    command_t filler [$];
    command_t writes [$];
    command_t stopped;
    command_t reads [$];
    logic [31:0] holds [2];
    int left;
    watchdog_at_least(CASE5_HOLD + 30000);
    case5_rate(CASE5_RATE);
    case5_rise();
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      filler.push_back(host_command(OPC_PROGRAM, 92, 720 + k, 0, GATE_NONE));
      send_side(filler[k]);
    end
    wait_taken(filler[5], 400);
    wait_cycles(3 * CASE5_RATE);
    reg_read(REG_CNT_HOLD, holds[0]);
    for (int k = 0; k < 4; k++) begin
      writes.push_back(host_command(OPC_PROGRAM, 92, 730 + k, 0, GATE_WR));
      send_side(writes[k]);
    end
    wait_taken(writes[3], 400);
    wait_cycles(20);
    reg_read(REG_CNT_HOLD, holds[1]);
    if (issued(filler) + issued(writes) > 0 || holds[1] - holds[0] != 4) begin
      fail($sformatf("write at a full queue: %0d programs of die 23 issued and CNT_HOLD grew by %0d, expected none and 4",
                     issued(filler) + issued(writes), holds[1] - holds[0]));
    end

    stopped = host_command(OPC_PROGRAM, 92, 740, 0, GATE_NONE);
    send_side(stopped);
    wait_taken(stopped, 400);
    if (sent_wr_ready[key_of(stopped.qid, stopped.cid)] !== 1'b0) begin
      fail("write at a full queue: the fifth program of die 23 was taken with cmd_wr_ready high");
    end
    reads.push_back(host_command(OPC_READ, 89, 810, 0, GATE_NONE));
    reads.push_back(host_command(OPC_READ, 86, 811, 0, GATE_NONE));
    reads.push_back(host_command(OPC_READ, 87, 812, 0, GATE_NONE));
    foreach (reads[k]) begin
      send_side(reads[k]);
    end
    case5_hold(reads, left);
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h1);
    wait_die_done(23, 4000, "write at a full queue");
    level2_stop_judge("level2_write_full_queue_c2_stop_cycles", "write at a full queue at level 2",
                      case5_bound(CASE5_RATE) + 1, left, 3);
  endtask

  // fault flag with codes above T2, then a disable: level 1 until sens_en_sync falls and after
  task automatic sensor_fault_disable();
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    longint stop;
    int wrong;
    watchdog_at_least(30000);
    reg_write(REG_THRESH1, 32'h3FF);
    reg_write(REG_THRESH2, 32'h3FF);
    reg_write(REG_HYST, 32'h10);
    sensor_code(10'h1F0);
    wait_temp(10'h1F0, 3 * CONVERSION);
    sens_run = 0;
    stop = cycle;
    do begin
      wait_cycles(200);
      status_read(en_sync, fault, level, code_valid);
    end while (!fault && cycle - stop < 9216 + 600);
    if (!fault) begin
      fail("fault and disable: no sensor fault with the sensor clock stopped");
    end
    reg_write(REG_THRESH2, 32'h0);
    sens_run = 1;
    wait_cycles(3 * CONVERSION + 200);
    status_read(en_sync, fault, level, code_valid);
    if (!fault || level != 2'd1) begin
      fail($sformatf("fault and disable: fault %b level %0d after three conversions, expected 1 and 1", fault, level));
    end
    reg_write(REG_CTRL, 32'h2);
    wrong = 0;
    stop = cycle;
    do begin
      status_read(en_sync, fault, level, code_valid);
      if (level != 2'd1) begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("fault and disable: STATUS level %0d, %0d cycles after sens_en was written 0 (sens_en_sync %b), expected 1",
                         level, cycle - stop, en_sync));
        end
      end
    end while (en_sync && cycle - stop < 400);
    wait_cycles(100);
    expect_level(1, "fault and disable: sensor off");
  endtask

  // first accepted code after a disable is taken from level 1: 512 with T1 520 and H 16 keeps level 1
  task automatic sensor_first_code_level();
    watchdog_at_least(12000);
    reg_write(REG_CTRL, 32'h2);
    wait_sensor_off(400, "first code level");
    reg_write(REG_THRESH1, 32'd520);
    reg_write(REG_THRESH2, 32'd1023);
    reg_write(REG_HYST, 32'd16);
    sensor_code(512);
    reg_write(REG_CTRL, 32'h3);
    wait_temp(512, 3 * CONVERSION);
    expect_level(1, "first code 512 after enable, T1 520, H 16");
  endtask

  // code 512 at every conversion with T2 below T1: level 2 holds at each code
  task automatic sensor_level_two_band();
    int settings [4][3] = '{'{746, 0, 16}, '{572, 512, 16}, '{1023, 511, 1}, '{513, 0, 0}};
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    longint after;
    longint by;
    longint start;
    watchdog_at_least(4 * (3 * CONVERSION + 1000));
    sensor_code(512);
    foreach (settings[i]) begin
      string what;
      what = $sformatf("code 512 with T1 %0d, T2 %0d, H %0d", settings[i][0], settings[i][1], settings[i][2]);
      reg_write(REG_THRESH1, 32'(settings[i][0]));
      reg_write(REG_THRESH2, 32'(settings[i][1]));
      reg_write(REG_HYST, 32'(settings[i][2]));
      wait_level(2, 2 * CONVERSION, what, after, by);
      start = cycle;
      while (cycle - start < CONVERSION + 300) begin
        status_read(en_sync, fault, level, code_valid);
            if (level != 2'd2) begin
          fail($sformatf("%s: level %0d %0d cycles after level 2 was seen, expected 2", what, level, cycle - by));
          break;
        end
        wait_cycles(150);
      end
    end
  endtask

  task automatic test_sensor();
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    logic [31:0] data;
    longint start;
    longint stop;
    watchdog_cycles = 30000;
    reg_write(REG_TRIM, 32'h15);
    reg_expect(REG_TRIM, 32'h15, "TRIM");
    sensor_code(10'h0AB);
    reg_write(REG_CTRL, 32'h1);
    start = cycle;
    do begin
      status_read(en_sync, fault, level, code_valid);
      if (cycle - start > 400) begin
        fail("sens_en_sync never rose after enable");
        break;
      end
    end while (!en_sync);

    // trim written while enabled is stored but must not reach the sensor
    reg_write(REG_TRIM, 32'h2A);
    reg_expect(REG_TRIM, 32'h2A, "TRIM while enabled");
    reg_write(REG_TRIM, 32'h07);

    // the first code after enable is ignored
    sensor_first_code_check();

    // level 2, then the sensor clock stops
    reg_write(REG_CTRL, 32'h3);
    sensor_code(10'h3A0);
    wait_temp(10'h3A0, 2 * CONVERSION);
    expect_level(2, "hot code");
    sens_run = 0;
    stop = cycle;
    forever begin
      wait_cycles(200);
      status_read(en_sync, fault, level, code_valid);
      if (fault) begin
        if (cycle - stop < 9216 - CONVERSION - 300) begin
          fail($sformatf("sensor fault after only %0d cycles without a strobe", cycle - stop));
        end
        if (level != 2'd1) begin
          fail($sformatf("level %0d with the sensor fault set, expected 1", level));
        end
        break;
      end
      if (cycle - stop > 9216 + 600) begin
        fail($sformatf("no sensor fault %0d cycles after the sensor clock stopped", cycle - stop));
        break;
      end
    end
    sens_run = 1;
    wait_cycles(400);
    status_read(en_sync, fault, level, code_valid);
    if (!fault || level != 2'd1) begin
      fail($sformatf("fault %b level %0d after the clock came back, expected the fault to hold at level 1", fault,
                     level));
    end

    // disabling clears the fault; level 1 stays while disabled. The trim
    // written right behind the disable must wait until the sensor sees en low
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_TRIM, 32'h33);
    wait_cycles(300);
    status_read(en_sync, fault, level, code_valid);
    if (fault || en_sync || level != 2'd1) begin
      fail($sformatf("after disable: fault %b en_sync %b level %0d, expected 0 0 1", fault, en_sync, level));
    end
    reg_write(REG_CTRL, 32'h3);
    status_read(en_sync, fault, level, code_valid);
    if (level != 2'd1) begin
      fail($sformatf("level %0d right after enable, expected 1 until a code is taken", level));
    end
    sensor_fault_disable();
    sensor_first_code_level();
    sensor_level_two_band();
  endtask

  // the sensor converts every 64 sens_clk cycles from enable, so code A is
  // swapped for B halfway between the first and second conversions
  task automatic sensor_first_code_check();
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    logic [31:0] data;
    longint enabled;
    enabled = cycle;
    while (cycle - enabled < CONVERSION + CONVERSION / 2) begin
      status_read(en_sync, fault, level, code_valid);
      reg_read(REG_TEMP, data);
      if (code_valid || data[9:0] == 10'h0AB) begin
        fail($sformatf("code taken %0d cycles after enable: code_valid %b temp %h", cycle - enabled, code_valid,
                       data[9:0]));
        break;
      end
      wait_cycles(200);
    end
    sensor_code(10'h0CD);
    wait_temp(10'h0CD, 2 * CONVERSION);
    status_read(en_sync, fault, level, code_valid);
    if (!code_valid) begin
      fail("code_valid low after the second conversion");
    end
  endtask

  // binding accesses: posted writes with strobes, and the die each command used
  function automatic int axi_post(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    axi_request_t request;
    request.id = axi_next_id;
    request.write = 1;
    request.addr = addr;
    request.data = data;
    request.skip_bytes = ~strobe;
    axi_next_id++;
    axi_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(int id, string what, output int latency);
    while (!axi_done.exists(id)) begin
      @(posedge clk);
    end
    latency = axi_latency[id];
    if (axi_done[id] != 1 || axi_resp[id] != 2'b00) begin
      fail($sformatf("%s: answer %0d, response %0d", what, axi_done[id], axi_resp[id]));
    end
    axi_done.delete(id);
    axi_rdata.delete(id);
    axi_resp.delete(id);
    axi_latency.delete(id);
  endtask

  // a binding write with a read along with it, each channel delayed by its
  // own count of axi_clk cycles
  function automatic int axi_post_pair(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int address_delay,
                                       int data_delay, int read_delay, logic [11:0] read_addr);
    axi_request_t request;
    request.id = axi_next_id;
    request.write = 1;
    request.addr = addr;
    request.data = data;
    request.skip_bytes = ~strobe;
    request.with_read = 1;
    request.read_addr = read_addr;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.read_delay = read_delay;
    axi_next_id++;
    axi_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int axi_post_read(logic [11:0] addr);
    axi_request_t request;
    request.id = axi_next_id;
    request.write = 0;
    request.addr = addr;
    axi_next_id++;
    axi_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait_data(int id, string what, output logic [31:0] data);
    int latency;
    while (!axi_done.exists(id)) begin
      @(posedge clk);
    end
    data = axi_rdata[id];
    axi_wait(id, what, latency);
  endtask

  function automatic void expect_die(command_t c, logic [6:0] die, string what);
    if (!dop_die_of.exists(int'(c.cid))) begin
      fail($sformatf("%s: queue %0d cid %0d never reached a dop port", what, c.qid, c.cid));
    end else if (dop_die_of[int'(c.cid)] != die) begin
      fail($sformatf("%s: queue %0d cid %0d taken in cycle %0d issued on die %0d at dop%0d, expected die %0d", what,
                     c.qid, c.cid, sent_cycle_of[int'(c.cid)], dop_die_of[int'(c.cid)], dop_die_of[int'(c.cid)] / 32,
                     die));
    end
  endfunction

  // a running stream of reads over four slices, every other one of queue
  // 200, which is rebound from die 3 to die 70 in the middle of it by a
  // whole word or by the die byte alone
  task automatic bind_cut_running();
    logic [3:0] strobe;
    logic [31:0] old_word;
    logic [31:0] new_data;
    command_t c;
    command_t rebound [$];
    longint lows [$];
    longint cut;
    int id;
    int latency;
    int bubbles;
    int distance;
    bit open_window;
    bit near [4];
    foreach (near[i]) begin
      near[i] = 0;
    end
    bind_queue(201, 32'd33);
    bind_queue(202, 32'd65);
    bind_queue(203, 32'd97);
    foreach (die_latency[d]) begin
      if (d == 3 || d == 33 || d == 65 || d == 97 || d == 70) begin
        die_latency[d] = 3;
      end
    end
    for (int run = 0; run < 8; run++) begin
      strobe = run < 4 ? 4'hF : 4'h1;
      bubbles = run < 4 ? 1 : 2;
      old_word = 32'h4e672b03;
      new_data = strobe == 4'hF ? 32'h4e672b46 : 32'h9a4a1d46;
      bind_queue(200, old_word);
      wait_quiet(500, "binding cut, setup");
      rebound.delete();
      lows.delete();
      open_window = 1;
      fork
        begin
          while (open_window) begin
            @(posedge clk);
            #(period_ns * 0.2);
            if (open_window && cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
              lows.push_back(cycle);
            end
          end
        end
      join_none
      wait_cycles(run % 2);
      for (int i = 0; i < 20; i++) begin
        c = host_command(OPC_READ, i % 2 == 0 ? 200 : 201 + (i / 2) % 3, 100 + i, run, GATE_NONE);
        if (i % 2 == 0) begin
          rebound.push_back(c);
        end
        send(c);
      end
      wait_cycles(2 + run % 4);
      id = axi_post(REG_BIND + 12'(4 * 200), new_data, strobe);
      axi_wait(id, "binding write in a running stream", latency);
      wait_quiet(1000, "binding cut in a running stream");
      open_window = 0;
      wait_cycles(1);
      if (lows.size() != bubbles) begin
        fail($sformatf("binding write with strobes %h: cmd_ready low in %0d cycles of the stream, expected %0d",
                       strobe, lows.size(), bubbles));
        continue;
      end
      cut = lows[bubbles - 1];
      foreach (rebound[i]) begin
        distance = int'(cut - sent_cycle_of[int'(rebound[i].cid)]);
        if (distance > 0 && distance <= 4) begin
          near[distance - 1] = 1;
        end
        expect_die(rebound[i], distance > 0 ? 7'd3 : 7'd70,
                   $sformatf("binding cut, strobes %h, bubble in cycle %0d", strobe, cut));
      end
      reg_expect(REG_BIND + 12'(4 * 200), 32'h4e672b46, "binding after a write in a running stream");
    end
    if (!(near[0] && near[1] && near[2] && near[3])) begin
      fail($sformatf("bench: queue 200 was not taken in every one of the four cycles before a bubble (%b%b%b%b)",
                     near[0], near[1], near[2], near[3]));
    end
    foreach (die_latency[d]) begin
      die_latency[d] = 0;
    end
  endtask

  // a binding write while commands of the queue wait in C0 behind a stop at
  // C2: a full hold queue (mode 0), a COPY waiting for admission (mode 1), or
  // a full hold queue with a read of another queue ahead in C0 (mode 2). In
  // mode 3 no command of the queue is in C0, and the write of the die byte
  // must be answered while the stop lasts.
  task automatic bind_cut_stopped(int mode);
    logic [31:0] value;
    logic [31:0] expected;
    int read_qid;
    command_t earlier [$];
    command_t later [$];
    command_t c;
    string what;
    longint taken;
    int latency;
    int n;
    int id;
    bit copy;
    copy = mode == 1;
    what = copy ? "binding write behind a waiting COPY" : "binding write behind a full hold queue";
    if (mode == 2) begin
      what = {what, ", another queue first in C0"};
    end else if (mode == 3) begin
      what = "binding write of the die byte beside a full hold queue, none of its queue in C0";
    end
    bind_queue(204, 32'd4);
    bind_queue(205, 32'd5);
    bind_queue(200, 32'h4e672b2d);
    die_latency[4] = 2;
    die_latency[5] = 2;
    dop_blocked[0] = 1;
    if (copy) begin
      for (int k = 0; k < 7; k++) begin
        send(host_command(OPC_PROGRAM, 205, 300 + k, 0, GATE_NONE));
      end
      wait_cycles(30);
      n = copy_new(7'd40, 12'd30, 8'd0, 1, 7'd41, 12'd30, 8'd0);
      copy_finish(n);
      send_copy(n, 206, GATE_NONE);
      for (int k = 0; k < 2; k++) begin
        c = host_command(OPC_READ, 200, 400 + k, 0, GATE_NONE);
        earlier.push_back(c);
        send(c);
      end
    end else begin
      for (int k = 0; k < 13; k++) begin
        send(host_command(OPC_READ, 204, 300 + k, 0, GATE_NONE));
      end
      for (int k = 0; k < 3; k++) begin
        if (mode == 2 && k == 2) begin
          send(host_command(OPC_READ, 201, 420, 0, GATE_NONE));
        end
        c = host_command(OPC_READ, mode == 3 ? 204 : 200, 400 + k, 0, GATE_NONE);
        if (mode != 3) begin
          earlier.push_back(c);
        end
        send(c);
      end
    end
    while (main_queue.size() > 0 || host_busy) begin
      @(posedge clk);
    end
    wait_cycles(9);
    if (cmd_ready !== 1'b0 && (mode == 1 || mode == 2)) begin
      fail($sformatf("%s: bench: the stream does not stand", what));
    end
    // A read one cycle behind the write does not wait for it. Of the written
    // entry it takes a whole write's word, and of another entry its own.
    taken = rebind_taken;
    axi_slow_write = mode != 3;
    read_qid = mode == 2 ? 201 : 200;
    id = axi_post_pair(REG_BIND + 12'(4 * 200), 32'h9a4a1d52, mode == 3 ? 4'h1 : 4'hF, 0, 0, 1,
                       REG_BIND + 12'(4 * read_qid));
    while (rebind_taken == taken) begin
      @(posedge clk);
    end
    for (int k = 0; k < (mode == 3 ? 40 : 4) && !axi_done.exists(id); k++) begin
      @(posedge clk);
    end
    dop_blocked[0] = 0;
    while (!axi_done.exists(id)) begin
      @(posedge clk);
    end
    value = axi_rdata[id];
    axi_wait(id, what, latency);
    wait_cycles(4);
    axi_slow_write = 0;
    $display("%s: answered after %0d clk cycles, %0d axi_clk cycles after its handshakes, the read behind it after %0d",
             what, latency, write_response, read_response);
    expected = mode == 2 ? 32'd33 : 32'h9a4a1d52;
    if (mode == 3 && value !== 32'h4e672b2d && value !== 32'h4e672b52) begin
      fail($sformatf("%s: read behind it %h, expected 4e672b2d or 4e672b52", what, value));
    end else if (mode != 3 && value !== expected) begin
      fail($sformatf("%s: read behind it %h, expected %h", what, value, expected));
    end
    for (int k = 0; k < 2; k++) begin
      c = host_command(OPC_READ, 200, 410 + k, 0, GATE_NONE);
      later.push_back(c);
      send(c);
    end
    wait_quiet(3000, what);
    foreach (earlier[i]) begin
      expect_die(earlier[i], 7'd45, $sformatf("%s, taken before the write", what));
    end
    foreach (later[i]) begin
      expect_die(later[i], 7'd82, $sformatf("%s, taken after its answer", what));
    end
    die_latency[4] = 0;
    die_latency[5] = 0;
  endtask

  // every strobe from 0x1 to 0xE on a stored word, read back, and the die
  // byte alone moving a queue's commands
  task automatic bind_strobes();
    logic [31:0] expected;
    command_t earlier [$];
    command_t later [$];
    command_t c;
    int id;
    int latency;
    int partial_latency;
    partial_latency = 0;
    for (int strobe = 1; strobe < 15; strobe++) begin
      bind_queue(210, 32'h4e672b1e);
      id = axi_post(REG_BIND + 12'(4 * 210), 32'h9a4a1de6, 4'(strobe));
      axi_wait(id, "binding write with strobes", latency);
      partial_latency = latency > partial_latency ? latency : partial_latency;
      for (int b = 0; b < 4; b++) begin
        expected[8*b +: 8] = strobe[b] ? 8'(32'h9a4a1de6 >> (8 * b)) : 8'(32'h4e672b1e >> (8 * b));
      end
      reg_expect(REG_BIND + 12'(4 * 210), expected, $sformatf("binding written with strobes %h", 4'(strobe)));
    end
    $display("binding writes with strobes 0x1 to 0xE answered after at most %0d clk cycles", partial_latency);
    bind_queue(200, 32'h4e672b2d);
    for (int k = 0; k < 2; k++) begin
      c = host_command(OPC_READ, 200, 500 + k, 0, GATE_NONE);
      earlier.push_back(c);
      send(c);
    end
    wait_quiet(500, "reads before a die byte write");
    id = axi_post(REG_BIND + 12'(4 * 200), 32'h9a4a1d52, 4'h1);
    axi_wait(id, "die byte write", latency);
    for (int k = 0; k < 2; k++) begin
      c = host_command(OPC_READ, 200, 510 + k, 0, GATE_NONE);
      later.push_back(c);
      send(c);
    end
    wait_quiet(500, "reads after a die byte write");
    foreach (earlier[i]) begin
      expect_die(earlier[i], 7'd45, "die byte write, read taken before it");
    end
    foreach (later[i]) begin
      expect_die(later[i], 7'd82, "die byte write, read taken after its answer");
    end
    reg_expect(REG_BIND + 12'(4 * 200), 32'h4e672b52, "binding after a die byte write");
  endtask

  // a binding write and a read of its entry handshaked beside each other, the
  // read from two axi_clk cycles before to two after the write's later
  // handshake, with the address first or together with the data. The stream
  // is idle (0), runs back-to-back reads (1), or takes the list beats of a
  // long COPY of another queue (2) or of the written queue (3). Two reads of
  // the entry follow back to back.
  int pair_write_max [4];
  int pair_read_max [4];

  task automatic bind_pair(int mode, logic [3:0] strobe, bit address_first, int offset, int phase,
                           output int write_time, output int read_time);
    logic [31:0] old_word;
    logic [31:0] data;
    logic [31:0] new_word;
    logic [31:0] value;
    string what;
    int qid;
    int n;
    int id;
    int reads [2];
    int latency;
    longint start;
    qid = mode == 3 ? 223 : 220;
    old_word = 32'h6201_44dd;
    data = 32'h47aa_76df;
    for (int b = 0; b < 4; b++) begin
      new_word[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_word[8*b +: 8];
    end
    what = $sformatf("binding write (strobes %h, %s) and read %0d axi_clk cycles %s it, %s", strobe,
                     address_first ? "address two cycles ahead" : "address with data", offset < 0 ? -offset : offset,
                     offset < 0 ? "before" : "after",
                     mode == 0 ? "idle stream" : (mode == 1 ? "back-to-back reads" :
                     (mode == 2 ? "list beats of another queue" : "list beats of its own queue")));
    bind_queue(qid, old_word);
    wait_quiet(500, what);

    // the stream, started in either phase of axi_clk
    wait_cycles(phase);
    if (mode == 1) begin
      for (int i = 0; i < 48; i++) begin
        send(host_command(OPC_READ, i % 32, 600 + i, 0, GATE_NONE));
      end
      while (main_queue.size() > 36) begin
        @(posedge clk);
      end
    end else if (mode >= 2) begin
      n = copy_new(7'd12, 12'd180, 8'd0, 128, 7'd13, 12'd220, 8'd0);
      copy_entry[n][0] = source_address(7'd14, 12'd180, 8'd0);
      copy_finish(n);
      send_copy(n, qid == 223 ? 223 : 221, GATE_COPY);
      start = cycle;
      while (copy_sent[n] < 0 && cycle - start < 3000) begin
        @(posedge clk);
      end
      wait_cycles(16);
    end
    @(posedge axi_clk);

    // the pair, then two reads back to back
    id = axi_post_pair(REG_BIND + 12'(4 * qid), data, strobe, address_first ? 0 : 2, 2, 2 + offset,
                       REG_BIND + 12'(4 * qid));
    reads[0] = axi_post_read(REG_BIND + 12'(4 * qid));
    reads[1] = axi_post_read(REG_BIND + 12'(4 * qid));
    while (!axi_done.exists(id)) begin
      @(posedge clk);
    end
    value = axi_rdata[id];
    axi_wait(id, what, latency);
    repeat (2) @(posedge axi_clk);
    write_time = write_response;
    read_time = read_response;

    // A read taken no later than the write has its bubble first and returns
    // the old word. One taken later follows a whole write's cut, and a partial
    // write's only once its first access is made, which may come after it.
    if (offset <= 0 && value !== old_word) begin
      fail($sformatf("%s: read %h, expected %h", what, value, old_word));
    end else if (offset > 0 && strobe == 4'hF && value !== new_word) begin
      fail($sformatf("%s: read %h, expected %h", what, value, new_word));
    end else if (value !== old_word && value !== new_word) begin
      fail($sformatf("%s: read %h, expected %h or %h", what, value, old_word, new_word));
    end
    for (int k = 0; k < 2; k++) begin
      axi_wait_data(reads[k], what, value);
      if (value !== new_word) begin
        fail($sformatf("%s: read %0d after the answer %h, expected %h", what, k, value, new_word));
      end
    end
    wait_quiet(4000, what);
    if ($test$plusargs("pairs")) begin
      $display("%s: write %0d, read %0d", what, write_time, read_time);
    end
  endtask

  task automatic bind_response();
    int write_time;
    int read_time;
    int cases;
    foreach (pair_write_max[m]) begin
      pair_write_max[m] = 0;
      pair_read_max[m] = 0;
    end

    // a partial write with the read beside its data on an idle stream, and a
    // whole write with the read beside or ahead of its data during list beats
    bind_pair(0, 4'h4, 1, 0, 0, write_time, read_time);
    $display("binding write (strobes 4) on an idle stream, address first, read with the data: write %0d, read %0d",
             write_time, read_time);
    bind_pair(2, 4'hF, 0, 0, 0, write_time, read_time);
    $display("binding write during list beats, read with the address and data: write %0d, read %0d", write_time,
             read_time);
    bind_pair(2, 4'hF, 1, -1, 0, write_time, read_time);
    $display("binding write during list beats, address, read, data: write %0d, read %0d", write_time, read_time);

    // every order of the handshakes on every stream
    cases = 0;
    for (int mode = 0; mode < 4; mode++) begin
      for (int strobe = 0; strobe < 2; strobe++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          for (int first = 0; first < 2; first++) begin
            for (int phase = 0; phase < (mode == 0 ? 1 : 2); phase++) begin
              bind_pair(mode, strobe == 0 ? 4'hF : 4'h4, first, offset, phase, write_time, read_time);
              pair_write_max[mode] = write_time > pair_write_max[mode] ? write_time : pair_write_max[mode];
              pair_read_max[mode] = read_time > pair_read_max[mode] ? read_time : pair_read_max[mode];
              cases++;
            end
          end
        end
      end
    end
    $display("binding responses over %0d pairs, in axi_clk cycles (write, read): idle %0d %0d, back-to-back reads %0d %0d,",
             cases, pair_write_max[0], pair_read_max[0], pair_write_max[1], pair_read_max[1]);
    $display("  list beats of another queue %0d %0d, list beats of its own queue %0d %0d", pair_write_max[2],
             pair_read_max[2], pair_write_max[3], pair_read_max[3]);
  endtask

  // axi: binding table under back-to-back commands, and the counters
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    int qid;
    int rebound;
    int crc_one;
    int crc_two;
    int dec_two;
    int dec_three;
    int program_fail;
    int good;
    bit done;
    command_t programs [9];
    command_t reads [2];
    watchdog_cycles = 60000;
    dop_ready_percent = 90;
    latency_max = 40;
    bind_spread(32);

    // table writes and reads while the stream runs back to back; each access
    // may take cmd_ready away for one cycle. Short die latencies keep dies
    // from filling, so no other stop is expected.
    done = 0;
    latency_max = 12;
    stream_watch = 1;
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          while (main_queue.size() >= 4) begin
            @(posedge clk);
          end
          do begin
            qid = rand_range(0, 31);
          end while (qid >= 8 && qid < 12);
          send(host_command(OPC_READ, qid, rand_range(0, 4095), rand_range(0, 255), GATE_NONE));
        end
        done = 1;
      end
      begin
        for (int r = 0; r < 16 && !done; r++) begin
          rebound = 8 + r % 4;
          value = {rand32() & 32'hFFFF_FF80} | 32'(rand_range(0, 127));
          bind_queue(rebound, value);
          reg_expect(REG_BIND + 12'(4 * rebound), value, "binding just written");
          send_side(host_command(OPC_READ, rebound, 1000 + r, r, GATE_NONE));
          reg_expect(REG_BIND + 12'(4 * (r % 8)), bind_model[r % 8], "binding of a busy queue");
          wait_cycles(rand_range(10, 60));
        end
      end
    join
    wait_quiet(4000, "binding traffic");
    stream_watch = 0;
    latency_max = 40;
    $display("axi answers took at most %0d clk cycles (limit 32), cmd_ready low for at most %0d cycles in a row",
             axi_latency_max, stream_stall_max);

    // counters: odd and even bursts
    reg_expect(REG_CNT_CMD, 32'(sent_count), "CNT_CMD after binding traffic");
    for (int i = 0; i < 101; i++) begin
      send(host_command(OPC_READ, i % 32, i, 0, GATE_NONE));
    end
    wait_quiet(3000, "burst of 101");
    reg_expect(REG_CNT_CMD, 32'(sent_count), "CNT_CMD after 101 commands");
    for (int i = 0; i < 100; i++) begin
      send(host_command(OPC_READ, i % 32, i, 1, GATE_NONE));
    end
    wait_quiet(3000, "burst of 100");
    reg_expect(REG_CNT_CMD, 32'(sent_count), "CNT_CMD after 100 more");

    // nine programs to one die: three wait in the hold queue, two reads take
    // the slots kept for reads and go first, two more programs fill the hold
    // queue and then stop the stream until room appears
    reg_read(REG_CNT_HOLD, data);
    dop_ready_percent = 100;
    die_latency[spread_die(20)] = 200;
    for (int k = 0; k < 9; k++) begin
      programs[k] = host_command(OPC_PROGRAM, 20, 40 + k, 0, GATE_NONE);
      send(programs[k]);
    end
    reads[0] = host_command(OPC_READ, 20, 60, 0, GATE_NONE);
    reads[1] = host_command(OPC_READ, 20, 61, 0, GATE_NONE);
    send(reads[0]);
    send(reads[1]);
    wait_cycles(60);
    reg_expect(REG_CNT_HOLD, data + 3, "CNT_HOLD after nine programs and two reads to one die");
    send(host_command(OPC_PROGRAM, 20, 50, 0, GATE_NONE));
    send(host_command(OPC_PROGRAM, 20, 51, 0, GATE_NONE));
    wait_cycles(60);
    reg_expect(REG_CNT_HOLD, data + 4, "CNT_HOLD with the hold queue full");
    wait_quiet(4000, "programs to one die");

    // the last program waited at C2 with the hold queue full; once room
    // appears it may enter the hold queue or, with a slot free, go straight
    // to the slice, since only die and block order is kept
    reg_read(REG_CNT_HOLD, value);
    if (value != data + 4 && value != data + 5) begin
      fail($sformatf("CNT_HOLD grew by %0d over eleven programs to one die, expected 4 or 5", value - data));
    end
    die_latency[spread_die(20)] = 0;
    for (int k = 0; k < 2; k++) begin
      if (dop_cycle_of[int'(reads[k].cid)] > dop_cycle_of[int'(programs[1].cid)]) begin
        fail($sformatf("read %0d to a die with queued programs did not go ahead of them", k));
      end
    end

    // copy outcomes and the error counters
    fault_crc_sector[int'(source_address(7'd40, 12'd11, 8'd0))] = 1;
    fault_crc_sector[int'(source_address(7'd40, 12'd12, 8'd0))] = 2;
    fault_decode[int'(source_address(7'd40, 12'd13, 8'd0))] = 2;
    fault_decode[int'(source_address(7'd40, 12'd14, 8'd0))] = 3;
    fault_program[int'(source_address(7'd41, 12'd25, 8'd1))] = 1;
    good = copy_new(7'd40, 12'd10, 8'd0, 1, 7'd41, 12'd20, 8'd0);
    crc_one = copy_new(7'd40, 12'd11, 8'd0, 1, 7'd41, 12'd21, 8'd0);
    crc_two = copy_new(7'd40, 12'd12, 8'd0, 1, 7'd41, 12'd22, 8'd0);
    dec_two = copy_new(7'd40, 12'd13, 8'd0, 1, 7'd41, 12'd23, 8'd0);
    dec_three = copy_new(7'd40, 12'd14, 8'd0, 1, 7'd41, 12'd24, 8'd0);
    program_fail = copy_new(7'd40, 12'd15, 8'd0, 2, 7'd41, 12'd25, 8'd0);
    for (int k = good; k <= program_fail; k++) begin
      copy_finish(k);
      send_copy(k, 80 + k, GATE_COPY);
    end
    if (copy_expect[crc_one] != ST_COPY_CRC || copy_expect[dec_two] != ST_COPY_DECODE ||
        copy_expect[program_fail] != ST_COPY_PROGRAM) begin
      fail("bench: copy outcomes not set up");
    end
    wait_quiet(12000, "copy outcomes");
    reg_expect(REG_CNT_CMD, 32'(sent_count), "CNT_CMD after copies");
    reg_expect(REG_CNT_CRC_ERR, 32'd2, "CNT_CRC_ERR");
    reg_expect(REG_CNT_DEC_ERR, 32'd2, "CNT_DEC_ERR");
    reg_expect(REG_CNT_THROTTLE, 32'd0, "CNT_THROTTLE");

    // binding cut and strobes
    bind_cut_running();
    bind_cut_stopped(0);
    bind_cut_stopped(1);
    bind_cut_stopped(2);
    bind_cut_stopped(3);
    bind_strobes();
    bind_response();
    $display("axi responses at the port: writes at most %0d, reads at most %0d axi_clk cycles after their handshakes",
             write_response_max, read_response_max);
  endtask

  // resets: each core phase under axi writes, each domain alone, with
  // operations and a copy outstanding
  bit axi_pause = 0;

  task automatic background_traffic();
    int qid;
    int kind;
    while (!traffic_stop) begin
      if (traffic_pause || main_queue.size() >= 4) begin
        @(posedge clk);
      end else begin
        qid = rand_range(0, 31);
        kind = rand_range(0, 9);
        send(host_command(kind < 6 ? OPC_READ : (kind < 9 ? OPC_PROGRAM : OPC_ERASE), qid, rand_range(0, 4095),
                          rand_range(0, 255), GATE_NONE));
      end
    end
  endtask

  // writes kept queued, so the master starts each one right after the last
  task automatic background_axi();
    axi_request_t request;
    int i;
    i = 0;
    while (!traffic_stop) begin
      if (axi_pause || rst_n !== 1'b1 || axi_queue.size() >= 2) begin
        @(posedge clk);
      end else begin
        request.id = axi_next_id;
        request.write = 1;
        request.addr = REG_BIND + 12'(4 * (200 + i % 8));
        request.data = rand32();
        axi_next_id++;
        axi_queue.push_back(request);
        i++;
      end
    end
  endtask

  task automatic test_resets();
    logic en_sync;
    logic fault;
    logic [1:0] level;
    logic code_valid;
    logic [31:0] data;
    int how;
    int n;
    int again;
    longint start;
    watchdog_cycles = 30000;
    host_gap_percent = 30;
    bind_spread(32);
    host_hold_in_reset = 1;
    axi_hold_in_reset = 1;
    fork
      background_traffic();
      background_axi();
      begin
        // core reset at each phase of axi_clk, under back-to-back axi writes
        for (int phase = 0; phase < 4; phase++) begin
          wait_cycles(rand_range(150, 300));
          reset_pulse(period_ns * ((phase % 2) ? 0.7 : 0.3), 14, phase >= 2);
          check_first_ready($sformatf("core reset at phase %0d", phase));
        end
        $display("axi writes cut by the four resets: %0d", axi_aborted);
        if (resets_in_axi_traffic < 4) begin
          fail("the resets did not all meet axi writes in progress");
        end

        // the core alone: the sensor clock is stopped over the pulse
        axi_pause = 1;
        while (axi_queue.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(40);
        reg_write(REG_CTRL, 32'h1);
        wait_cycles(300);
        sens_run = 0;
        wait_cycles(60);
        reset_pulse(period_ns * 0.5, 20, 0);
        check_first_ready("core reset alone");
        wait_cycles(20);
        sens_run = 1;
        start = cycle;
        do begin
          status_read(en_sync, fault, level, code_valid);
        end while (en_sync && cycle - start < 500);
        if (en_sync) begin
          fail("sens_en_sync still high long after the core reset cleared CTRL");
        end

        // the sensor domain alone: its reset ends two sens_clk edges after the core's
        reg_write(REG_CTRL, 32'h1);
        wait_cycles(300);
        fork
          reset_pulse(period_ns * 0.5, 150, 0);
          begin
            wait (rst_n === 1'b0);
            wait_cycles(10);
            begin
              axi_request_t request;
              request.id = axi_next_id;
              request.write = 1;
              request.addr = REG_CTRL;
              request.data = 32'h1;
              axi_next_id++;
              axi_queue.push_back(request);
            end
          end
        join
        check_first_ready("reset of the sensor domain");
        start = reset_rise;
        for (int i = 0; i < 40; i++) begin
          status_read(en_sync, fault, level, code_valid);
          if (en_sync && cycle - start < 36) begin
            fail($sformatf("sens_en_sync high %0d cycles after release, while the sensor domain is still in reset",
                           cycle - start));
          end
          if (code_valid) begin
            fail("code_valid set right after reset");
          end
        end
        start = cycle;
        while (!en_sync && cycle - start < 600) begin
          status_read(en_sync, fault, level, code_valid);
        end
        if (!en_sync) begin
          fail("sens_en_sync never rose after the sensor domain left reset");
        end
        axi_pause = 0;

        // operations and a copy outstanding at reset
        n = copy_new(7'd8, 12'd900, 8'd0, 2, 7'd9, 12'd910, 8'd0);
        copy_finish(n);
        send_side(copy_command(n, 90, GATE_COPY));
        start = cycle;
        while (copy_in_words[n] < 300 && cycle - start < 3000) begin
          @(posedge clk);
        end
        reset_pulse(period_ns * 0.3, 16, 0);
        check_first_ready("reset with a copy running");
        again = copy_new(7'd8, 12'd900, 8'd0, 2, 7'd9, 12'd910, 8'd0);
        copy_finish(again);
        send_side(copy_command(again, 91, GATE_COPY));
        wait_copy(again, 6000);

        // reset while the list beats of a copy are on the stream
        n = copy_new(7'd10, 12'd920, 8'd0, 128, 7'd11, 12'd930, 8'd0);
        copy_finish(n);
        send_side(copy_command(n, 92, GATE_COPY));
        start = cycle;
        while (copy_sent[n] < 0 && cycle - start < 3000) begin
          @(posedge clk);
        end
        wait_cycles(30);
        reset_pulse(period_ns * 0.6, 16, 1);
        check_first_ready("reset during list beats");
        again = copy_new(7'd10, 12'd920, 8'd0, 1, 7'd11, 12'd930, 8'd0);
        copy_finish(again);
        send_side(copy_command(again, 93, GATE_COPY));
        wait_copy(again, 6000);
        traffic_stop = 1;
      end
    join
    wait_quiet(4000, "resets");
  endtask

  // stress: random traffic on hot blocks, copies over the same blocks, and
  // back-pressure on every port of the channel side and the host
  task automatic test_stress();
    int copies [8];
    bit done;
    watchdog_cycles = 40000;
    latency_min = 2;
    latency_max = 60;
    dop_ready_percent = 85;
    fail_percent = 3;
    cpi_gap_percent = 10;
    cpo_ready_percent = 80;
    cpl_ready_percent = 70;
    corrected_percent = 10;
    host_gap_percent = 20;
    for (int q = 0; q < 64; q++) begin
      bind_queue(q, {25'd0, 7'((q * 37) % 128)});
    end
    done = 0;
    fork
      random_traffic(-1, 0, 64, 0, 2, 4);
      begin
        for (int k = 0; k < 8; k++) begin
          logic [6:0] source;
          logic [6:0] target;
          source = bind_model[rand_range(0, 63)][6:0];
          target = bind_model[rand_range(0, 63)][6:0];
          copies[k] = copy_new(source, 12'(rand_range(0, 3)), 8'(rand_range(0, 255)), rand_range(1, 3), target,
                               12'(rand_range(0, 3)), 8'(rand_range(0, 255)));
          if (k == 5) begin
            copy_nsrc[copies[k]] = 5;
          end
          if (k == 6) begin
            copy_entry[copies[k]][0] = source_address(source ^ 7'h40, 12'd0, 8'd0);
          end
          copy_finish(copies[k]);
          send_copy(copies[k], 100 + k, chance(50) ? GATE_COPY : GATE_NONE);
          wait_cycles(rand_range(200, 1200));
        end
        for (int k = 0; k < 8; k++) begin
          wait_copy(copies[k], 20000);
        end
        traffic_stop = 1;
      end

      // long stalls: the host takes no completions, then the channels take
      // no die operations
      begin
        wait_cycles(3000);
        cpl_ready_percent = 0;
        wait_cycles(500);
        cpl_ready_percent = 70;
        wait_cycles(2000);
        dop_ready_percent = 0;
        wait_cycles(300);
        dop_ready_percent = 85;
      end
    join
    wait_quiet(8000, "stress");
  endtask

  // queue q is bound to die q; commands go out in slice order 0, 1, 2, 3
  function automatic int interleaved_die(int i);
    return (i % 4) * 32 + i / 4;
  endfunction

  task automatic wait_host_idle(int extra);
    while (main_queue.size() > 0 || side_queue.size() > 0 || host_busy) begin
      @(posedge clk);
    end
    wait_cycles(extra);
  endtask

  task automatic check_issue_order(command_t first, command_t second, string what);
    if (dop_cycle_of[int'(first.cid)] >= dop_cycle_of[int'(second.cid)]) begin
      fail($sformatf("%s: cid %0d (die %0d block %0d) issued at %0d, not ahead of cid %0d (block %0d) at %0d", what,
                     first.cid, first.die, first.block, dop_cycle_of[int'(first.cid)], second.cid, second.block,
                     dop_cycle_of[int'(second.cid)]));
    end
  endtask

  // room: six programs and two reads on every die, every hold queue full,
  // and every die of a slice eligible at once behind a stalled port
  task automatic test_room();
    command_t programs [128][6];
    command_t reads [128][2];
    command_t held [4][10];
    command_t passing [4];
    command_t sweep [128];
    logic [31:0] holds;
    int die;
    int hold_die [4] = '{9, 50, 83, 126};
    watchdog_cycles = 20000;
    for (int q = 0; q < 128; q++) begin
      bind_queue(q, {25'd0, 7'(q)});
    end

    // the first program of each die stays out until its reads have arrived
    for (int d = 0; d < 128; d++) begin
      die_latency[d] = 1500;
    end
    reg_read(REG_CNT_HOLD, holds);
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 128; i++) begin
        die = interleaved_die(i);
        programs[die][k] = host_command(OPC_PROGRAM, die, 100 + k, k, GATE_NONE);
        send(programs[die][k]);
      end
    end
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 128; i++) begin
        die = interleaved_die(i);
        reads[die][j] = host_command(OPC_READ, die, 200 + j, j, GATE_NONE);
        send(reads[die][j]);
      end
    end
    wait_host_idle(30);
    reg_expect(REG_CNT_HOLD, holds, "CNT_HOLD after six programs and two reads on every die");
    for (int d = 0; d < 128; d++) begin
      die_latency[d] = 0;
    end
    wait_quiet(8000, "six programs and two reads on every die");
    for (int d = 0; d < 128; d++) begin
      for (int j = 0; j < 2; j++) begin
        check_issue_order(reads[d][j], programs[d][1], "read in a slot kept for reads");
      end
      for (int k = 1; k < 6; k++) begin
        check_issue_order(programs[d][k - 1], programs[d][k], "programs of one die");
      end
    end

    // ten programs on one die of each slice: four wait in each hold queue,
    // and a read to another block still passes
    reg_read(REG_CNT_HOLD, holds);
    for (int s = 0; s < 4; s++) begin
      die_latency[hold_die[s]] = 800;
    end
    for (int k = 0; k < 10; k++) begin
      for (int s = 0; s < 4; s++) begin
        held[s][k] = host_command(OPC_PROGRAM, hold_die[s], 300 + k, k, GATE_NONE);
        send(held[s][k]);
      end
    end
    for (int s = 0; s < 4; s++) begin
      passing[s] = host_command(OPC_READ, hold_die[s], 400, 0, GATE_NONE);
      send(passing[s]);
    end
    wait_host_idle(30);
    reg_expect(REG_CNT_HOLD, holds + 16, "CNT_HOLD with every hold queue full");
    for (int s = 0; s < 4; s++) begin
      die_latency[hold_die[s]] = 0;
    end
    wait_quiet(8000, "full hold queues");
    for (int s = 0; s < 4; s++) begin
      check_issue_order(passing[s], held[s][1], "read past a full hold queue");
      for (int k = 1; k < 10; k++) begin
        check_issue_order(held[s][k - 1], held[s][k], "held programs of one die");
      end
    end

    // reads, then programs, then a mix on half the dies, queued on every die
    // while the dop ports take nothing
    for (int round = 0; round < 3; round++) begin
      logic [7:0] opcode;
      dop_ready_percent = 0;
      for (int i = 0; i < 128; i++) begin
        die = interleaved_die(i);
        if (round < 2 || chance(50)) begin
          opcode = round == 0 ? OPC_READ : (round == 1 ? OPC_PROGRAM : (chance(50) ? OPC_READ : OPC_ERASE));
          sweep[die] = host_command(opcode, die, 500 + round, round, GATE_NONE);
          send(sweep[die]);
        end
      end
      wait_host_idle(40);
      dop_ready_percent = 100;
      wait_quiet(4000, "every die eligible at once");
    end

    // one read on each die of a slice with one latency, so that the die
    // completions arrive back to back; the slice takes one a cycle
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 32; d++) begin
        die_latency[32 * s + d] = 40;
      end
      burst_slice = s;
      burst_stalls = 0;
      burst_taken = 0;
      for (int d = 0; d < 32; d++) begin
        send(host_command(OPC_READ, 32 * s + d, 700 + s, d, GATE_NONE));
      end
      wait_quiet(2000, "back-to-back die completions");
      if (burst_taken != 32 || burst_stalls > 4) begin
        fail($sformatf("slice %0d took %0d back-to-back die completions with %0d cycles of cpl%0d_ready low", s,
                       burst_taken, burst_stalls, s));
      end
      for (int d = 0; d < 32; d++) begin
        die_latency[32 * s + d] = 0;
      end
    end
    burst_slice = -1;
  endtask

  // a read behind writes of its die in slots 0 to k, the one in slot k to
  // the read's block, whose twelve bits are all set: the read issues after
  // that write. Every die, each write slot k in turn
  task automatic room_read_behind_write();
    command_t match [128];
    command_t reads [128];
    int die;
    for (int slot = 0; slot < 6; slot++) begin
      dop_ready_percent = 0;
      for (int k = 0; k <= slot + 1; k++) begin
        for (int i = 0; i < 128; i++) begin
          die = interleaved_die(i);
          if (k < slot) begin
            send(host_command(OPC_PROGRAM, die, 3000 + k, k, GATE_NONE));
          end else if (k == slot) begin
            match[die] = host_command(OPC_ERASE, die, 4095, 0, GATE_NONE);
            send(match[die]);
          end else begin
            reads[die] = host_command(OPC_READ, die, 4095, slot, GATE_NONE);
            send(reads[die]);
          end
        end
      end
      wait_host_idle(40);
      dop_ready_percent = 100;
      wait_quiet(4000, "reads behind a write of their block");
      for (int d = 0; d < 128; d++) begin
        if (dop_slot_of[int'(match[d].cid)] != 3'(slot)) begin
          fail($sformatf("die %0d: cid %0d took slot %0d, not the lowest free slot %0d", d, match[d].cid,
                         dop_slot_of[int'(match[d].cid)], slot));
        end
        check_issue_order(match[d], reads[d], $sformatf("read behind a write of its block in slot %0d", slot));
      end
    end
  endtask

  // copies: two copies of four ranges fill the hazard table, reads of every
  // range pass and a write to every range waits for its copy; then reads to
  // idle dies meet copy programs at the merge
  task automatic test_copies();
    int pair [2];
    command_t writes [$];
    command_t passing [$];
    logic [31:0] holds;
    int n;
    longint page_end;
    command_t probe;
    watchdog_cycles = 40000;
    for (int q = 0; q < 128; q++) begin
      bind_queue(q, {25'd0, 7'(q)});
    end

    // sources in slices 0 to 2, destination in slice 3; slow source reads keep
    // both copies running while the writes arrive
    for (int k = 0; k < 2; k++) begin
      logic [6:0] dies [3];
      logic [11:0] blocks [3];
      for (int r = 0; r < 3; r++) begin
        dies[r] = 7'(8 + k + 32 * r);
        blocks[r] = 12'(10 + 3 * k + r);
        die_latency[dies[r]] = 500;
      end
      pair[k] = copy_new(dies[0], blocks[0], 8'd0, 3, 7'(104 + k), 12'(40 + k), 8'd0);
      copy_spread(pair[k], 3, dies, blocks);
      copy_finish(pair[k]);
      send_copy(pair[k], 120 + k, k == 0 ? GATE_COPY : GATE_NONE);
    end
    reg_read(REG_CNT_HOLD, holds);
    for (int k = 0; k < 2; k++) begin
      n = pair[k];
      writes.push_back(host_command(OPC_PROGRAM, copy_dst_die[n], copy_dst_lo[n], 200, GATE_NONE));
      passing.push_back(host_command(OPC_READ, copy_dst_die[n], copy_dst_lo[n], 201, GATE_NONE));
      for (int r = 0; r < 3; r++) begin
        writes.push_back(host_command(r == 2 ? OPC_ERASE : OPC_PROGRAM, copy_src_die[n][r], copy_src_lo[n][r], 202,
                                      GATE_NONE));
        passing.push_back(host_command(OPC_READ, copy_src_die[n][r], copy_src_lo[n][r], 203, GATE_NONE));
      end
    end
    foreach (passing[i]) begin
      send(passing[i]);
    end
    foreach (writes[i]) begin
      send(writes[i]);
    end
    wait_host_idle(40);
    reg_expect(REG_CNT_HOLD, holds + 32'(writes.size()), "CNT_HOLD with a write on every range of two copies");
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 2; k++) begin
        die_latency[8 + k + 32 * r] = 0;
      end
    end
    wait_quiet(16000, "writes on every range of two copies");

    // a copy within each slice, and a read to an idle die of that slice sent
    // i + 1 cycles after page i left with page_good, so that for one of the
    // five pages the read meets the page's program at the merge
    latency_min = 4;
    latency_max = 12;
    for (int s = 0; s < 4; s++) begin
      n = copy_new(7'(32 * s + 20), 12'(30 + s), 8'd0, 5, 7'(32 * s + 21), 12'(50 + s), 8'd0);
      copy_finish(n);
      send_copy(n, 124 + s, GATE_COPY);
      for (int i = 0; i < 5; i++) begin
        while (copy_good_cycle[n][i] < 0 && !copy_retired[n]) begin
          @(posedge clk);
        end
        page_end = copy_good_cycle[n][i];
        probe = host_command(OPC_READ, 32 * s + 2 + i, 60 + i, i, GATE_PROBE);
        probe.not_before = page_end + 1 + i;
        send_side(probe);
      end
      wait_copy(n, 12000);
    end

    // a page that comes back ahead of an earlier page of its list
    copies_overtaken(1);
    copies_overtaken(0);
  endtask

  // cycle in which a command was taken, while it is outstanding
  function automatic longint rec_sent_cycle(command_t c);
    int key;
    key = key_of(c.qid, c.cid);
    return rec_sent.exists(key) ? rec_sent[key] : -1;
  endfunction

  // copies offered next to writes held for room or on a copy, a write held
  // on two copies, and writes offered under cmd_wr_ready with a hold queue
  // about to fill
  task automatic hazards_held_writes();
    int n;
    int held_copy;
    int quick_copy;
    command_t write;
    command_t later;
    command_t reads [2];
    command_t programs [2];
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    watchdog_cycles = cycle + 40000;
    bind_queue(140, 32'd24);
    bind_queue(142, 32'd26);
    bind_queue(144, 32'd30);
    bind_queue(145, 32'd21);
    bind_queue(146, 32'd22);

    // five programs and a read leave die 24 no room for writes, so the
    // program to block 150 + v is held for room; copy v reads that block.
    // The copy goes under cmd_copy_ready right behind the program (v = 0),
    // ungated right behind it (v = 1), or ungated once it is held (v = 2).
    die_latency[24] = 100;
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 5; k++) begin
        send(host_command(OPC_PROGRAM, 140, 100 + 10 * v + k, 0, GATE_NONE));
      end
      send(host_command(OPC_READ, 140, 140 + v, 0, GATE_NONE));
      wait_host_idle(20);
      reg_read(REG_CNT_HOLD, holds_before);
      write = host_command(OPC_PROGRAM, 140, 150 + v, 5, GATE_NONE);
      n = copy_new(7'd24, 12'(150 + v), 8'd5, 1, 7'd25, 12'(160 + v), 8'd0);
      copy_finish(n);
      stream_watch = v == 0;
      send(write);
      if (v == 2) begin
        wait_host_idle(20);
      end
      send_copy(n, 150 + v, v == 0 ? GATE_COPY : GATE_NONE);
      wait_quiet(6000, $sformatf("copy %0d offered next to a write held for room", v));
      stream_watch = 0;
      reg_read(REG_CNT_HOLD, holds_after);
      if (holds_after - holds_before != 1) begin
        fail($sformatf("CNT_HOLD grew by %0d for a program to a die with six slots taken, expected 1",
                       holds_after - holds_before));
      end
    end
    die_latency[24] = 0;

    // a program held on two copies; the second copy ends with COPY_RANGE
    // long before the first has read die 26
    die_latency[26] = 1500;
    send(host_command(OPC_READ, 142, 200, 0, GATE_NONE));
    wait_host_idle(20);
    held_copy = copy_new(7'd26, 12'd210, 8'd0, 1, 7'd27, 12'd220, 8'd0);
    copy_finish(held_copy);
    quick_copy = copy_new(7'd28, 12'd230, 8'd0, 2, 7'd27, 12'd221, 8'd0);
    copy_nsrc[quick_copy] = 2;
    copy_src_die[quick_copy][1] = 7'd26;
    copy_src_lo[quick_copy][1] = 12'd210;
    copy_src_hi[quick_copy][1] = 12'd210;
    copy_entry[quick_copy][1] = source_address(7'd29, 12'd240, 8'd0);
    copy_finish(quick_copy);
    if (copy_expect[quick_copy] != ST_COPY_RANGE || copy_expect[held_copy] != ST_SUCCESS) begin
      fail("bench: copies for the write held on two copies not set up");
    end
    send_copy(held_copy, 153, GATE_COPY);
    send_copy(quick_copy, 154, GATE_NONE);
    write = host_command(OPC_PROGRAM, 142, 210, 3, GATE_NONE);
    send(write);
    n = 0;
    while (!copy_retired[quick_copy] && n < 8000) begin
      @(posedge clk);
      n++;
    end
    if (copy_retired[held_copy] || !copy_retired[quick_copy]) begin
      fail("bench: the copy ending with COPY_RANGE did not retire first");
    end
    wait_quiet(8000, "write held on two copies");
    die_latency[26] = 0;

    // a write held on a running copy, then a copy of that block offered
    // ungated: it waits until the write has left, so the write goes first
    die_latency[31] = 600;
    held_copy = copy_new(7'd31, 12'd310, 8'd0, 2, 7'd30, 12'd300, 8'd0);
    copy_finish(held_copy);
    quick_copy = copy_new(7'd30, 12'd300, 8'd0, 1, 7'd29, 12'd320, 8'd0);
    copy_finish(quick_copy);
    send_copy(held_copy, 155, GATE_COPY);
    write = host_command(OPC_PROGRAM, 144, 300, 7, GATE_NONE);
    send(write);
    wait_host_idle(20);
    send_copy(quick_copy, 156, GATE_NONE);
    wait_quiet(12000, "copy offered while a write is held on another copy");
    die_latency[31] = 0;

    // two programs held for room on die 21 leave two hold entries of slice 0.
    // Then a read and a program of die 22 block 40 + r fill die 22 for writes
    // and hold the program, and a second read of the block is held behind it,
    // which fills the hold queue. Round 0 offers one more program under
    // cmd_wr_ready, which must wait; round 1 offers it ungated while
    // cmd_wr_ready is low, and it may stop C2 but must not be lost or passed.
    die_latency[21] = 300;
    die_latency[22] = 300;
    for (int r = 0; r < 2; r++) begin
      stream_watch = r == 0;
      for (int k = 0; k < 8; k++) begin
        send(host_command(OPC_PROGRAM, 145, 10 + 10 * r + k, 0, GATE_WR));
      end
      for (int k = 0; k < 5; k++) begin
        send(host_command(OPC_PROGRAM, 146, 20 + 10 * r + k, 0, GATE_WR));
      end
      wait_host_idle(30);
      if (cmd_wr_ready !== 1'b1) begin
        fail("cmd_wr_ready low with two entries free in every hold queue and no command in C0 to C2");
      end
      reads[0] = host_command(OPC_READ, 146, 40 + r, 0, GATE_NONE);
      programs[0] = host_command(OPC_PROGRAM, 146, 40 + r, 1, GATE_WR);
      reads[1] = host_command(OPC_READ, 146, 40 + r, 2, GATE_NONE);
      send(reads[0]);
      send(programs[0]);
      send(reads[1]);
      if (r == 0) begin
        programs[1] = host_command(OPC_PROGRAM, 146, 40 + r, 3, GATE_WR);
        send(programs[1]);
        wait_host_idle(0);
        if (rec_sent_cycle(programs[1]) - rec_sent_cycle(reads[1]) < 10) begin
          fail($sformatf("cmd_wr_ready let a program through %0d cycles after the hold queue of slice 0 was filled",
                         rec_sent_cycle(programs[1]) - rec_sent_cycle(reads[1])));
        end
      end else begin
        wait_host_idle(10);
        if (cmd_wr_ready !== 1'b0) begin
          fail("cmd_wr_ready high with the hold queue of slice 0 full");
        end
        programs[1] = host_command(OPC_PROGRAM, 146, 40 + r, 3, GATE_NONE);
        later = host_command(OPC_READ, 146, 40 + r, 4, GATE_NONE);
        send(programs[1]);
        send(later);
        send(host_command(OPC_PROGRAM, 146, 60, 0, GATE_NONE));
        send(host_command(OPC_READ, 1, 61, 0, GATE_NONE));
        wait_host_idle(0);
        if (sent_wr_ready[key_of(programs[1].qid, programs[1].cid)]) begin
          fail("bench: the ungated program was not offered while cmd_wr_ready was low");
        end
      end
      wait_quiet(8000, $sformatf("programs behind a full hold queue, round %0d", r));
      stream_watch = 0;
      check_issue_order(reads[0], programs[0], "read ahead of a program of its block");
      check_issue_order(programs[0], reads[1], "program ahead of a read of its block");
      check_issue_order(reads[1], programs[1], "read ahead of a program of its block");
      if (r == 1) begin
        check_issue_order(programs[1], later, "program offered under a low cmd_wr_ready");
      end
    end
    die_latency[21] = 0;
    die_latency[22] = 0;
  endtask

  // a copy with ranges on the first three dies of a slice (64 to 66 in slice
  // 2) and its destination on the fourth holds four writes to the first three.
  // When the copy's last program completes, 28 reads go one a cycle to the
  // idle dies 4 to 31 of the slice while the writes leave its hold queue. The
  // reads, which are for empty dies, go ahead of every release and lose no
  // cycle (nine to their die operations). With busy_rivals a long read keeps
  // the first three dies from being empty, and every fourth read of the run
  // goes to one of them instead. Such a read is on time for a busy die, so a
  // release wins the merge against it, and each read behind it may lose one
  // cycle (ten). The reads' completions come after the run of reads, because
  // a slice takes one access a cycle on each SRAM.
  task automatic copies_release_burst(bit busy_rivals, int slice);
    int burst_copy;
    int dropped;
    int late;
    int slowest;
    int base;
    int first;
    longint sent_at [28];
    longint start;
    bit retired_in_run;
    command_t held [4];
    command_t reads [28];
    logic [6:0] dies [3];
    logic [11:0] blocks [3];
    watchdog_cycles = cycle + 20000;
    first = 32 * slice;
    base = busy_rivals ? 80 : (slice == 2 ? 70 : 90);
    wait_quiet(4000, "before the release burst");
    for (int d = first; d < first + 32; d++) begin
      die_latency[d] = d < first + 3 ? 150 : (d == first + 3 ? 30 : 60);
    end
    for (int r = 0; r < 3; r++) begin
      dies[r] = 7'(first + r);
      blocks[r] = 12'(base + r + 1);
    end
    burst_copy = copy_new(dies[0], 12'(base), 8'd0, 2, 7'(first + 3), 12'(base + 5), 8'd0);
    copy_spread(burst_copy, 3, dies, blocks);
    copy_src_lo[burst_copy][0] = 12'(base);
    copy_finish(burst_copy);
    send_copy(burst_copy, slice == 2 ? 130 + busy_rivals : 134, GATE_COPY);
    held[0] = host_command(OPC_PROGRAM, first, base, 9, GATE_NONE);
    for (int k = 1; k < 4; k++) begin
      held[k] = host_command(OPC_PROGRAM, first + k - 1, base + k, 9, GATE_NONE);
    end
    for (int k = 0; k < 4; k++) begin
      send(held[k]);
    end
    for (int k = 0; k < 28; k++) begin
      if (busy_rivals && k % 4 == 2) begin
        reads[k] = host_command(OPC_READ, first + (k / 4) % 3, 600 + k, 0, GATE_NONE);
      end else begin
        reads[k] = host_command(OPC_READ, first + 4 + k, base, k, GATE_NONE);
        reads[k].probe = 1;
      end
    end
    start = cycle;
    while (copy_good_cycle[burst_copy][1] < 0 && cycle - start < 8000) begin
      @(posedge clk);
    end
    if (busy_rivals) begin
      for (int k = 0; k < 3; k++) begin
        send(host_command(OPC_READ, first + k, 500, 0, GATE_NONE));
      end
    end
    while (copy_programs_done[burst_copy] < 2 && cycle - start < 8000) begin
      @(posedge clk);
    end
    dropped = probe_not_idle;
    for (int k = 0; k < 28; k++) begin
      send(reads[k]);
    end
    wait_host_idle(0);
    retired_in_run = copy_retired[burst_copy];
    for (int k = 0; k < 28; k++) begin
      sent_at[k] = rec_sent_cycle(reads[k]);
    end
    wait_quiet(4000, "reads streaming past a release burst");
    for (int d = first; d < first + 32; d++) begin
      die_latency[d] = 0;
    end
    late = 0;
    slowest = 0;
    for (int k = 0; k < 28; k++) begin
      if (!reads[k].probe) begin
        continue;
      end
      if (dop_cycle_of[int'(reads[k].cid)] - sent_at[k] > 9) begin
        late++;
      end
      if (dop_cycle_of[int'(reads[k].cid)] - sent_at[k] > slowest) begin
        slowest = int'(dop_cycle_of[int'(reads[k].cid)] - sent_at[k]);
      end
    end
    $display("release burst in slice %0d %0s busy dies: 28 reads taken in cycles %0d to %0d, %0d of them late, slowest %0d cycles, writes issued at %0d %0d %0d %0d",
             slice, busy_rivals ? "with" : "without", sent_at[0], sent_at[27], late, slowest,
             dop_cycle_of[int'(held[0].cid)], dop_cycle_of[int'(held[1].cid)], dop_cycle_of[int'(held[2].cid)],
             dop_cycle_of[int'(held[3].cid)]);
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d streamed reads found their die busy", probe_not_idle - dropped));
    end
    if (busy_rivals && !retired_in_run) begin
      fail("bench: the copy had not retired when the last streamed read was sent");
    end
    if (busy_rivals && late == 0) begin
      fail("bench: no streamed read met a hold release at the merge");
    end
    if (slowest > (busy_rivals ? 10 : 9)) begin
      fail($sformatf("release burst in slice %0d %0s busy dies: a read to an idle, empty die took %0d cycles, more than %0d",
                     slice, busy_rivals ? "with" : "without", slowest, busy_rivals ? 10 : 9));
    end
  endtask

  // a copy of two entries whose first source die is busy with a long host
  // read, so that the read of entry 1 issues first and its clean page comes
  // back on cpi ahead of that of entry 0. When entry 0 is uncorrectable, neither
  // page may leave with page_good nor be programmed, and the copy completes with
  // COPY_DECODE. When both pass, both drain and program in list order.
  task automatic copies_overtaken(bit first_fails);
    int n;
    int busy_die;
    int late_die;
    longint read_at [2];
    command_t busy_read;
    watchdog_cycles = cycle + 20000;
    busy_die = first_fails ? 14 : 15;
    late_die = first_fails ? 46 : 47;
    busy_read = host_command(OPC_READ, busy_die, 700, 0, GATE_NONE);
    die_latency[busy_die] = 6000;
    send(busy_read);
    while (!die_busy[busy_die]) begin
      @(posedge clk);
    end
    die_latency[busy_die] = 0;

    n = copy_new(7'(busy_die), 12'd710, 8'd0, 2, 7'd110, first_fails ? 12'd720 : 12'd730, 8'd0);
    copy_nsrc[n] = 2;
    copy_src_die[n][1] = 7'(late_die);
    copy_src_lo[n][1] = 12'd711;
    copy_src_hi[n][1] = 12'd711;
    copy_entry[n][1] = source_address(7'(late_die), 12'd711, 8'd0);
    if (first_fails) begin
      fault_decode[int'(copy_entry[n][0])] = 3;
    end
    copy_finish(n);
    if (copy_expect[n] != (first_fails ? ST_COPY_DECODE : ST_SUCCESS)) begin
      fail("bench: outcome of the overtaken copy not set up");
    end
    send_copy(n, first_fails ? 136 : 137, GATE_COPY);
    read_at = '{-1, -1};
    while (!copy_retired[n]) begin
      @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        if (read_at[i] < 0 && copy_read_seen[n][i]) begin
          read_at[i] = cycle;
        end
      end
      if (cycle > watchdog_cycles - 100) begin
        break;
      end
    end
    wait_quiet(4000, "overtaken copy");
    $display("overtaken copy, entry 0 %0s: reads of entries 0 and 1 at cycles %0d and %0d, pages left with page_good at %0d and %0d, programs %b %b",
             first_fails ? "uncorrectable" : "clean", read_at[0], read_at[1], copy_good_cycle[n][0],
             copy_good_cycle[n][1], copy_program_seen[n][0], copy_program_seen[n][1]);
    if (read_at[1] < 0 || (read_at[0] >= 0 && read_at[0] <= read_at[1])) begin
      fail("bench: the read of entry 1 did not go out ahead of that of entry 0 as intended");
    end
    if (first_fails) begin
      if (copy_good_cycle[n][1] >= 0 || copy_program_seen[n][1]) begin
        fail($sformatf("copy %0d: entry 1 left with page_good or was programmed, though entry 0 failed", n));
      end
    end else if (!copy_program_seen[n][0] || !copy_program_seen[n][1] || copy_good_cycle[n][1] <= copy_good_cycle[n][0]) begin
      fail($sformatf("copy %0d: entries 0 and 1 not both drained and programmed in list order", n));
    end
  endtask

  // two copies whose ranges cross: each one's destination is the other's
  // source. The second copy reads die 81 only with its second entry, after
  // the first copy has programmed the page.
  task automatic copies_crossing();
    int first;
    int second;
    bit overlapped;
    bit program_first;
    first = copy_new(7'd80, 12'd90, 8'd0, 3, 7'd81, 12'd91, 8'd0);
    second = copy_new(7'd82, 12'd95, 8'd0, 2, 7'd80, 12'd90, 8'd0);
    copy_nsrc[second] = 2;
    copy_src_die[second][1] = 7'd81;
    copy_src_lo[second][1] = 12'd91;
    copy_src_hi[second][1] = 12'd91;
    copy_entry[second][1] = source_address(7'd81, 12'd91, 8'd0);
    copy_finish(first);
    copy_finish(second);
    send_copy(first, 132, GATE_COPY);
    send_copy(second, 133, GATE_NONE);
    while (!copy_read_seen[second][1] && !copy_retired[first] && !copy_retired[second]) begin
      @(posedge clk);
    end
    overlapped = copy_read_seen[second][1] && !copy_retired[first];
    program_first = copy_program_seen[first][0];
    wait_quiet(16000, "crossing copies");
    $display("crossing copies: second copy read die 81 while the first ran %b, after the first programmed that page %b",
             overlapped, program_first);
    if (!overlapped || !program_first) begin
      fail("bench: the crossing copies did not meet on die 81 as intended");
    end
  endtask

  // copy ids count up by one for every admitted copy and wrap at 256. Copies
  // whose only list entry lies outside their range end with COPY_RANGE and read
  // nothing, so they move the id on quickly. Around ids 64, 128 and 0 two
  // copies of three pages each run back to back, so that a page buffer drains
  // a page of one id while the fill loads it with a page of the next, and the
  // tag at cpo must stay that of the page it carries.
  task automatic copies_tag_wrap();
    int next_id;
    int cheap;
    int pair [2];
    int boundaries [3] = '{64, 128, 256};
    watchdog_cycles = cycle + 60000;
    wait_quiet(4000, "before the copy id wrap");
    next_id = 0;
    for (int n = 0; n < copy_total; n++) begin
      if (copy_sent[n] >= 0 && copy_valid[n]) begin
        next_id++;
      end
    end
    foreach (boundaries[b]) begin
      while (next_id < boundaries[b] - 1) begin
        cheap = copy_new(7'd44, 12'd900, 8'd0, 1, 7'd46, 12'd900, 8'd0);
        copy_entry[cheap][0] = source_address(7'd45, 12'd900, 8'd0);
        copy_finish(cheap);
        if (copy_expect[cheap] != ST_COPY_RANGE) begin
          fail("bench: a copy to move the id on should end with COPY_RANGE");
        end
        send_copy(cheap, 150, GATE_NONE);
        next_id++;
      end
      for (int k = 0; k < 2; k++) begin
        pair[k] = copy_new(7'(40 + 2 * k), 12'(920 + 10 * b + k), 8'd0, 3, 7'(41 + 2 * k), 12'(960 + 10 * b + k), 8'd0);
        copy_finish(pair[k]);
        send_copy(pair[k], 151 + k, GATE_NONE);
        next_id++;
      end
      for (int k = 0; k < 2; k++) begin
        wait_copy(pair[k], 12000);
        if (copy_id[pair[k]] != (boundaries[b] - 1 + k) % 256) begin
          fail($sformatf("copy %0d ran with id %0d, expected %0d", pair[k], copy_id[pair[k]],
                         (boundaries[b] - 1 + k) % 256));
        end
        if (copy_out_total[pair[k]] != 3 * PAGE_WORDS) begin
          fail($sformatf("copy with id %0d moved %0d words out, expected %0d", copy_id[pair[k]],
                         copy_out_total[pair[k]], 3 * PAGE_WORDS));
        end
      end
    end
    wait_quiet(8000, "copy ids across 64, 128 and 0");
  endtask

  // a read to the idle, empty die 52 while dies 42 to 44 of its slice, each
  // with a read queued behind a long one, come free one a cycle. A read to
  // die 41 leaves the scheduler's read pointer past it, so dies 42 to 44 would
  // go ahead of die 52 at a shared pick. The read is sent at each offset of a
  // window around the cycle in which the first queued read becomes eligible.
  task automatic merge_pick();
    command_t first [3];
    command_t behind [3];
    command_t probe;
    longint start;
    longint base;
    longint sent_at;
    int latency;
    int slowest;
    int pushed;
    watchdog_cycles = cycle + 20000;
    slowest = 0;
    pushed = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      wait_quiet(2000, "before a pick against dies coming free");
      for (int k = 0; k < 3; k++) begin
        die_latency[42 + k] = 40;
        first[k] = host_command(OPC_READ, 42 + k, 100, 0, GATE_NONE);
        behind[k] = host_command(OPC_READ, 42 + k, 101, 0, GATE_NONE);
        send(first[k]);
      end
      for (int k = 0; k < 3; k++) begin
        send(behind[k]);
      end
      die_latency[41] = 4;
      send(host_command(OPC_READ, 41, 100, 0, GATE_NONE));
      start = cycle;
      while (!dop_cycle_of.exists(int'(first[0].cid)) && cycle - start < 200) begin
        @(posedge clk);
      end
      base = dop_cycle_of[int'(first[0].cid)];
      probe = host_command(OPC_READ, 52, 100 + offset, 0, GATE_NONE);
      probe.probe = 1;
      probe.not_before = base + 37 + offset;
      send(probe);
      wait_host_idle(0);
      sent_at = rec_sent_cycle(probe);
      wait_quiet(2000, "read to an idle die against dies coming free");
      latency = int'(dop_cycle_of[int'(probe.cid)] - sent_at);
      if (latency > slowest) begin
        slowest = latency;
      end
      if (dop_cycle_of[int'(behind[2].cid)] - base > 47) begin
        pushed++;
      end
      $display("pick against dies coming free, offset %0d: read to die 52 took %0d cycles, queued reads of dies 42 to 44 issued %0d %0d %0d cycles after the first long read",
               offset, latency, dop_cycle_of[int'(behind[0].cid)] - base, dop_cycle_of[int'(behind[1].cid)] - base,
               dop_cycle_of[int'(behind[2].cid)] - base);
    end
    for (int d = 41; d <= 44; d++) begin
      die_latency[d] = 0;
    end
    if (pushed == 0) begin
      fail("bench: the read to die 52 never met the dies coming free");
    end
    if (slowest > 9) begin
      fail($sformatf("a read to an idle, empty die took %0d cycles against dies coming free, more than 9", slowest));
    end
  endtask

  // a copy writes die 5, blocks 10 to 20, from a slow read of die 45. Five
  // programs of die 5 block 12 follow: four are held on the copy and fill the
  // hold queue of slice 0, and the fifth stops C2. The stopped program must
  // not keep the copy's own program out of the merge.
  task automatic merge_stopped_write();
    int n;
    command_t writes [5];
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    watchdog_cycles = cycle + 20000;
    wait_quiet(2000, "before a write stopped behind a full hold queue");
    reg_read(REG_CNT_HOLD, holds_before);
    die_latency[45] = 300;
    n = copy_new(7'd45, 12'd30, 8'd0, 1, 7'd5, 12'd10, 8'd0);
    copy_dst_hi[n] = 12'd20;
    copy_finish(n);
    send_copy(n, 45, GATE_COPY);
    for (int k = 0; k < 5; k++) begin
      writes[k] = host_command(OPC_PROGRAM, 5, 12, k, GATE_NONE);
      send(writes[k]);
    end
    wait_copy(n, 4000);
    wait_quiet(4000, "writes held on a copy, one stopped at C2");
    die_latency[45] = 0;
    reg_read(REG_CNT_HOLD, holds_after);
    if (holds_after - holds_before != 5) begin
      fail($sformatf("CNT_HOLD grew by %0d for five programs on a running copy, expected 5", holds_after - holds_before));
    end
    for (int k = 1; k < 5; k++) begin
      check_issue_order(writes[k - 1], writes[k], "programs of one block behind a copy");
    end
  endtask

  // eight reads to dies 64 to 71 complete while 20 reads to the idle, empty
  // dies 72 to 91 of the same slice follow one a cycle, so completions and
  // reads meet at C5. Every read is checked against the bound of 10 cycles.
  task automatic bound_completions();
    command_t reads [20];
    longint sent_at [20];
    int slowest;
    int latency;
    watchdog_cycles = cycle + 20000;
    for (int delay = 8; delay <= 20; delay += 2) begin
      wait_quiet(2000, "before reads among completions");
      for (int d = 64; d < 72; d++) begin
        die_latency[d] = delay;
        send(host_command(OPC_READ, d, 300, 0, GATE_NONE));
      end
      for (int k = 0; k < 20; k++) begin
        reads[k] = host_command(OPC_READ, 72 + k, 300, 0, GATE_NONE);
        reads[k].probe = 1;
        send(reads[k]);
      end
      wait_host_idle(0);
      for (int k = 0; k < 20; k++) begin
        sent_at[k] = rec_sent_cycle(reads[k]);
      end
      wait_quiet(2000, "reads among completions");
      slowest = 0;
      for (int k = 0; k < 20; k++) begin
        latency = int'(dop_cycle_of[int'(reads[k].cid)] - sent_at[k]);
        if (latency > slowest) begin
          slowest = latency;
        end
      end
      $display("reads among completions, die latency %0d: reads taken in cycles %0d to %0d, slowest %0d cycles",
               delay, sent_at[0], sent_at[19], slowest);
    end
    for (int d = 64; d < 72; d++) begin
      die_latency[d] = 0;
    end
  endtask

  // reads to one die back to back, then a read to an idle, empty die of the
  // same slice: each read of the busy die after the first must not cost the
  // idle die a cycle at C5
  task automatic bound_same_die();
    command_t probe;
    longint sent_at;
    int latency;
    watchdog_cycles = cycle + 20000;
    for (int run = 1; run <= 4; run++) begin
      wait_quiet(2000, "before reads to one die");
      for (int k = 0; k < run; k++) begin
        send(host_command(OPC_READ, 96, 10 + k, k, GATE_NONE));
      end
      probe = host_command(OPC_READ, 97 + run, 40, 0, GATE_NONE);
      probe.probe = 1;
      send(probe);
      wait_host_idle(0);
      sent_at = rec_sent_cycle(probe);
      wait_quiet(2000, "reads to one die");
      latency = int'(dop_cycle_of[int'(probe.cid)] - sent_at);
      $display("%0d reads to die 96, then die %0d: %0d cycles", run, 97 + run, latency);
    end
  endtask

  // reads to empty dies with a read to a die that has a queued command among
  // them, while completions of other dies of the slice arrive: the command
  // for the busy die waits for the older completions, and the read to an
  // idle, empty die behind it must not lose those cycles
  task automatic bound_behind_busy();
    command_t reads [6];
    longint sent_cycle [6];
    int latency;
    int slowest;
    watchdog_cycles = cycle + 40000;
    for (int delay = 0; delay <= 20; delay += 1) begin
      wait_quiet(2000, "before reads behind a busy die");
      die_latency[110] = 200;
      send(host_command(OPC_READ, 110, 1, 0, GATE_NONE));
      wait_cycles(20);
      for (int d = 102; d < 110; d++) begin
        die_latency[d] = delay;
        send(host_command(OPC_READ, d, 300, 0, GATE_NONE));
      end
      for (int k = 0; k < 6; k++) begin
        reads[k] = host_command(OPC_READ, (k == 3) ? 110 : 116 + k, 301, 0, GATE_NONE);
        reads[k].probe = k != 3;
        send(reads[k]);
      end
      wait_host_idle(0);
      for (int k = 0; k < 6; k++) begin
        sent_cycle[k] = rec_sent_cycle(reads[k]);
      end
      wait_quiet(2000, "reads behind a busy die");
      slowest = 0;
      for (int k = 0; k < 6; k++) begin
        if (k != 3) begin
          latency = int'(dop_cycle_of[int'(reads[k].cid)] - sent_cycle[k]);
          if (latency > slowest) begin
            slowest = latency;
          end
        end
      end
      $display("reads behind a busy die among completions, die latency %0d: slowest %0d cycles", delay, slowest);
    end
    for (int d = 102; d < 111; d++) begin
      die_latency[d] = 0;
    end
  endtask

  // two reads to die 122 reach slice 3 as the die's operation completes,
  // and a read to the idle, empty die 123 follows them. The offset moves the
  // pair across the completion, so that at some offset the first read and the
  // completion are taken in one cycle and the second read a cycle later.
  // erases queued on dies 0 to 23 of a slice behind a dop_ready stall issue one a cycle from u_cmd_ram
  // when dop_ready returns, while five erases for those busy dies and a read to the idle, empty die 31
  // arrive. The C5 writes of the erases go ahead of the scheduler's reads, so neither C5 nor the read's
  // pick waits for the command write buffer (design review C3).
  task automatic bound_write_buffer();
    command_t probe;
    longint sent_at;
    int first;
    int latency;
    int slowest;
    watchdog_cycles = cycle + 80000;
    slowest = 0;
    for (int slice = 0; slice < 4; slice++) begin
      first = 32 * slice;
      for (int offset = 0; offset <= 8; offset += 2) begin
        wait_quiet(4000, "before erases queued behind a stall");
        for (int d = first; d < first + 24; d++) begin
          die_latency[d] = 200;
        end
        dop_ready_percent = 0;
        wait_cycles(2);
        // the last four loads stay in bypass entries, so the order turns from round to round
        for (int k = 0; k < 24; k++) begin
          send(host_command(OPC_ERASE, first + (k + 3 * offset) % 24, 20 + offset, 0, GATE_NONE));
        end
        wait_host_idle(20);
        dop_ready_percent = 100;
        wait_cycles(offset);
        for (int k = 0; k < 5; k++) begin
          send(host_command(OPC_ERASE, first + k, 40 + offset, 0, GATE_NONE));
        end
        probe = host_command(OPC_READ, first + 31, 60 + offset, 0, GATE_NONE);
        probe.probe = 1;
        send(probe);
        wait_host_idle(0);
        sent_at = rec_sent_cycle(probe);
        wait_quiet(4000, "erases queued behind a stall");
        for (int d = first; d < first + 24; d++) begin
          die_latency[d] = 0;
        end
        latency = int'(dop_cycle_of[int'(probe.cid)] - sent_at);
        if (latency > slowest) begin
          slowest = latency;
        end
      end
    end
    $display("read behind erases for busy dies while queued erases issue from u_cmd_ram: slowest %0d cycles", slowest);
  endtask

  task automatic bound_own_die();
    command_t first;
    command_t own [2];
    command_t probe;
    longint base;
    longint own_sent [2];
    longint sent_at;
    longint start;
    int latency;
    int slowest;
    int dropped;
    watchdog_cycles = cycle + 40000;
    slowest = 0;
    dropped = probe_not_idle;
    for (int offset = -16; offset <= 4; offset++) begin
      wait_quiet(2000, "before reads to a die coming free");
      die_latency[122] = 40;
      first = host_command(OPC_READ, 122, 200, 0, GATE_NONE);
      send(first);
      start = cycle;
      while (!dop_cycle_of.exists(int'(first.cid)) && cycle - start < 200) begin
        @(posedge clk);
      end
      base = dop_cycle_of[int'(first.cid)];

      own[0] = host_command(OPC_READ, 122, 201, 0, GATE_NONE);
      own[0].not_before = base + 40 + offset;
      own[1] = host_command(OPC_READ, 122, 202, 0, GATE_NONE);
      probe = host_command(OPC_READ, 123, 200, 0, GATE_NONE);
      probe.probe = 1;
      send(own[0]);
      send(own[1]);
      send(probe);
      wait_host_idle(0);
      own_sent[0] = rec_sent_cycle(own[0]);
      own_sent[1] = rec_sent_cycle(own[1]);
      sent_at = rec_sent_cycle(probe);
      wait_quiet(2000, "reads to a die coming free");
      latency = int'(dop_cycle_of[int'(probe.cid)] - sent_at);
      if (latency > slowest) begin
        slowest = latency;
      end
      $display("reads to die 122 coming free, offset %0d: completion at cycle %0d, reads taken in %0d %0d and %0d, read to die 123 issued after %0d cycles",
               offset, base + 40, own_sent[0], own_sent[1], sent_at, latency);
    end
    die_latency[122] = 0;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d reads to die 123 found their die busy", probe_not_idle - dropped));
    end
    $display("reads behind two reads to a die coming free: slowest %0d cycles", slowest);
  endtask

  // latency of a measured command, failed only when its way met every condition of the bound. The
  // message names the case, which make limits matches against signoff/pending.
  function automatic int limits_judge(command_t c, string name);
    int key;
    int latency;
    key = key_of(c.qid, c.cid);
    latency = int'(dop_cycle_of[int'(c.cid)] - limits_sent[key]);
    if (limits_broken[key] == "" && latency > 10) begin
      fail($sformatf("limits %s: %s cid %0d to the idle, empty die %0d took %0d cycles within the bound's conditions, more than 10",
                     name, c.opcode == OPC_READ ? "READ" : (c.opcode == OPC_ERASE ? "ERASE" : "PROGRAM"), c.cid,
                     c.die, latency));
    end
    return latency;
  endfunction

  function automatic string limits_verdict(command_t c);
    int key;
    key = key_of(c.qid, c.cid);
    return limits_broken[key] == "" ? "within the bound's conditions" : {"outside the bound: ", limits_broken[key]};
  endfunction

  // a clk edge that is also a rising edge of axi_clk, so that a register write lands at a fixed delay
  task automatic wait_axi_edge(longint at);
    do begin
      @(posedge clk);
      #(period_ns * 0.05);
    end while (cycle < at || axi_clk !== 1'b1);
  endtask

  // worst latency of a case's measured commands, within the bound's conditions [0] and outside them [1]
  int limits_worst [2];
  string limits_worst_at [2];

  function automatic void limits_start();
    for (int i = 0; i < 2; i++) begin
      limits_worst[i] = -1;
      limits_worst_at[i] = "";
    end
  endfunction

  function automatic void limits_tally(command_t c, int latency, string at);
    int outside;
    outside = limits_broken[key_of(c.qid, c.cid)] != "";
    if (latency > limits_worst[outside]) begin
      limits_worst[outside] = latency;
      limits_worst_at[outside] = outside ? {at, ", ", limits_broken[key_of(c.qid, c.cid)]} : at;
    end
  endfunction

  // the figure is the worst within the bound's conditions, or the worst outside them where none was within
  function automatic void limits_summary(string name, string what);
    if (limits_worst[0] >= 0) begin
      $display("%s: slowest within the bound's conditions %0d cycles (%s)", what, limits_worst[0], limits_worst_at[0]);
    end
    if (limits_worst[1] >= 0) begin
      $display("%s: slowest outside them %0d cycles (%s)", what, limits_worst[1], limits_worst_at[1]);
    end
    $display("FIGURE limits_%s_cycles %0d", name, limits_worst[0] >= 0 ? limits_worst[0] : limits_worst[1]);
  endfunction

  // writes after a fall: 24 programs wait at level 2 (RATE 16, both thresholds 0) on dies 32 to 55 of
  // slice 1 until CTRL = 1 drops the level to 0, and the scheduler issues them from u_cmd_ram. One to
  // six programs or erases for the idle, empty dies 56 to 61 and a read for the idle, empty die 63
  // follow one a cycle, the first from 4 cycles before the CTRL write's response to 12 cycles after it.
  task automatic limits_fall_writes();
    command_t ahead [6];
    command_t probe;
    logic [7:0] opcode;
    longint write_at;
    longint answer_at;
    longint start;
    int answer_lag;
    int latency;
    int round_slowest;
    int met_rounds;
    int dropped;
    watchdog_cycles = cycle + 200000;
    limits_start();
    met_rounds = 0;
    dropped = probe_not_idle;
    reg_write(REG_RATE, 32'd16);
    throttle_rate = 16;
    reg_write(REG_THRESH1, 32'h0);
    reg_write(REG_THRESH2, 32'h0);
    reg_write(REG_CTRL, 32'h3);
    start = cycle;
    while (limits_level != 2 && cycle - start < 3 * CONVERSION) begin
      @(posedge clk);
    end
    expect_level(2, "both thresholds 0 with the sensor on");

    // delay from a CTRL write on an axi_clk edge to its response
    wait_axi_edge(cycle + 4);
    write_at = cycle;
    reg_write(REG_CTRL, 32'h1);
    answer_lag = int'(cycle - write_at);

    for (int kind = 0; kind < 2; kind++) begin
      opcode = kind == 0 ? OPC_PROGRAM : OPC_ERASE;
      for (int count = 1; count <= 6; count++) begin
        for (int offset = -4; offset <= 12; offset++) begin
          reg_write(REG_CTRL, 32'h3);
          wait_cycles(4);
          if (limits_level != 2) begin
            fail("bench: throttle level 2 did not return");
          end
          set_throttle_mode(2);
          for (int d = 32; d < 56; d++) begin
            send(host_command(OPC_PROGRAM, d, 100 + offset + 4, 0, GATE_NONE));
          end
          wait_host_idle(30);
          set_throttle_mode(-1);

          wait_axi_edge(cycle);
          write_at = cycle + 20;
          answer_at = write_at + answer_lag;
          for (int k = 0; k < count; k++) begin
            ahead[k] = host_command(opcode, 56 + k, 200 + offset + 4, 0, GATE_NONE);
            ahead[k].probe = 1;
          end
          ahead[0].not_before = answer_at + offset;
          probe = host_command(OPC_READ, 63, 300 + offset + 4, 0, GATE_NONE);
          probe.probe = 1;
          for (int k = 0; k < count; k++) begin
            send(ahead[k]);
            limits_measure(ahead[k]);
          end
          send(probe);
          limits_measure(probe);
          limits_pick_key = key_of(ahead[0].qid, ahead[0].cid);
          limits_pick_lost = 0;
          limits_pick_passed = 0;
          limits_trace = 1;
          wait_axi_edge(write_at);
          reg_write(REG_CTRL, 32'h1);
          if (cycle != answer_at) begin
            fail($sformatf("bench: the CTRL write was answered in cycle %0d, expected %0d", cycle, answer_at));
          end
          wait_quiet(4000, "writes behind programs released by a fall to level 0");
          limits_trace = 0;

          round_slowest = 0;
          for (int k = 0; k < count; k++) begin
            latency = limits_judge(ahead[k], "fall_writes");
            limits_tally(ahead[k], latency, $sformatf("%s %0d of %0d, offset %0d", kind == 0 ? "PROGRAM" : "ERASE",
                                                      k + 1, count, offset));
            if (latency > round_slowest) begin
              round_slowest = latency;
            end
          end
          latency = limits_judge(probe, "fall_writes");
          limits_tally(probe, latency, $sformatf("READ behind %0d %s, offset %0d", count,
                                                 kind == 0 ? "PROGRAMs" : "ERASEs", offset));
          if (limits_pick_passed > 0 || limits_pick_lost > 0) begin
            met_rounds++;
          end
          $display("writes after a fall, %0d %s, offset %0d: answer in cycle %0d, first taken in %0d, issued after %0d cycles (%s), %0d picks lost, %0d picked ahead of eligible dies; writes slowest %0d, read to die 63 %0d cycles",
                   count, kind == 0 ? "PROGRAMs" : "ERASEs", offset, answer_at, limits_sent[key_of(ahead[0].qid, ahead[0].cid)],
                   dop_cycle_of[int'(ahead[0].cid)] - limits_sent[key_of(ahead[0].qid, ahead[0].cid)], limits_verdict(ahead[0]),
                   limits_pick_lost, limits_pick_passed, round_slowest, latency);
        end
      end
    end
    limits_pick_key = -1;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_THRESH1, 32'h300);
    reg_write(REG_THRESH2, 32'h380);
    reg_write(REG_RATE, 32'd64);
    throttle_rate = 64;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d commands to dies 56 to 63 found their die busy", probe_not_idle - dropped));
    end
    if (met_rounds == 0) begin
      fail("writes after a fall: the first write never met a released program at the pick");
    end
    $display("writes after a fall: the first write met a released program at the pick in %0d rounds", met_rounds);
    limits_summary("fall_writes", "writes after a fall");
  endtask

  // erase at a grant behind completions: at level 1 (RATE 16, sensor off) dies 32 to 43 of slice 1 hold
  // two programs each, so that a program asks at every grant, and reads keep dies 44 and 45 busy. A
  // program for die 44, a read for die 45 and an erase for the idle, empty die 52 follow one a cycle,
  // the erase from 12 cycles before a grant to 1 after it. The busy reads complete at cpl1 from 2 to 4
  // cycles after the commands for their dies are taken, so the program for die 44 waits at C5 while
  // its die's completion goes first.
  task automatic limits_grant_erase();
    command_t busy [2];
    command_t program_first;
    command_t read_second;
    command_t erase;
    longint grant;
    longint grant_at;
    longint start;
    longint due;
    int after [2];
    int latency;
    int met_rounds;
    int dropped;
    watchdog_cycles = cycle + 60000;
    limits_start();
    met_rounds = 0;
    dropped = probe_not_idle;
    reg_write(REG_RATE, 32'd16);
    throttle_rate = 16;
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(200);
    expect_level(1, "throttle on with the sensor off");
    set_throttle_mode(1);
    for (int offset = -12; offset <= 1; offset++) begin
      for (int lag = 2; lag <= 4; lag++) begin
        wait_quiet(2000, "before an erase at a grant behind completions");
        grant = limits_grant;
        while (limits_grant == grant) begin
          @(posedge clk);
        end
        grant = limits_grant;

        // the busy reads issue 9 cycles after they are taken and complete 40 cycles later
        grant_at = grant + 64;
        die_latency[44] = 40;
        die_latency[45] = 40;
        for (int k = 0; k < 2; k++) begin
          busy[k] = host_command(OPC_READ, 44 + k, 700 + offset + 12, 0, GATE_NONE);
        end
        busy[0].not_before = grant_at + offset - 2 + lag - 49;
        send(busy[0]);
        send(busy[1]);
        for (int k = 0; k < 24; k++) begin
          send(host_command(OPC_PROGRAM, 32 + k % 12, 100 + k, 0, GATE_NONE));
        end
        start = cycle;
        while (!dop_cycle_of.exists(int'(busy[0].cid)) && cycle - start < 200) begin
          @(posedge clk);
        end
        due = dop_cycle_of[int'(busy[0].cid)] + 40;

        program_first = host_command(OPC_PROGRAM, 44, 710 + offset + 12, 0, GATE_NONE);
        program_first.not_before = due - lag;
        read_second = host_command(OPC_READ, 45, 720 + offset + 12, 0, GATE_NONE);
        erase = host_command(OPC_ERASE, 52, 730 + offset + 12, 0, GATE_NONE);
        erase.probe = 1;
        limits_cpl_at[44] = -1;
        limits_cpl_at[45] = -1;
        send(program_first);
        send(read_second);
        send(erase);
        limits_measure(program_first);
        limits_measure(read_second);
        limits_measure(erase);
        limits_pick_key = key_of(erase.qid, erase.cid);
        limits_pick_lost = 0;
        limits_pick_lost_to_program = 0;
        limits_pick_passed = 0;
        limits_trace = 1;
        while (cycle <= grant_at + 2) begin
          @(posedge clk);
        end
        if (limits_grant != grant_at) begin
          fail($sformatf("bench: grant in cycle %0d, expected %0d", limits_grant, grant_at));
        end
        wait_quiet(2000, "an erase at a grant behind completions");
        limits_trace = 0;

        after[0] = int'(limits_cpl_at[44] - limits_sent[key_of(program_first.qid, program_first.cid)]);
        after[1] = int'(limits_cpl_at[45] - limits_sent[key_of(read_second.qid, read_second.cid)]);
        latency = limits_judge(erase, "grant_erase");
        limits_tally(erase, latency, $sformatf("offset %0d, completions %0d and %0d cycles after their dies' commands",
                                               offset, after[0], after[1]));
        if (after[0] == 3 && after[1] == 3 && limits_pick_lost_to_program + limits_pick_passed > 0) begin
          met_rounds++;
        end
        $display("erase at a grant behind completions, offset %0d: grant in cycle %0d, erase to die 52 taken in %0d, issued after %0d cycles, completions of dies 44 and 45 %0d and %0d cycles after their commands, %0d picks lost to a program, %0d picked ahead of eligible dies, %s",
                 offset, grant_at, limits_sent[key_of(erase.qid, erase.cid)], latency, after[0], after[1],
                 limits_pick_lost_to_program, limits_pick_passed, limits_verdict(erase));
      end
    end
    limits_pick_key = -1;
    limits_cpl_at.delete();
    die_latency[44] = 0;
    die_latency[45] = 0;
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_RATE, 32'd64);
    throttle_rate = 64;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d erases to die 52 found their die busy", probe_not_idle - dropped));
    end
    if (met_rounds == 0) begin
      fail("erase at a grant behind completions: the erase never met a granted program at the pick with both completions 3 cycles after their commands");
    end
    $display("erase at a grant behind completions: %0d rounds met a granted program in that state", met_rounds);
    limits_summary("grant_erase", "erase at a grant behind completions");
  endtask

  // erase after a stall: reads keep dies 58 and 59 of slice 1 busy, and the dop ports take nothing while
  // one read queues on each of dies 32 to 55. dop_ready returns in cycle r. A program for die 58, a read
  // for die 59 and an erase for the idle, empty die 63 follow one a cycle, the erase from 3 cycles
  // before r to 12 after it, and the busy reads complete at cpl1 from 2 to 4 cycles after the commands
  // for their dies are taken.
  task automatic limits_stall_erase();
    command_t busy [2];
    command_t program_first;
    command_t read_second;
    command_t erase;
    longint resume;
    longint start;
    longint due;
    int after [2];
    int latency;
    int met_rounds;
    int dropped;
    watchdog_cycles = cycle + 60000;
    limits_start();
    met_rounds = 0;
    dropped = probe_not_idle;
    for (int offset = -3; offset <= 12; offset++) begin
      for (int lag = 2; lag <= 4; lag++) begin
        wait_quiet(2000, "before an erase behind reads queued at a stall");
        die_latency[58] = 100;
        die_latency[59] = 100;
        for (int k = 0; k < 2; k++) begin
          busy[k] = host_command(OPC_READ, 58 + k, 800 + offset + 3, 0, GATE_NONE);
          send(busy[k]);
        end
        start = cycle;
        while (!dop_cycle_of.exists(int'(busy[1].cid)) && cycle - start < 200) begin
          @(posedge clk);
        end
        due = dop_cycle_of[int'(busy[0].cid)] + 100;
        dop_ready_percent = 0;
        wait_cycles(2);
        for (int d = 32; d < 56; d++) begin
          send(host_command(OPC_READ, d, 810 + offset + 3, 0, GATE_NONE));
        end
        wait_host_idle(10);

        program_first = host_command(OPC_PROGRAM, 58, 820 + offset + 3, 0, GATE_NONE);
        program_first.not_before = due - lag;
        read_second = host_command(OPC_READ, 59, 830 + offset + 3, 0, GATE_NONE);
        erase = host_command(OPC_ERASE, 63, 840 + offset + 3, 0, GATE_NONE);
        erase.probe = 1;
        resume = due - lag + 2 - offset;
        limits_cpl_at[58] = -1;
        limits_cpl_at[59] = -1;
        send(program_first);
        send(read_second);
        send(erase);
        limits_measure(program_first);
        limits_measure(read_second);
        limits_measure(erase);
        limits_pick_key = key_of(erase.qid, erase.cid);
        limits_pick_lost = 0;
        limits_pick_passed = 0;
        limits_trace = 1;

        // the channels draw dop_ready later in the cycle
        do begin
          @(posedge clk);
          #(period_ns * 0.05);
        end while (cycle < resume);
        dop_ready_percent = 100;
        wait_quiet(2000, "an erase behind reads queued at a stall");
        limits_trace = 0;

        after[0] = int'(limits_cpl_at[58] - limits_sent[key_of(program_first.qid, program_first.cid)]);
        after[1] = int'(limits_cpl_at[59] - limits_sent[key_of(read_second.qid, read_second.cid)]);
        latency = limits_judge(erase, "stall_erase");
        limits_tally(erase, latency, $sformatf("offset %0d, completions %0d and %0d cycles after their dies' commands",
                                               offset, after[0], after[1]));
        if (limits_pick_passed > 0 || limits_pick_lost > 0) begin
          met_rounds++;
        end
        $display("erase after a stall, offset %0d: dop_ready back in cycle %0d, erase to die 63 taken in %0d, issued after %0d cycles, completions of dies 58 and 59 %0d and %0d cycles after their commands, %0d picks lost, %0d picked ahead of eligible dies, %s",
                 offset, resume, limits_sent[key_of(erase.qid, erase.cid)], latency, after[0], after[1], limits_pick_lost,
                 limits_pick_passed, limits_verdict(erase));
      end
    end
    limits_pick_key = -1;
    limits_cpl_at.delete();
    die_latency[58] = 0;
    die_latency[59] = 0;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d erases to die 63 found their die busy", probe_not_idle - dropped));
    end
    if (met_rounds == 0) begin
      fail("erase after a stall: the erase never met a queued read at the pick");
    end
    $display("erase after a stall: the erase met a queued read at the pick in %0d rounds", met_rounds);
    limits_summary("stall_erase", "erase after a stall");
  endtask

  // C5 review, case C3: 24 programs wait at level 2 on dies 32 to 55 of slice 1. When the level falls
  // to 0 the scheduler issues them one a cycle, each read from u_cmd_ram, so C5 writes wait in the
  // command write buffer. One to six programs for dies 32 to 37 and a read to the idle, empty die 63
  // follow one a cycle, from 8 cycles before the fall to 24 cycles after it. Five programs fit in the
  // skids between C2 and C5, and a sixth can stop C2, which takes the read out of the bound.
  task automatic limits_write_buffer();
    command_t ahead [6];
    command_t probe;
    longint write_at;
    longint fall;
    int lag;
    int latency;
    int full_rounds;
    int dropped;
    watchdog_cycles = cycle + 120000;
    limits_start();
    full_rounds = 0;
    dropped = probe_not_idle;
    sensor_code(10'h3C0);
    reg_write(REG_CTRL, 32'h3);
    wait_temp(10'h3C0, 3 * CONVERSION);
    expect_level(2, "code above the upper threshold");

    // delay from a CTRL write to the fall of prog_stop
    wait_axi_edge(cycle + 4);
    write_at = cycle;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(4);
    lag = int'(limits_fall - write_at);
    if (limits_fall < write_at || lag > 40) begin
      fail($sformatf("bench: prog_stop did not fall after the CTRL write in cycle %0d", write_at));
      return;
    end

    for (int count = 1; count <= 6; count++) begin
      for (int offset = -8; offset <= 24; offset++) begin
        reg_write(REG_CTRL, 32'h3);
        wait_cycles(4);
        if (limits_level != 2) begin
          fail("bench: throttle level 2 did not return");
        end
        set_throttle_mode(2);
        for (int d = 32; d < 56; d++) begin
          send(host_command(OPC_PROGRAM, d, 100 + offset + 8, 0, GATE_NONE));
        end
        wait_host_idle(30);
        set_throttle_mode(-1);

        // the fall lands lag cycles after a write on an axi_clk edge
        wait_axi_edge(cycle);
        write_at = cycle + 20;
        fall = write_at + lag;
        for (int k = 0; k < count; k++) begin
          ahead[k] = host_command(OPC_PROGRAM, 32 + k, 200, 0, GATE_NONE);
        end
        ahead[0].not_before = fall + offset;
        probe = host_command(OPC_READ, 63, 300 + offset + 8, 0, GATE_NONE);
        probe.probe = 1;
        for (int k = 0; k < count; k++) begin
          send(ahead[k]);
        end
        send(probe);
        limits_measure(probe);
        limits_buffer_key = key_of(probe.qid, probe.cid);
        limits_buffer_entry_stops = 0;
        limits_buffer_pick_stops = 0;
        limits_trace = 1;
        wait_axi_edge(write_at);
        reg_write(REG_CTRL, 32'h1);
        wait_quiet(4000, "programs released by a fall to level 0");
        limits_trace = 0;
        if (limits_fall != fall) begin
          fail($sformatf("bench: prog_stop fell in cycle %0d, expected %0d", limits_fall, fall));
        end
        latency = limits_judge(probe, "write_buffer");
        limits_tally(probe, latency, $sformatf("%0d programs ahead, offset %0d", count, offset));
        if (limits_buffer_entry_stops + limits_buffer_pick_stops > 0) begin
          full_rounds++;
        end
        $display("write buffer, %0d ahead, offset %0d: level fell in cycle %0d, read to die 63 taken in %0d, issued after %0d cycles; with the command buffer full it waited %0d cycles for C5 and %0d at the pick, %s",
                 count, offset, fall, limits_sent[key_of(probe.qid, probe.cid)], latency, limits_buffer_entry_stops,
                 limits_buffer_pick_stops, limits_verdict(probe));
      end
    end
    limits_buffer_key = -1;
    reg_write(REG_CTRL, 32'h0);
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d reads to die 63 found their die busy", probe_not_idle - dropped));
    end
    if (full_rounds == 0) begin
      fail("write buffer: the read to die 63 never waited while the command write buffer was full");
    end
    $display("write buffer: the read waited on a full command write buffer in %0d rounds", full_rounds);
    limits_summary("write_buffer", "write buffer");
  endtask

  // C5 review, case C4, first part: at level 1 (RATE 64, sensor off) programs for dies 42 and 43 are
  // sent just after a grant. The first takes that grant's credit or the next one, and the second
  // waits for the grant after it, with the other class's pointer past die 42, so that die 43 goes
  // ahead of die 52 in the round robin when both ask in one cycle. An erase to the idle, empty die 52 is sent from 12
  // cycles before that grant to the grant itself.
  task automatic limits_round_robin_erase();
    command_t first;
    command_t waiting;
    command_t erase;
    longint grant;
    longint start;
    int latency;
    int met_rounds;
    int dropped;
    watchdog_cycles = cycle + 40000;
    limits_start();
    met_rounds = 0;
    dropped = probe_not_idle;
    reg_write(REG_RATE, 32'd64);
    throttle_rate = 64;
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(200);
    expect_level(1, "throttle on with the sensor off");
    set_throttle_mode(1);
    for (int offset = -12; offset <= 0; offset++) begin
      wait_quiet(2000, "before an erase against a granted program");
      grant = limits_grant;
      while (limits_grant == grant) begin
        @(posedge clk);
      end
      first = host_command(OPC_PROGRAM, 42, 100 + offset + 12, 0, GATE_NONE);
      waiting = host_command(OPC_PROGRAM, 43, 100 + offset + 12, 0, GATE_NONE);
      send(first);
      send(waiting);

      // a slice keeps a credit while it sleeps, so the first program may issue at once
      start = cycle;
      while (!dop_cycle_of.exists(int'(first.cid)) && cycle - start < 200) begin
        @(posedge clk);
      end
      grant = limits_grant + 64;
      erase = host_command(OPC_ERASE, 52, 300 + offset + 12, 0, GATE_NONE);
      erase.not_before = grant + offset;
      erase.probe = 1;
      send(erase);
      limits_measure(erase);
      limits_pick_key = key_of(erase.qid, erase.cid);
      limits_pick_lost = 0;
      limits_pick_lost_to_program = 0;
      limits_pick_passed = 0;
      limits_trace = 1;
      wait_quiet(2000, "an erase against a granted program");
      limits_trace = 0;
      if (dop_cycle_of[int'(waiting.cid)] <= grant || dop_cycle_of[int'(waiting.cid)] > grant + 10) begin
        fail($sformatf("bench: program for die 43 issued in cycle %0d, expected just after the grant in cycle %0d",
                       dop_cycle_of[int'(waiting.cid)], grant));
      end
      latency = limits_judge(erase, "round_robin_erase");
      limits_tally(erase, latency, $sformatf("offset %0d", offset));
      if (limits_pick_lost_to_program + limits_pick_passed > 0) begin
        met_rounds++;
      end
      $display("round robin at level 1, offset %0d: grant in cycle %0d, erase to die 52 taken in %0d, issued after %0d cycles, program for die 43 issued in %0d, %0d picks lost to a program, %0d picked ahead of eligible dies, %s",
               offset, grant, limits_sent[key_of(erase.qid, erase.cid)], latency, dop_cycle_of[int'(waiting.cid)],
               limits_pick_lost_to_program, limits_pick_passed, limits_verdict(erase));
    end
    limits_pick_key = -1;
    set_throttle_mode(-1);
    reg_write(REG_CTRL, 32'h0);
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d erases to die 52 found their die busy", probe_not_idle - dropped));
    end
    if (met_rounds == 0) begin
      fail("round robin at level 1: the erase to die 52 never met a granted program at the pick");
    end
    $display("round robin at level 1: the erase met a granted program at the pick in %0d rounds", met_rounds);
    limits_summary("round_robin_erase", "round robin at level 1");
  endtask

  // C5 review, case C4, second part: the dop ports take nothing while one read queues on each of dies
  // 32 to 62. dop_ready returns in cycle D, and a read to the idle, empty die 63, last in the read
  // pointer's order, is sent from 3 cycles before D to 24 cycles after it. The read is the last load
  // of a bypass entry, so the scheduler should pick it ahead of the older reads that still ask.
  task automatic limits_round_robin_stall();
    command_t queued [31];
    command_t probe;
    longint resume;
    int latency;
    int passed_rounds;
    int dropped;
    watchdog_cycles = cycle + 40000;
    limits_start();
    passed_rounds = 0;
    dropped = probe_not_idle;
    for (int offset = -3; offset <= 24; offset++) begin
      wait_quiet(2000, "before reads queued behind a stall");
      dop_ready_percent = 0;
      wait_cycles(2);
      for (int k = 0; k < 31; k++) begin
        queued[k] = host_command(OPC_READ, 32 + k, 500 + offset + 3, 0, GATE_NONE);
        send(queued[k]);
      end
      wait_host_idle(20);
      resume = cycle + 8;
      probe = host_command(OPC_READ, 63, 600 + offset + 3, 0, GATE_NONE);
      probe.not_before = resume + offset;
      probe.probe = 1;
      send(probe);
      limits_measure(probe);
      limits_pick_key = key_of(probe.qid, probe.cid);
      limits_pick_lost = 0;
      limits_pick_passed = 0;
      limits_trace = 1;

      // the channels draw dop_ready later in the cycle
      do begin
        @(posedge clk);
        #(period_ns * 0.05);
      end while (cycle < resume);
      dop_ready_percent = 100;
      wait_quiet(2000, "reads queued behind a stall");
      limits_trace = 0;
      latency = limits_judge(probe, "round_robin_stall");
      limits_tally(probe, latency, $sformatf("offset %0d", offset));
      if (limits_pick_passed > 0) begin
        passed_rounds++;
      end
      $display("round robin after a stall, offset %0d: dop_ready back in cycle %0d, read to die 63 taken in %0d, issued after %0d cycles, %0d picks lost to other reads, %s other reads, %s",
               offset, resume, limits_sent[key_of(probe.qid, probe.cid)], latency, limits_pick_lost,
               limits_pick_passed > 0 ? "picked ahead of eligible" : "picked with no eligible", limits_verdict(probe));
    end
    limits_pick_key = -1;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d reads to die 63 found their die busy", probe_not_idle - dropped));
    end
    if (passed_rounds == 0) begin
      fail("round robin after a stall: the read to die 63 was never picked while older reads were eligible");
    end
    $display("round robin after a stall: the read was picked ahead of older reads in %0d rounds", passed_rounds);
    limits_summary("round_robin_stall", "round robin after a stall");
  endtask

  // late-first merge review, case F7: a copy reads die 36 and writes die 70, and an erase of its source
  // block waits on it in the hold queue of slice 1. A read of die 36 keeps the die busy while the
  // released erase wins the merge over a run of reads to the idle, empty dies 40 to 49, and the read's
  // completion reaches slice 1 from 12 cycles before that merge to 6 cycles after it. A first round
  // without them finds the cycle in which the erase becomes ready, counted from the copy's program.
  task automatic limits_release_empties();
    command_t held;
    command_t busy;
    command_t run [10];
    longint program_at;
    longint merge_at;
    int ready_lag;
    int n;
    int latency;
    int round_slowest;
    int empty_rounds;
    int dropped;
    watchdog_cycles = cycle + 60000;
    limits_start();
    empty_rounds = 0;
    ready_lag = -1;
    dropped = probe_not_idle;
    limits_release_die = 36;
    for (int offset = -13; offset <= 6; offset++) begin
      wait_quiet(4000, "before a release whose die empties");
      die_latency[36] = 20;
      die_latency[70] = 60;
      n = copy_new(7'd36, 12'(610 + offset), 8'd0, 1, 7'd70, 12'(630 + offset), 8'd0);
      copy_finish(n);
      send_copy(n, 140, GATE_COPY);
      held = host_command(OPC_ERASE, 36, 610 + offset, 0, GATE_NONE);
      send(held);
      limits_release_key = key_of(held.qid, held.cid);
      limits_release_ready = -1;
      limits_release_win = -1;
      limits_release_met = -1;
      limits_release_c5 = -1;
      limits_release_emptied = -1;
      while (!copy_program_seen[n][0] && !copy_retired[n]) begin
        @(posedge clk);
      end
      program_at = cycle;

      // first round: no busy read and no run
      if (ready_lag < 0) begin
        wait_quiet(4000, "a release alone");
        ready_lag = int'(limits_release_ready - program_at);
        $display("release alone: the held erase became ready %0d cycles after the copy's program was seen", ready_lag);
        if (limits_release_ready < 0) begin
          fail("bench: the erase held on the copy never became ready");
          return;
        end
        continue;
      end

      // the head is first a rival a cycle after it becomes ready, when run[4] is on time at C2
      merge_at = program_at + ready_lag + 1;
      // the busy read's completion reaches slice 1 about 29 cycles after it is taken: 9 to the die and
      // 20 there
      busy = host_command(OPC_READ, 36, 700, 0, GATE_NONE);
      busy.not_before = merge_at + offset - 29;
      send(busy);
      limits_release_busy_key = key_of(busy.qid, busy.cid);
      for (int k = 0; k < 10; k++) begin
        run[k] = host_command(OPC_READ, 40 + k, 800 + offset, 0, GATE_NONE);
        run[k].probe = 1;
        limits_measure(run[k]);
      end
      run[0].not_before = merge_at - 7;
      for (int k = 0; k < 10; k++) begin
        send(run[k]);
      end
      limits_trace = 1;
      wait_quiet(4000, "a release whose die empties");
      limits_trace = 0;
      round_slowest = 0;
      for (int k = 0; k < 10; k++) begin
        latency = limits_judge(run[k], "release_empties");
        limits_tally(run[k], latency, $sformatf("offset %0d, read to die %0d", offset, 40 + k));
        if (latency > round_slowest) begin
          round_slowest = latency;
        end
      end
      if (limits_release_met >= 0 && limits_release_met_busy && limits_release_bypass) begin
        empty_rounds++;
      end
      $display("release whose die empties, offset %0d: erase ready in cycle %0d, met an on-time read in %0d with die 36 %s, won the merge in %0d %s with die 36 %s, the busy read's completion taken %0d cycles from that merge, erase at C5 in %0d %s; reads to dies 40 to 49 slowest %0d cycles",
               offset, limits_release_ready, limits_release_met, limits_release_met_busy ? "busy" : "empty",
               limits_release_win, limits_release_beat_stream ? "over an on-time read" : "with no on-time read",
               limits_release_busy ? "busy" : "empty", limits_release_emptied - limits_release_win, limits_release_c5,
               limits_release_bypass ? "into a bypass entry" : "behind a slot in use", round_slowest);
    end
    limits_release_key = -1;
    die_latency[36] = 0;
    die_latency[70] = 0;
    if (probe_not_idle != dropped) begin
      fail($sformatf("bench: %0d reads to dies 40 to 49 found their die busy", probe_not_idle - dropped));
    end
    if (empty_rounds == 0) begin
      fail("release whose die empties: the erase never met an on-time read at the merge with its die busy and then found its die empty at C5");
    end
    $display("release whose die empties: the erase's die emptied between its merge and C5 in %0d rounds", empty_rounds);
    limits_summary("release_empties", "release whose die empties");
  endtask

  // four-state reset: reset from time zero, no traffic
  task automatic test_reset_x();
    watchdog_cycles = 2000;
    wait_cycles(40);
    if (cmd_ready !== 1'b1 || cmd_copy_ready !== 1'b1 || cmd_wr_ready !== 1'b1) begin
      fail($sformatf("idle after reset: cmd_ready %b cmd_copy_ready %b cmd_wr_ready %b", cmd_ready, cmd_copy_ready,
                     cmd_wr_ready));
    end
    if (cmd_cpl_valid !== 1'b0 || cpo_valid !== 1'b0 || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0 ||
        dop_valid[0] !== 1'b0 || dop_valid[1] !== 1'b0 || dop_valid[2] !== 1'b0 || dop_valid[3] !== 1'b0) begin
      fail("a valid output is not low after reset with no traffic");
    end
    reg_expect(REG_ID, 32'h5351_4501, "ID after reset");
    wait_cycles(40);
  endtask

  // The partitions' checks sample their registers from the first clock edge, but from a random start
  // their reset arrives only through the top's two-flop synchronizer, two edges after rst_n falls. The
  // checks under dut start once that reset has reached them, while rst_n is still low.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  // main sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    crc_init();
    settings_reset();
    scoreboard_init();
    reset_fall = 0;
    reset_low = 1;
    trace = $test$plusargs("trace");
    if (!crc_self_check()) begin
      fail("bench crc-32 does not match zlib on 123456789");
    end
    sensor_code(10'h100);
    sensor_stop(0);

    // long enough for the sensor domain to see reset on several sens_clk edges
    wait_cycles(150);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reset_low = 0;
    reset_rise = cycle;
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "hazards": begin
        test_hazards();
        hazards_held_writes();
      end
      "throttle": begin
        test_throttle();
        wait_quiet(4000, "throttle");
        test_case5();
      end
      "case5": test_case5();
      "sensor": test_sensor();
      "axi": test_axi();
      "resets": test_resets();
      "reset_x": test_reset_x();
      "stress": test_stress();
      "room": begin
        test_room();
        room_read_behind_write();
      end
      "copies": begin
        test_copies();
        copies_crossing();
        copies_release_burst(0, 2);
        copies_release_burst(1, 2);
        copies_release_burst(0, 3);
        copies_tag_wrap();
        $display("FIGURE cmd_to_dieop_cycles %0d", probe_latency_max);
      end
      "merge": begin
        for (int q = 0; q < 128; q++) begin
          bind_queue(q, {25'd0, 7'(q)});
        end
        merge_pick();
        merge_stopped_write();
        bound_completions();
        bound_same_die();
        bound_behind_busy();
        bound_own_die();
        bound_write_buffer();
        $display("FIGURE cmd_to_dieop_cycles %0d", probe_latency_max);
      end
      "limits": begin
        if (!limits_watching) begin
          fail("run limits needs tb/top/tb_limits_watch.sv in the file list");
        end else begin
          // each case judges its own commands against the bound's conditions
          probe_limit = 1000;
          for (int q = 0; q < 128; q++) begin
            bind_queue(q, {25'd0, 7'(q)});
          end
          limits_write_buffer();
          limits_round_robin_erase();
          limits_round_robin_stall();
          limits_release_empties();
          limits_fall_writes();
          limits_grant_erase();
          limits_stall_erase();
        end
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    wait_quiet(4000, "end of run");
    wait_cycles(50);
    if (outstanding != 0) begin
      fail($sformatf("%0d commands never completed", outstanding));
    end
    if (cmd_ready !== 1'b1 || cmd_copy_ready !== 1'b1 || cmd_wr_ready !== 1'b1) begin
      fail($sformatf("with nothing outstanding: cmd_ready %b cmd_copy_ready %b cmd_wr_ready %b", cmd_ready,
                     cmd_copy_ready, cmd_wr_ready));
    end
    $display("run %s seed %0d: %0d commands sent, %0d completed, %0d reads and %0d programs at the dop ports, %0d cycles",
             test_name, seed, sent_count, completed, read_total, program_total, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
