module sqe_slice_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any_request
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // or of all lower bits, in log depth
  function automatic logic [WIDTH-1:0] lower_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // requests above the last grant go first; both searches run side by side
  assign masked = request & above;
  assign masked_grant = masked & ~lower_or(masked);
  assign plain_grant = request & ~lower_or(request);
  assign grant = (masked != '0) ? masked_grant : plain_grant;
  assign any_request = request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= lower_or(grant);
    end
  end

endmodule
