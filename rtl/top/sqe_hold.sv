module sqe_hold #(
  parameter int HAZ_ENTRIES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             stage,
  input  logic                             push,
  input  logic [127:0]                     push_image,
  input  logic [HAZ_ENTRIES-1:0]           push_mask,
  input  logic                             push_write,

  // hazard entries still valid, and room of each held die for the next cycle
  input  logic [HAZ_ENTRIES-1:0]           table_valid,
  input  logic [sqe_pkg::HOLD_ENTRIES-1:0] room,

  input  logic                             pop,
  output logic                             head_valid,
  output logic                             head_ready,
  output logic [127:0]                     head_image,

  // held die and block of each entry, for the order check
  output logic [sqe_pkg::HOLD_ENTRIES-1:0] entry_valid,
  output logic [16:0]                      entry_key [sqe_pkg::HOLD_ENTRIES],
  output logic [sqe_pkg::HOLD_ENTRIES-1:0] entry_write,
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
  logic [DEPTH-1:0]       older [DEPTH];
  logic [DEPTH-1:0]       order [DEPTH];
  logic [DEPTH-1:0]       ready;
  logic [DEPTH-1:0]       candidate;
  logic [DEPTH-1:0]       pick;
  logic [DEPTH-1:0]       leave;
  logic [16:0]            push_key;

  assign full = &valid;
  assign has_write = |(valid & write);
  assign head_valid = |valid;
  assign entry_valid = valid;
  assign entry_write = write;

  always_comb begin
    count = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {2'b00, valid[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_key[i] = {image[i][DOP_DIE_LSB +: 5], image[i][DOP_BLOCK_LSB +: 12]};
    end
  end

  assign push_key = {push_image[DOP_DIE_LSB +: 5], push_image[DOP_BLOCK_LSB +: 12]};

  // lowest free entry
  always_comb begin
    tail = 2'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        tail = 2'(i);
      end
    end
  end

  // oldest entry whose registered flag allows it to leave
  assign candidate = ready & valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidate[i] && !(|(candidate & older[i]));
    end
  end

  assign head_ready = |candidate;
  assign leave = pop ? pick : '0;

  always_comb begin
    head_image = 128'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        head_image = head_image | image[i];
      end
    end
    head_image = head_image & KEEP;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             stage_here;
    logic             push_here;
    logic [DEPTH-1:0] same;

    // the free tail entry takes every command offered, so its load does not wait for the decision
    assign stage_here = stage && !full && (tail == 2'(i));
    assign push_here = push && (tail == 2'(i));

    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        same[j] = (entry_key[j] == push_key);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (push_here) begin
        valid[i] <= 1'b1;
      end else if (leave[i]) begin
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

    // entries held before this one, all and of the same die and block; a
    // leaving entry is cleared from every row, as its slot may be reused
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[i] <= '0;
        order[i] <= '0;
      end else if (stage_here) begin
        older[i] <= valid & ~leave;
        order[i] <= valid & same & ~leave;
      end else begin
        older[i] <= older[i] & ~leave;
        order[i] <= order[i] & ~leave;
      end
    end

    // may leave in the next cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[i] <= 1'b0;
      end else begin
        ready[i] <= valid[i] && (order[i] == '0) && !(|(mask[i] & table_valid)) && room[i];
      end
    end
  end

endmodule
