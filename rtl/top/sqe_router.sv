module sqe_router #(
  parameter int HAZ_ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // C1 stage
  input  logic                   c1_valid,
  output logic                   c1_advance,
  input  logic [127:0]           c1_data,
  input  logic [7:0]             c1_qid,
  input  logic [1:0]             c1_kind,
  input  logic [3:0]             c1_stamp,
  input  logic [3:0]             cycle,
  input  logic [6:0]             c1_die,
  input  logic                   c1_read,
  input  logic                   c1_write,
  input  logic                   c1_copy,
  input  logic                   c1_invalid,
  input  logic                   c1_header_ok,
  input  logic [2:0]             c1_slot_ok,

  // port handshakes seen by ingress, and host commands at C0 and C1
  input  logic                   host_accept,
  input  logic                   host_load,
  input  logic [3:0]             c1_host_slices,
  input  logic [3:0]             spare_host_slices,
  input  logic                   write_accept,
  input  logic                   copy_accept,

  // hazard table
  input  logic [HAZ_ENTRIES-1:0] c2_match,
  input  logic [HAZ_ENTRIES-1:0] entry_valid,
  input  logic                   free_four,
  output logic                   alloc,
  output logic [7:0]             alloc_copy,
  output logic [1:0]             alloc_nsrc,
  output logic [6:0]             alloc_dest_die,
  output logic [11:0]            alloc_dest_lo,
  output logic [11:0]            alloc_dest_hi,
  output logic [30:0]            alloc_first_range,
  output logic [61:0]            alloc_later_ranges,

  // copy partition
  input  logic [7:0]             list_free,
  output logic                   copy_req_valid,
  input  logic                   copy_req_ready,
  output logic [127:0]           copy_req_data,
  output logic [7:0]             copy_req_copy,
  output logic [7:0]             copy_req_qid,
  output logic                   copy_req_first,
  input  logic                   copy_op_valid,
  output logic                   copy_op_ready,
  input  logic [127:0]           copy_op_data,
  output logic                   copy_wake,

  // slices
  output logic [3:0]             slice_req_valid,
  input  logic [3:0]             slice_req_ready,
  output logic [127:0]           slice_req_data [4],
  output logic [31:0]            slice_req_ctx [4],
  input  logic [3:0]             slice_free_valid,
  input  logic [4:0]             slice_free_die [4],
  output logic [3:0]             slice_wake,

  // own completions
  output logic                   own_valid,
  input  logic                   own_ready,
  output logic [38:0]            own_data,

  // admission outputs
  input  logic                   cmd_ready,
  output logic                   cmd_copy_ready,
  output logic                   cmd_wr_ready,

  // counter events
  output logic                   command_event,
  output logic                   hold_event,

  // for the throttle's level 2: a READ in a hold queue, or at C2 for a slice whose hold queue is full,
  // and, a cycle late, a command stopped at C2 for a full hold queue or for a copy's admission
  output logic                   read_held,
  output logic                   c2_held
);

  import sqe_pkg::*;

  // slot and spare bits of a die operation, zero at the slice input
  localparam logic [127:0] SLOT_FREE = ~(128'hFF << DOP_SLOT_LSB);

  // C2 register
  logic         c2_valid;
  logic [127:0] c2_data;
  logic [7:0]   c2_qid;
  logic [1:0]   c2_kind;
  logic [6:0]   c2_die;
  logic         c2_read;
  logic         c2_write;
  logic         c2_copy;
  logic         c2_invalid;
  logic         c2_header_ok;
  logic         c2_take;
  logic         c2_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else if (c1_advance) begin
      c2_valid <= 1'b1;
    end else if (c2_take) begin
      c2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      c2_data <= c1_data;
      c2_qid <= c1_qid;
      c2_kind <= c1_kind;
      c2_die <= c1_die;
      c2_read <= c1_read;
      c2_write <= c1_write;
      c2_copy <= c1_copy;
      c2_invalid <= c1_invalid;
      c2_header_ok <= c1_header_ok;
    end
  end

  assign c1_advance = c1_valid && (!c2_valid || c2_take);

  // a command that waited anywhere on its way, or lost a merge, is late. The
  // age wraps after 16 cycles, so a command stopped that long may count as on
  // time; it is then no command for an idle die.
  localparam logic [3:0] C1_AGE = 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_late <= 1'b0;
    end else if (c1_advance) begin
      c2_late <= (cycle - c1_stamp) != C1_AGE;
    end else if (c2_valid) begin
      c2_late <= 1'b1;
    end
  end

  // partition outputs are registered before use; a late free only delays room
  logic [3:0] free_seen;
  logic [4:0] free_die_seen [4];
  logic [7:0] list_seen;
  logic [2:0] header_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= 4'd0;
      list_seen <= 8'd0;
      header_recent <= 3'd0;
    end else begin
      free_seen <= slice_free_valid;
      list_seen <= list_free;
      header_recent <= {header_recent[1:0], copy_req_valid && copy_req_ready && copy_req_first};
    end
  end

  always_ff @(posedge clk) begin
    free_die_seen <= slice_free_die;
  end

  logic       c2_head;
  logic       c2_host;
  logic       c2_beat;
  logic [1:0] target;

  assign c2_head = c2_valid && (c2_kind == 2'd0);
  assign c2_host = c2_head && (c2_read || c2_write);
  assign c2_beat = c2_valid && (c2_kind != 2'd0);
  assign target = c2_die[6:5];

  // die operation image of a host command
  logic [127:0] host_image;

  assign host_image = {c2_data[CMD_ADDR_LSB +: 64], c2_data[CMD_CID_LSB +: 16], c2_qid, 8'd0, c2_data[CMD_PAGE_LSB +: 8], c2_data[CMD_BLOCK_LSB +: 12], c2_die, 1'b0, c2_data[3:0]};

  // copy header at C2, its range beat at C1
  logic       copy_head;
  logic       resolve;
  logic [1:0] nsrc;
  logic       sources_ok;
  logic       copy_ok;
  logic       admit;
  logic       reject;
  logic       copy_pass;
  logic [7:0] next_copy;
  logic [7:0] active_copy;
  logic       copy_skid_ready;
  logic       hold_writes;

  assign copy_head = c2_head && c2_copy;
  assign resolve = copy_head && c1_valid && (c1_kind == 2'd1);
  assign nsrc = c2_data[CPH_NSRC_LSB +: 2];

  always_comb begin
    sources_ok = 1'b1;
    for (int k = 0; k < 3; k++) begin
      if ((2'(k) < nsrc) && !c1_slot_ok[k]) begin
        sources_ok = 1'b0;
      end
    end
  end

  assign copy_ok = c2_header_ok && sources_ok;
  // a copy is admitted with list space for its own entries; a header handed to
  // the copy partition in the last three cycles may not show in list_seen yet
  assign admit = resolve && copy_ok && free_four && (list_seen >= c2_data[CPH_COUNT_LSB +: 8]) && (header_recent == 3'd0) && !hold_writes && copy_skid_ready;
  assign reject = resolve && !copy_ok && own_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pass <= 1'b0;
      next_copy <= 8'd0;
      active_copy <= 8'd0;
    end else if (admit) begin
      copy_pass <= 1'b1;
      next_copy <= next_copy + 8'd1;
      active_copy <= next_copy;
    end else if (reject) begin
      copy_pass <= 1'b0;
    end
  end

  assign alloc = admit;
  assign alloc_copy = next_copy;
  assign alloc_nsrc = nsrc;
  assign alloc_dest_die = c2_data[CPH_DIE_LSB +: 7];
  assign alloc_dest_lo = c2_data[CPH_LO_LSB +: 12];
  assign alloc_dest_hi = c2_data[CPH_HI_LSB +: 12];
  assign alloc_first_range = c1_data[30:0];
  assign alloc_later_ranges = {c2_data[94:64], c2_data[62:32]};

  // copy beats towards the copy partition
  logic beat_take;
  logic copy_skid_valid;

  assign beat_take = copy_pass ? copy_skid_ready : 1'b1;

  sqe_skid #(.WIDTH(145)) u_copy_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(admit || (c2_beat && copy_pass)),
    .in_ready(copy_skid_ready),
    .in_data({admit, admit ? next_copy : active_copy, c2_qid, c2_data}),
    .out_valid(copy_skid_valid),
    .out_ready(copy_req_ready),
    .out_data({copy_req_first, copy_req_copy, copy_req_qid, copy_req_data})
  );

  assign copy_req_valid = copy_skid_valid;

  // own completions
  assign own_valid = (c2_head && c2_invalid) || (resolve && !copy_ok);

  always_comb begin
    own_data = 39'd0;
    own_data[15:0] = c2_data[CMD_CID_LSB +: 16];
    own_data[CPL_QID_LSB +: 8] = c2_qid;
    if (c2_copy) begin
      own_data[CPL_STATUS_LSB +: 4] = ST_COPY_RANGE;
      own_data[CPL_DIE_LSB +: 7] = c2_data[CPH_DIE_LSB +: 7];
    end else begin
      own_data[CPL_STATUS_LSB +: 4] = ST_INVALID;
    end
  end

  // copy die operations
  logic         op_valid;
  logic         op_fresh;
  logic [127:0] op_image;
  logic [3:0]   op_take;

  // one register is enough, as the copy partition issues two operations a page
  assign copy_op_ready = !op_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_fresh <= 1'b0;
    end else begin
      op_fresh <= copy_op_ready && copy_op_valid;
      if (copy_op_ready) begin
        op_valid <= copy_op_valid;
      end else if (|op_take) begin
        op_valid <= 1'b0;
      end
    end
  end

  // only the fields that a copy operation carries are kept: op READ or
  // PROGRAM, die, block, page, copy id and list index, with the copy flag set
  always_ff @(posedge clk) begin
    if (copy_op_ready) begin
      op_image <= {64'd0, 9'd0, copy_op_data[54:40], 8'd0, copy_op_data[31:5], 3'b100, copy_op_data[1:0]};
    end
  end

  // per-slice hold, merge and channel skid
  logic [3:0] stream_take;
  logic [16:0] c1_key;
  logic [16:0] c2_key;
  logic        keys_equal;

  // order check against held commands, prepared at C1 for each held entry
  assign c1_key = {c1_die[4:0], c1_data[CMD_BLOCK_LSB +: 12]};
  assign c2_key = {c2_die[4:0], c2_data[CMD_BLOCK_LSB +: 12]};
  assign keys_equal = (c1_key == c2_key) && (c1_die[6:5] == c2_die[6:5]);

  logic [3:0] push;
  logic [3:0] stream_lane;
  logic [3:0] direct;
  logic [3:0] lane_writes;
  logic [3:0] lane_reads;
  logic [3:0] lane_stops;
  logic [2:0] hold_count [4];
  logic       hazard;

  assign hazard = c2_write && |(c2_match & entry_valid);

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic                     stream;
    logic                     room_stream;
    logic                     to_hold;
    logic                     full;
    logic                     probe_hit;
    logic                     head_valid;
    logic [127:0]             head_image;
    logic                     head_ready;
    logic                     hold_ok;
    logic                     op_ok;
    logic                     pick_stream;
    logic                     pick_copy;
    logic                     pick_hold;
    logic                     skid_ready;
    logic [127:0]             skid_in;
    logic [127:0]             skid_out;
    logic [1:0]               die_state [32];
    logic [1:0]               stream_state;
    logic [1:0]               op_state;
    logic                     op_here;
    logic                     op_stays;
    logic                     head_stays;
    logic                     rival_next;
    logic                     rival;
    logic                     head_fresh;
    logic [HOLD_ENTRIES-1:0]  held_valid;
    logic [16:0]              held_key [HOLD_ENTRIES];
    logic [1:0]               held_tail;
    logic [HOLD_ENTRIES-1:0]  c1_order;
    logic [HOLD_ENTRIES-1:0]  held_write;
    logic [HOLD_ENTRIES-1:0]  held_room;
    logic                     add;
    logic [4:0]               add_die;
    logic [HOLD_ENTRIES-1:0]  c2_order;

    // a command entering C2 also sees the one that the current C2 command puts in the queue
    always_comb begin
      for (int k = 0; k < HOLD_ENTRIES; k++) begin
        c1_order[k] = (held_valid[k] && (held_key[k] == c1_key)) || (push[s] && (held_tail == 2'(k)) && keys_equal);
      end
    end

    always_ff @(posedge clk) begin
      if (c1_advance) begin
        c2_order <= c1_order;
      end
    end

    assign probe_hit = |(c2_order & held_valid);

    assign stream = c2_host && (target == 2'(s));
    assign stream_lane[s] = stream;
    assign stream_state = die_state[c2_die[4:0]];
    assign op_state = die_state[op_image[DOP_DIE_LSB +: 5]];
    assign room_stream = c2_write ? (stream_state <= 2'd1) : (stream_state != 2'd3);
    assign to_hold = hazard || !room_stream || probe_hit;
    assign direct[s] = stream && !to_hold;
    assign push[s] = stream && to_hold && !full;

    assign hold_ok = head_ready;

    // room of each held die in the next cycle, taken as none when this cycle adds to it
    always_comb begin
      for (int k = 0; k < HOLD_ENTRIES; k++) begin
        logic [4:0] die;
        logic [1:0] state;
        die = held_key[k][16:12];
        state = die_state[die];
        held_room[k] = (held_write[k] ? (state <= 2'd1) : (state != 2'd3)) && !(add && (add_die == die));
      end
    end
    assign op_ok = op_valid && (op_image[DOP_DIE_LSB+5 +: 2] == 2'(s)) && ((op_image[1:0] == 2'd2) ? (op_state <= 2'd1) : (op_state != 2'd3));

    // copy first, then hold, then stream, but a stream command that is late
    // or for an empty die goes first. A rival whose die has an operation
    // outstanding may meet that operation's completion at the slice's C5,
    // which goes ahead of it, so a stream command behind it would lose a
    // second cycle there. To keep the rivals' room lookups off the stall path,
    // the stream sees its rivals as registered in the cycle before, and a copy
    // operation or hold head waits one cycle after it arrives, so that the
    // registered view names the same rival.
    assign op_here = op_valid && (op_image[DOP_DIE_LSB+5 +: 2] == 2'(s));
    assign op_stays = op_here && !(|op_take);
    assign head_stays = head_valid && !(pick_hold && skid_ready);
    assign rival_next = (op_stays && op_ok) || (head_stays && hold_ok);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rival <= 1'b0;
        head_fresh <= 1'b0;
      end else begin
        rival <= rival_next;
        head_fresh <= (pick_hold && skid_ready) || (push[s] && !head_valid);
      end
    end

    always_comb begin
      pick_stream = direct[s] && (c2_late || !rival || (stream_state == 2'd0));
      pick_copy = !pick_stream && op_ok && !op_fresh;
      pick_hold = !pick_stream && !(op_ok && !op_fresh) && hold_ok && !head_fresh;
    end

    always_comb begin
      if (pick_copy) begin
        skid_in = op_image;
      end else if (pick_hold) begin
        skid_in = head_image;
      end else begin
        skid_in = host_image;
      end
    end

    assign stream_take[s] = push[s] || (pick_stream && skid_ready);
    assign add = (pick_stream || pick_copy || pick_hold) && skid_ready;
    assign add_die = skid_in[DOP_DIE_LSB +: 5];
    assign op_take[s] = pick_copy && skid_ready;

    sqe_hold #(.HAZ_ENTRIES(HAZ_ENTRIES)) u_hold (
      .clk(clk),
      .rst_n(rst_n),
      .stage(stream),
      .push(push[s]),
      .push_image(host_image),
      .push_mask(c2_write ? (c2_match & entry_valid) : '0),
      .push_write(c2_write),
      .table_valid(entry_valid),
      .room(held_room),
      .pop(pick_hold && skid_ready),
      .head_valid(head_valid),
      .head_ready(head_ready),
      .head_image(head_image),
      .entry_valid(held_valid),
      .entry_key(held_key),
      .entry_write(held_write),
      .tail(held_tail),
      .count(hold_count[s]),
      .full(full),
      .has_write(lane_writes[s])
    );

    assign lane_reads[s] = |(held_valid & ~held_write) || (stream && c2_read && full);
    assign lane_stops[s] = stream && to_hold && full;

    sqe_occupancy u_occupancy (
      .clk(clk),
      .rst_n(rst_n),
      .add(add),
      .add_die(add_die),
      .free(free_seen[s]),
      .free_die(free_die_seen[s]),
      .state(die_state)
    );

    sqe_skid #(.WIDTH(128)) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(pick_stream || pick_copy || pick_hold),
      .in_ready(skid_ready),
      .in_data(skid_in),
      .out_valid(slice_req_valid[s]),
      .out_ready(slice_req_ready[s]),
      .out_data(skid_out)
    );

    assign slice_req_data[s] = skid_out & SLOT_FREE;
    assign slice_req_ctx[s] = {skid_out[DOP_COPY_BIT], 7'd0, skid_out[DOP_TAG0_LSB +: 8], skid_out[DOP_TAG1_LSB +: 16]};
    assign slice_wake[s] = stream || head_valid || (op_valid && (op_image[DOP_DIE_LSB+5 +: 2] == 2'(s))) || slice_req_valid[s];
  end

  assign hold_writes = |lane_writes;
  assign read_held = |lane_reads;

  // stops that only a program's issue can end: a full hold queue, or a copy
  // waiting for held writes to leave, for hazard entries or for list space
  logic copy_waits;

  assign copy_waits = resolve && copy_ok && (!free_four || (list_seen < c2_data[CPH_COUNT_LSB +: 8]) || hold_writes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_held <= 1'b0;
    end else begin
      c2_held <= (|lane_stops) || copy_waits;
    end
  end

  // C2 outcome
  always_comb begin
    c2_take = 1'b0;
    if (c2_host) begin
      c2_take = |stream_take;
    end else if (c2_head && c2_invalid) begin
      c2_take = own_ready;
    end else if (copy_head) begin
      c2_take = admit || reject;
    end else if (c2_beat) begin
      c2_take = beat_take;
    end
  end


  assign copy_wake = copy_head || (c2_beat && copy_pass) || copy_skid_valid;
  assign command_event = c2_head && c2_take;
  assign hold_event = |push;

  // commands between the port and the end of C2
  logic       write_leave;
  logic [2:0] writes_ahead;
  logic [2:0] writes_left;
  logic [3:0] copy_beats;
  logic [1:0] copy_out;
  logic [3:0] copy_beats_left;

  assign write_leave = c2_host && c2_write && c2_take;
  assign writes_left = writes_ahead - {2'd0, write_leave};
  assign copy_out = {1'b0, copy_req_valid && copy_req_ready} + {1'b0, (reject || (c2_beat && !copy_pass))};
  assign copy_beats_left = copy_beats - {2'd0, copy_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_ahead <= 3'd0;
      copy_beats <= 4'd0;
    end else begin
      writes_ahead <= write_accept ? writes_left + 3'd1 : writes_left;
      copy_beats <= copy_accept ? copy_beats_left + 4'd1 : copy_beats_left;
    end
  end

  // cmd_copy_ready, registered: four free entries, 128 free list entries, no
  // copy beat between the port and the copy partition, no program or erase
  // between the port and the end of C2 or accepted in this cycle, and none
  // held. A header accepted while it is high meets the same table or a freer
  // one at C2, with nothing held in front of it. The copy partition reserves
  // a copy's list space when it takes the header, two beats ahead of the last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_copy_ready <= 1'b0;
    end else begin
      cmd_copy_ready <= free_four && (list_seen == 8'(LIST_ENTRIES)) && (copy_beats == 4'd0) && !copy_accept && (writes_ahead == 3'd0) && !write_accept && !hold_writes;
    end
  end

  // cmd_wr_ready, registered, is high in cycle t+1 when, for every slice s,
  // held[s] + ahead[s] <= HOLD_ENTRIES - 1 after cycle t. held[s] is the hold
  // queue count (releases are not counted, which keeps the bound safe).
  // ahead[s] counts the host commands between the port and the end of C2 that
  // may still reach the hold queue of s: every one at C0 or accepted in t (one
  // more when cmd_ready was high, whatever came), one that entered C1 in t, and
  // those at C1 and C2 whose binding is known only when they are bound for s.
  // A write accepted in t+1 has only these in front of it, so its hold queue
  // has a free entry when it reaches C2 and it never stops C2. The C2 command
  // that leaves in cycle t for its slice, not into the queue, is taken off last.
  logic [3:0] wr_room;
  logic [3:0] wr_base [4];
  logic [1:0] c0_hosts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_hosts <= 2'd0;
    end else begin
      c0_hosts <= host_accept ? c0_hosts - {1'b0, host_load} + 2'd1 : c0_hosts - {1'b0, host_load};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      wr_base[s] = {1'b0, hold_count[s]} + {2'd0, c0_hosts} + {3'd0, cmd_ready} + {3'd0, c1_host_slices[s]} + {3'd0, spare_host_slices[s]} + {3'd0, stream_lane[s]};
      wr_room[s] = (wr_base[s] <= 4'(HOLD_ENTRIES - 1)) || (stream_lane[s] && stream_take[s] && !push[s] && (wr_base[s] <= 4'(HOLD_ENTRIES)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wr_ready <= 1'b0;
    end else begin
      cmd_wr_ready <= &wr_room;
    end
  end

endmodule
