module sqe_cplmux (
  input  logic        clk,
  input  logic        rst_n,

  // slices
  input  logic [3:0]  slice_rsp_valid,
  output logic [3:0]  slice_rsp_ready,
  input  logic [63:0] slice_rsp_data [4],

  // copy partition
  input  logic        copy_rsp_valid,
  output logic        copy_rsp_ready,
  input  logic [63:0] copy_rsp_data,
  input  logic [7:0]  copy_rsp_copy,
  output logic        copy_opc_valid,
  input  logic        copy_opc_ready,
  output logic [63:0] copy_opc_data,
  output logic        copy_wake,

  // retirement of a copy
  output logic        release_valid,
  output logic [7:0]  release_copy,

  // own completions
  input  logic        own_valid,
  output logic        own_ready,
  input  logic [38:0] own_data,

  // host
  output logic        cmd_cpl_valid,
  input  logic        cmd_cpl_ready,
  output logic [63:0] cmd_cpl_data
);

  import sqe_pkg::*;

  localparam int SOURCES = SLICES + 2;

  logic [SOURCES-1:0] host_request;
  logic [SOURCES-1:0] host_grant;
  logic [38:0]        host_data [SOURCES];
  logic [SLICES-1:0]  opc_request;
  logic [SLICES-1:0]  opc_grant;
  logic [46:0]        slice_data [SLICES];
  logic [SLICES-1:0]  slice_valid;
  logic               copy_valid;
  logic               own_queued;
  logic [38:0]        copy_data;
  logic [38:0]        own_queue_data;
  logic               out_ready;
  logic               opc_ready;

  // slice completions: host operations to the host, copy operations to the copy partition
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [3:0] status;

    sqe_inbuf #(.WIDTH(47)) u_in (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(slice_rsp_valid[s]),
      .in_ready(slice_rsp_ready[s]),
      .in_data(slice_rsp_data[s][46:0]),
      .out_valid(slice_valid[s]),
      .out_ready((host_grant[s] && out_ready) || (opc_grant[s] && opc_ready)),
      .out_data(slice_data[s])
    );

    assign status = slice_data[s][RSP_STATUS_LSB +: 4];
    assign host_request[s] = slice_valid[s] && !slice_data[s][RSP_COPY_BIT];
    assign opc_request[s] = slice_valid[s] && slice_data[s][RSP_COPY_BIT];

    always_comb begin
      host_data[s] = 39'd0;
      host_data[s][23:0] = slice_data[s][23:0];
      host_data[s][CPL_STATUS_LSB +: 4] = (status != 4'd0) ? ST_DIE_FAIL : ST_SUCCESS;
      host_data[s][CPL_DIESTAT_LSB +: 4] = status;
      host_data[s][CPL_DIE_LSB +: 7] = slice_data[s][RSP_DIE_LSB +: 7];
    end
  end

  // copy retirement frees the copy's hazard entries; a copy completion carries no die status
  assign release_valid = copy_rsp_valid && copy_rsp_ready;
  assign release_copy = copy_rsp_copy;

  sqe_skid #(.WIDTH(39)) u_copy_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(copy_rsp_valid),
    .in_ready(copy_rsp_ready),
    .in_data({copy_rsp_data[38:32], 4'd0, copy_rsp_data[27:0]}),
    .out_valid(copy_valid),
    .out_ready(host_grant[SLICES] && out_ready),
    .out_data(copy_data)
  );

  sqe_skid #(.WIDTH(39)) u_own_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(own_valid),
    .in_ready(own_ready),
    .in_data(own_data),
    .out_valid(own_queued),
    .out_ready(host_grant[SLICES+1] && out_ready),
    .out_data(own_queue_data)
  );

  assign host_request[SLICES] = copy_valid;
  assign host_request[SLICES+1] = own_queued;
  assign host_data[SLICES] = copy_data;
  assign host_data[SLICES+1] = own_queue_data;

  // host completions
  logic [38:0] host_pick;
  logic [38:0] host_out;

  sqe_arbiter #(.N(SOURCES)) u_host_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(host_request),
    .advance(out_ready),
    .grant(host_grant)
  );

  always_comb begin
    host_pick = 39'd0;
    for (int i = 0; i < SOURCES; i++) begin
      if (host_grant[i]) begin
        host_pick = host_pick | host_data[i];
      end
    end
  end

  sqe_skid #(.WIDTH(39)) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|host_request),
    .in_ready(out_ready),
    .in_data(host_pick),
    .out_valid(cmd_cpl_valid),
    .out_ready(cmd_cpl_ready),
    .out_data(host_out)
  );

  assign cmd_cpl_data = {25'd0, host_out};

  // completions of copy operations
  logic [46:0] opc_pick;
  logic [46:0] opc_held;

  sqe_arbiter #(.N(SLICES)) u_opc_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(opc_request),
    .advance(opc_ready),
    .grant(opc_grant)
  );

  always_comb begin
    opc_pick = 47'd0;
    for (int i = 0; i < SLICES; i++) begin
      if (opc_grant[i]) begin
        opc_pick = opc_pick | slice_data[i];
      end
    end
  end

  // one register is enough, as copy operations complete at most twice a page
  assign opc_ready = !copy_opc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_opc_valid <= 1'b0;
    end else if (opc_ready) begin
      copy_opc_valid <= |opc_request;
    end else if (copy_opc_ready) begin
      copy_opc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opc_ready) begin
      opc_held <= opc_pick;
    end
  end

  assign copy_opc_data = {17'd0, opc_held};

  assign copy_wake = (|opc_request) || copy_opc_valid;

endmodule
