module sqe_hold #(
  parameter int HAZ_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             stage,
  input  logic                             push,
  input  logic [127:0]                     push_image,
  input  logic [HAZ_ENTRIES-1:0]           push_mask,
  input  logic                             push_write,

  input  logic                             pop,
  output logic                             head_valid,
  output logic [127:0]                     head_image,
  output logic [HAZ_ENTRIES-1:0]           head_mask,
  output logic                             head_write,

  // held die and block of each entry, for the order check
  output logic [sqe_pkg::HOLD_ENTRIES-1:0] entry_valid,
  output logic [16:0]                      entry_key [sqe_pkg::HOLD_ENTRIES],
  output logic [1:0]                       tail,

  output logic [2:0]                       count,
  output logic                             full,
  output logic                             has_write
);

  import sqe_pkg::*;

  localparam int DEPTH = HOLD_ENTRIES;

  // the host image carries no copy flag, slot or spare bits
  localparam logic [127:0] KEEP = ~(128'hFF << DOP_SLOT_LSB) & ~(128'h1C);

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       write;
  logic [127:0]           image [DEPTH];
  logic [HAZ_ENTRIES-1:0] mask  [DEPTH];
  logic [1:0]             head;

  assign head_valid = valid[head];
  assign head_image = image[head] & KEEP;
  assign head_mask = mask[head];
  assign head_write = write[head];
  assign full = &valid;
  assign has_write = |(valid & write);

  always_comb begin
    count = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {2'b00, valid[i]};
    end
  end

  assign entry_valid = valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_key[i] = {image[i][DOP_DIE_LSB +: 5], image[i][DOP_BLOCK_LSB +: 12]};
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic stage_here;
    logic push_here;
    logic pop_here;

    // the free tail entry takes every command offered, so its load does not wait for the decision
    assign stage_here = stage && !full && (tail == 2'(i));
    assign push_here = push && (tail == 2'(i));
    assign pop_here = pop && (head == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (push_here) begin
        valid[i] <= 1'b1;
      end else if (pop_here) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_here) begin
        image[i] <= push_image;
        mask[i] <= push_mask;
        write[i] <= push_write;
      end
    end
  end

endmodule
