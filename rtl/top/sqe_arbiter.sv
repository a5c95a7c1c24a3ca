module sqe_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int W = $clog2(N);

  // round robin from the source after the last grant
  logic [W-1:0] start;
  logic [W-1:0] chosen;

  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    chosen = start;
    for (int i = 0; i < N; i++) begin
      logic [W:0] j;
      j = {1'b0, start} + (W + 1)'(i);
      if (j >= (W + 1)'(N)) begin
        j = j - (W + 1)'(N);
      end
      for (int g = 0; g < N; g++) begin
        if (!found && (j == (W + 1)'(g)) && request[g]) begin
          found = 1'b1;
          grant[g] = 1'b1;
          chosen = W'(g);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (advance && (request != '0)) begin
      start <= (chosen == W'(N - 1)) ? '0 : chosen + W'(1);
    end
  end

endmodule
