module sqe_slice_dop
  import sqe_pkg::*;
#(
  parameter int BYPASS_ENTRIES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bypass_load,
  input  logic [7:0]                bypass_load_addr,
  input  logic [127:0]              bypass_load_data,
  input  logic                      issue_valid,
  input  logic [4:0]                issue_die,
  input  logic [2:0]                issue_slot,
  input  logic                      command_entry,
  input  logic [4:0]                command_die,
  output logic [DIES_PER_SLICE-1:0] bypass_ready,
  output logic [DIES_PER_SLICE-1:0] bypass_fresh,
  output logic                      read_valid,
  output logic [7:0]                read_addr,
  input  logic [127:0]              read_data,
  output logic                      fetch_valid,
  output logic                      issue_room,
  output logic                      held_valid,
  output logic                      dop_valid,
  input  logic                      dop_ready,
  output logic [127:0]              dop_data
);

  localparam int BYPASS_BITS = (BYPASS_ENTRIES > 1) ? $clog2(BYPASS_ENTRIES) : 1;
  localparam int SPARES = 3;

  logic [BYPASS_ENTRIES-1:0] bypass_valid;
  logic [7:0]                bypass_addr [BYPASS_ENTRIES];
  logic [127:0]              bypass_data [BYPASS_ENTRIES];
  logic [BYPASS_BITS-1:0]    bypass_pointer;
  logic [BYPASS_ENTRIES-1:0] bypass_hit;
  logic [BYPASS_ENTRIES-1:0] bypass_alone;
  logic [BYPASS_ENTRIES-1:0] bypass_kept;
  logic [BYPASS_BITS-1:0]    bypass_last;
  logic                      bypass_new;
  logic [127:0]              bypass_pick;
  logic [127:0]              bypass_fetch;
  logic                      fetch_bypass;
  logic [127:0]              fetch_data;

  logic [127:0]              spare_data [SPARES];
  logic [1:0]                spare_read;
  logic [1:0]                spare_write;
  logic [1:0]                spare_count;
  logic                      spare_any;
  logic                      port_free;
  logic                      from_spare;
  logic                      to_spare;
  logic                      port_valid_n;
  logic [127:0]              port_data_n;

  function automatic logic [1:0] next_spare(input logic [1:0] index);
    return (index == 2'(SPARES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // bypass entries for commands of idle, empty dies. Every command is also
  // written to the memory, so an entry may be replaced at any time. Loads go
  // round the entries, and a new load replaces the oldest one.
  always_comb begin
    for (int e = 0; e < BYPASS_ENTRIES; e++) begin
      bypass_hit[e] = bypass_valid[e] && (bypass_addr[e] == {issue_die, issue_slot});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= '0;
      bypass_pointer <= '0;
    end else begin
      for (int e = 0; e < BYPASS_ENTRIES; e++) begin
        if (bypass_load && (bypass_pointer == BYPASS_BITS'(e))) begin
          bypass_valid[e] <= 1'b1;
        end else if (issue_valid && bypass_hit[e]) begin
          bypass_valid[e] <= 1'b0;
        end
      end
      if (bypass_load) begin
        bypass_pointer <= (bypass_pointer == BYPASS_BITS'(BYPASS_ENTRIES - 1)) ? '0 : bypass_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BYPASS_ENTRIES; e++) begin
      if (bypass_load && (bypass_pointer == BYPASS_BITS'(e))) begin
        bypass_addr[e] <= bypass_load_addr;
        bypass_data[e] <= bypass_load_data;
      end
    end
  end

  // dies whose candidate an entry holds, for a pick that needs no memory read.
  // An entry is its die's candidate until C5 takes another command for that
  // die. The entry that the next load replaces is left out, because a load in
  // the pick cycle would take it before the C7 read.
  always_ff @(posedge clk) begin
    for (int e = 0; e < BYPASS_ENTRIES; e++) begin
      if (bypass_load && (bypass_pointer == BYPASS_BITS'(e))) begin
        bypass_alone[e] <= 1'b1;
      end else if (command_entry && (command_die == bypass_addr[e][7:3])) begin
        bypass_alone[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < BYPASS_ENTRIES; e++) begin
      bypass_kept[e] = bypass_valid[e] && bypass_alone[e] && (bypass_pointer != BYPASS_BITS'(e));
    end
    for (int d = 0; d < DIES_PER_SLICE; d++) begin
      bypass_ready[d] = 1'b0;
      for (int e = 0; e < BYPASS_ENTRIES; e++) begin
        bypass_ready[d] = bypass_ready[d] || (bypass_kept[e] && (bypass_addr[e][7:3] == 5'(d)));
      end
    end
  end

  // The die of the last load, up to the first cycle in which the scheduler
  // may pick. A load that waits longer, such as a PROGRAM without credit,
  // must not later jump ahead of the work queued since.
  assign bypass_last = (bypass_pointer == '0) ? BYPASS_BITS'(BYPASS_ENTRIES - 1) : bypass_pointer - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_new <= 1'b0;
    end else if (bypass_load) begin
      bypass_new <= 1'b1;
    end else if (issue_room) begin
      bypass_new <= 1'b0;
    end
  end

  always_comb begin
    for (int d = 0; d < DIES_PER_SLICE; d++) begin
      bypass_fresh[d] = bypass_new && bypass_kept[bypass_last] && (bypass_addr[bypass_last][7:3] == 5'(d));
    end
  end

  always_comb begin
    bypass_pick = '0;
    for (int e = 0; e < BYPASS_ENTRIES; e++) begin
      bypass_pick = bypass_pick | (bypass_data[e] & {128{bypass_hit[e]}});
    end
  end

  // command memory read of the chosen slot, unless a bypass entry holds it
  assign read_valid = issue_valid && (bypass_hit == '0);
  assign read_addr = {issue_die, issue_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bypass <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_bypass <= bypass_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bypass_fetch <= bypass_pick;
    end
  end

  assign fetch_data = fetch_bypass ? bypass_fetch : read_data;

  // port register with spare entries behind it. An operation that finds the
  // port full waits in a spare entry, so operations leave in the order the
  // scheduler picked them. Every fetched word is written to the next spare,
  // which keeps dop_ready off the data path into the spares.
  assign spare_any = spare_count != 2'd0;
  assign port_free = !dop_valid || dop_ready;
  assign from_spare = port_free && spare_any;
  assign to_spare = fetch_valid && !(port_free && !spare_any);

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      spare_data[spare_write] <= fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
    end else begin
      if (from_spare) begin
        spare_read <= next_spare(spare_read);
      end
      if (to_spare) begin
        spare_write <= next_spare(spare_write);
      end
      spare_count <= spare_count + 2'(to_spare) - 2'(from_spare);
    end
  end

  // the port flops hold the complement: the library's flops have only an
  // inverted output, which then drives the port with no gate after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_n <= 1'b1;
    end else if (port_free) begin
      port_valid_n <= !(spare_any || fetch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && (spare_any || fetch_valid)) begin
      port_data_n <= ~(spare_any ? spare_data[spare_read] : fetch_data);
    end
  end

  assign dop_valid = !port_valid_n;
  assign dop_data = ~port_data_n;

  // room for a pick: the spares must hold it and the operations ahead of it
  // should the port stay full. Flops only, so dop_ready stays off the pick.
  assign issue_room = (3'(spare_count) + 3'(fetch_valid) + 3'(issue_valid)) <= 3'(SPARES - 1);

  assign held_valid = spare_any;

  // checks
  port_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (dop_valid && !dop_ready) |=> (dop_valid && $stable(dop_data)));
  spare_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(to_spare && !from_spare && (spare_count == 2'(SPARES))));
  one_bypass: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(bypass_hit) <= 1);

endmodule
