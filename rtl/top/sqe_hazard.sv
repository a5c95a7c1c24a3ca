module sqe_hazard #(
  parameter int HAZ_ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // compare of the command at C1, kept for C2
  input  logic [6:0]             c1_die,
  input  logic [11:0]            c1_block,
  input  logic                   c1_advance,
  output logic [HAZ_ENTRIES-1:0] c2_match,

  // table state
  output logic [HAZ_ENTRIES-1:0] entry_valid,
  output logic                   free_four,

  // allocation for an admitted copy, over two cycles: the destination and the
  // first source range while the range beat is at C1, the other two when it is at C2
  input  logic                   alloc,
  input  logic [7:0]             alloc_copy,
  input  logic [1:0]             alloc_nsrc,
  input  logic [6:0]             alloc_dest_die,
  input  logic [11:0]            alloc_dest_lo,
  input  logic [11:0]            alloc_dest_hi,
  input  logic [30:0]            alloc_first_range,
  input  logic [61:0]            alloc_later_ranges,

  // retirement of a copy
  input  logic                   release_valid,
  input  logic [7:0]             release_copy
);

  import sqe_pkg::*;

  logic [6:0]  entry_die  [HAZ_ENTRIES];
  logic [11:0] entry_lo   [HAZ_ENTRIES];
  logic [11:0] entry_hi   [HAZ_ENTRIES];
  logic [7:0]  entry_copy [HAZ_ENTRIES];

  logic [HAZ_ENTRIES-1:0] pick [4];
  logic [HAZ_ENTRIES-1:0] pick_next [4];
  logic [HAZ_ENTRIES-1:0] c1_match;
  logic                   release_pending;
  logic [7:0]             release_id;

  // two write buses for all entries
  logic        later;
  logic [1:0]  later_nsrc;
  logic [7:0]  later_copy;
  logic [30:0] bus_a;
  logic [30:0] bus_b;
  logic [7:0]  bus_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later <= 1'b0;
    end else begin
      later <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      later_nsrc <= alloc_nsrc;
      later_copy <= alloc_copy;
    end
  end

  function automatic logic [30:0] range_slot(input logic [30:0] slot);
    return {slot[RNG_DIE_LSB +: 7], slot[RNG_LO_LSB +: 12], slot[RNG_HI_LSB +: 12]};
  endfunction

  assign bus_a = later ? range_slot(alloc_later_ranges[30:0]) : {alloc_dest_die, alloc_dest_lo, alloc_dest_hi};
  assign bus_b = later ? range_slot(alloc_later_ranges[61:31]) : range_slot(alloc_first_range);
  assign bus_copy = later ? later_copy : alloc_copy;

  // free entries for the next copy, ranked from entry 0 as counts that stop
  // at four (bit j set for a count above j). Groups of eight are ranked side
  // by side and then offset, to keep the chain short.
  localparam int GROUPS = (HAZ_ENTRIES + 7) / 8;

  function automatic logic [3:0] count_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  always_comb begin
    logic [3:0] below [HAZ_ENTRIES];
    logic [3:0] total [GROUPS];
    logic [3:0] offset;
    logic [3:0] rank;
    for (int g = 0; g < GROUPS; g++) begin
      total[g] = 4'b0000;
      for (int i = 8 * g; i < 8 * g + 8; i++) begin
        if (i < HAZ_ENTRIES) begin
          below[i] = total[g];
          if (!entry_valid[i]) begin
            total[g] = {total[g][2:0], 1'b1};
          end
        end
      end
    end
    offset = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      pick_next[k] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 8 * g; i < 8 * g + 8; i++) begin
        if (i < HAZ_ENTRIES) begin
          rank = count_sum(offset, below[i]);
          pick_next[0][i] = !entry_valid[i] && !rank[0];
          pick_next[1][i] = !entry_valid[i] && rank[0] && !rank[1];
          pick_next[2][i] = !entry_valid[i] && rank[1] && !rank[2];
          pick_next[3][i] = !entry_valid[i] && rank[2] && !rank[3];
        end
      end
      offset = count_sum(offset, total[g]);
    end
  end

  // copies are admitted at least three cycles apart, so the ranks may lag; they
  // hold still in the cycle after an admission for the second half of its writes
  always_ff @(posedge clk) begin
    if (!alloc) begin
      for (int k = 0; k < 4; k++) begin
        pick[k] <= pick_next[k];
      end
    end
  end

  assign free_four = |pick[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_id <= release_copy;
    end
  end

  // entries
  for (genvar i = 0; i < HAZ_ENTRIES; i++) begin : g_entry
    logic take_a;
    logic take_b;

    assign take_a = (alloc && pick[0][i]) || (later && pick[2][i] && (later_nsrc >= 2'd2));
    assign take_b = (alloc && pick[1][i]) || (later && pick[3][i] && (later_nsrc == 2'd3));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (take_a || take_b) begin
        entry_valid[i] <= 1'b1;
      end else if (release_pending && (entry_copy[i] == release_id)) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_a || take_b) begin
        {entry_die[i], entry_lo[i], entry_hi[i]} <= take_a ? bus_a : bus_b;
        entry_copy[i] <= bus_copy;
      end
    end

    assign c1_match[i] = entry_valid[i] && (entry_die[i] == c1_die) && (entry_lo[i] <= c1_block) && (c1_block <= entry_hi[i]);
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      c2_match <= c1_match;
    end
  end

endmodule
