module sqe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic [7:0]   cmd_qid,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_qid,
  output logic [1:0]   out_kind,
  output logic [3:0]   out_stamp,
  output logic [3:0]   cycle,
  output logic         host_accept,
  output logic         write_accept,
  output logic         copy_accept
);

  import sqe_pkg::*;

  // beat kinds: 0 command, 1 copy range beat, 2 copy list beat
  logic [7:0] entries_left;
  logic       range_next;
  logic [1:0] kind;
  logic       accept;
  logic       is_head;
  logic [7:0] opcode;
  logic [7:0] count;

  assign accept = cmd_valid && cmd_ready;
  assign is_head = !range_next && (entries_left == 8'd0);
  assign opcode = cmd_data[7:0];
  assign count = cmd_data[CPH_COUNT_LSB +: 8];

  always_comb begin
    if (is_head) begin
      kind = 2'd0;
    end else if (range_next) begin
      kind = 2'd1;
    end else begin
      kind = 2'd2;
    end
  end

  // copy beat tracking, with the list count taken straight from the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_left <= 8'd0;
      range_next <= 1'b0;
    end else if (accept) begin
      if (is_head) begin
        if (opcode == OPC_COPY) begin
          entries_left <= count;
          range_next <= 1'b1;
        end
      end else if (range_next) begin
        range_next <= 1'b0;
      end else begin
        entries_left <= (entries_left > 8'd2) ? entries_left - 8'd2 : 8'd0;
      end
    end
  end

  // admission bookkeeping
  always_comb begin
    host_accept = accept && is_head && ((opcode == OPC_READ) || (opcode == OPC_PROGRAM) || (opcode == OPC_ERASE));
    write_accept = accept && is_head && ((opcode == OPC_PROGRAM) || (opcode == OPC_ERASE));
    copy_accept = accept && (!is_head || (opcode == OPC_COPY));
  end

  // each beat carries the cycle of its transfer, so that C2 can tell a
  // command that has already waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 4'd0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  sqe_skid #(.WIDTH(142)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data({cycle, kind, cmd_qid, cmd_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_stamp, out_kind, out_qid, out_data})
  );

endmodule
