module sqe_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_event,
  input  logic        hold_event,
  input  logic        throttle_event,
  input  logic        crc_event,
  input  logic        decode_event,
  output logic [31:0] commands,
  output logic [31:0] holds,
  output logic [31:0] throttle_cycles,
  output logic [31:0] crc_errors,
  output logic [31:0] decode_errors
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commands <= 32'd0;
      holds <= 32'd0;
      throttle_cycles <= 32'd0;
      crc_errors <= 32'd0;
      decode_errors <= 32'd0;
    end else begin
      if (command_event) begin
        commands <= commands + 32'd1;
      end
      if (hold_event) begin
        holds <= holds + 32'd1;
      end
      if (throttle_event) begin
        throttle_cycles <= throttle_cycles + 32'd1;
      end
      if (crc_event) begin
        crc_errors <= crc_errors + 32'd1;
      end
      if (decode_event) begin
        decode_errors <= decode_errors + 32'd1;
      end
    end
  end

endmodule
