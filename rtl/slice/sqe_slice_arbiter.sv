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
  logic [WIDTH-1:0] candidates;

  // or of all lower bits, in log depth
  function automatic logic [WIDTH-1:0] lower_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // requests above the last grant go first
  assign masked = request & above;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & ~lower_or(candidates);
  assign any_request = request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= lower_or(grant);
    end
  end

endmodule
