module sqe_occupancy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        add,
  input  logic [4:0]  add_die,
  input  logic        free,
  input  logic [4:0]  free_die,
  output logic [1:0]  state [32]
);

  import sqe_pkg::*;

  logic [3:0] used [DIES_PER_SLICE];

  for (genvar d = 0; d < DIES_PER_SLICE; d++) begin : g_die
    logic up;
    logic down;

    assign up = add && (add_die == 5'(d));
    assign down = free && (free_die == 5'(d));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[d] <= 4'd0;
      end else if (up != down) begin
        used[d] <= used[d] + (up ? 4'd1 : 4'd15);
      end
    end

    // 0 empty, 1 room for a write, 2 room for a read only, 3 full
    always_comb begin
      if (used[d] == 4'd0) begin
        state[d] = 2'd0;
      end else if (used[d] < 4'(WRITE_SLOTS)) begin
        state[d] = 2'd1;
      end else if (used[d] < 4'(SLOTS)) begin
        state[d] = 2'd2;
      end else begin
        state[d] = 2'd3;
      end
    end
  end

endmodule
