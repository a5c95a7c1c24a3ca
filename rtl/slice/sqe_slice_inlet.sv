module sqe_slice_inlet #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             take;
  logic             ready_n;

  // the port ready is a flop of its own, with the port gate folded in
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= spare_valid || take;
    end
  end

  // it sees every clock edge, so the data flops load only with new data
  always_ff @(posedge clk) begin
    if ((!out_valid || out_ready) && (spare_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

  // held as its complement, whose inverted flop output drives the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_n <= 1'b1;
    end else if (!out_valid || out_ready) begin
      ready_n <= !open_next;
    end else begin
      ready_n <= !(open_next && !(spare_valid || take));
    end
  end

  assign in_ready = !ready_n;

endmodule
