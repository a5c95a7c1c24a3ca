module sqe_occupancy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        add,
  input  logic [4:0]  add_die,
  input  logic        free,
  input  logic [4:0]  free_die,
  output logic [31:0] room_write,
  output logic [31:0] room_read,
  output logic [31:0] empty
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

    assign room_write[d] = (used[d] < 4'(WRITE_SLOTS));
    assign room_read[d] = (used[d] < 4'(SLOTS));
    assign empty[d] = (used[d] == 4'd0);
  end

endmodule
