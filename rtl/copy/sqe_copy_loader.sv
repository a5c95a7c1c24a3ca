module sqe_copy_loader
  import sqe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic [7:0]   req_copy,
  input  logic [7:0]   req_qid,
  input  logic         req_first,
  input  logic         slot_available,
  input  logic [1:0]   slot_next,
  output logic         alloc_valid,
  output logic [15:0]  alloc_cid,
  output logic [7:0]   alloc_count,
  output logic [6:0]   alloc_die,
  output logic [11:0]  alloc_block,
  output logic [7:0]   alloc_page,
  output logic [7:0]   alloc_copy,
  output logic [7:0]   alloc_qid,
  output logic         range_fail,
  output logic [1:0]   range_slot,
  input  logic         walk_read,
  input  logic         ring_full,
  input  logic [6:0]   walk_address,
  output logic         list_ce,
  output logic         list_we,
  output logic [6:0]   list_address,
  output logic [63:0]  list_wdata,
  output logic         entry_written,
  input  logic         entry_consumed,
  output logic [7:0]   list_free,
  output logic         busy
);

  localparam int BEAT_BITS = 1 + 8 + 8 + 128;
  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_RANGES = 2'd1;
  localparam logic [1:0] PHASE_LIST = 2'd2;
  localparam int ENTRY_BITS = ENT_PAGE_LSB + 8;

  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic [7:0]   beat_copy;
  logic [7:0]   beat_qid;
  logic         beat_first;
  logic         skid_ready;

  logic [1:0]       phase;
  logic [1:0]       slot;
  logic [7:0]       entries_left;
  logic             upper_half;
  logic [1:0]       source_count;
  logic [2:0][30:0] ranges;
  logic [6:0]       write_pointer;
  logic [7:0]       reserved;
  logic [7:0]       reserved_next;
  logic             consumed;
  logic             header_pending;
  logic             header_pending_next;

  logic [ENTRY_BITS-1:0] entry;
  logic [2:0]  range_hit;
  logic        entry_bad;
  logic        list_write;
  logic        write_granted;
  logic        last_of_beat;
  logic        header_take;
  logic        ranges_take;

  // input skid, registered ready
  sqe_skid #(.WIDTH(BEAT_BITS)) u_beat_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(req_valid && port_open),
    .in_ready(skid_ready),
    .in_data({req_first, req_qid, req_copy, req_data}),
    .out_valid(beat_valid),
    .out_ready(beat_take),
    .out_data({beat_first, beat_qid, beat_copy, beat_data})
  );

  assign req_ready = skid_ready && port_open;

  // entry range check
  assign entry = upper_half ? beat_data[64 +: ENTRY_BITS] : beat_data[0 +: ENTRY_BITS];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      range_hit[k] = (2'(k) < source_count)
                     && (entry[ENT_DIE_LSB +: 7] == ranges[k][RNG_DIE_LSB +: 7])
                     && (entry[ENT_BLOCK_LSB +: 12] >= ranges[k][RNG_LO_LSB +: 12])
                     && (entry[ENT_BLOCK_LSB +: 12] <= ranges[k][RNG_HI_LSB +: 12]);
    end
  end

  assign entry_bad = !(|range_hit);

  // beat sequencing
  assign header_take = (phase == PHASE_HEADER) && beat_valid && (!beat_first || slot_available);
  assign ranges_take = (phase == PHASE_RANGES) && beat_valid;
  assign list_write = (phase == PHASE_LIST) && beat_valid;
  // a full ring only happens when a copy was sent against list_free
  assign write_granted = list_write && !walk_read && !ring_full;
  assign last_of_beat = upper_half || (entries_left == 8'd1);
  assign beat_take = header_take || ranges_take || (write_granted && last_of_beat);

  assign alloc_valid = header_take && beat_first;
  assign alloc_cid = beat_data[CMD_CID_LSB +: 16];
  assign alloc_count = beat_data[CPH_COUNT_LSB +: 8];
  assign alloc_die = beat_data[CPH_DIE_LSB +: 7];
  assign alloc_block = beat_data[CPH_LO_LSB +: 12];
  assign alloc_page = beat_data[CPH_PAGE_LSB +: 8];
  assign alloc_copy = beat_copy;
  assign alloc_qid = beat_qid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
      upper_half <= 1'b0;
    end else begin
      if (alloc_valid) begin
        phase <= PHASE_RANGES;
      end
      if (ranges_take) begin
        phase <= PHASE_LIST;
      end
      if (write_granted) begin
        upper_half <= !last_of_beat;
        if (entries_left == 8'd1) begin
          phase <= PHASE_HEADER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot <= slot_next;
      source_count <= beat_data[CPH_NSRC_LSB +: 2];
    end
    if (alloc_valid) begin
      entries_left <= beat_data[CPH_COUNT_LSB +: 8];
    end else if (write_granted) begin
      entries_left <= entries_left - 8'd1;
    end
    if (ranges_take) begin
      for (int k = 0; k < 3; k++) begin
        ranges[k] <= beat_data[32*k +: 31];
      end
    end
  end

  // list ram port, walker reads first
  assign list_ce = walk_read || write_granted;
  assign list_we = write_granted;
  assign list_address = walk_read ? walk_address : write_pointer;
  // out-of-range flag stored just above the entry
  assign list_wdata = 64'({entry_bad, entry});

  assign entry_written = write_granted;
  assign range_fail = write_granted && entry_bad;
  assign range_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else if (write_granted) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // free list entries, zero from a header handshake until its entries are reserved
  assign header_pending_next = (req_valid && req_ready && req_first) || (header_pending && !alloc_valid);
  assign reserved_next = reserved
                         + (alloc_valid ? beat_data[CPH_COUNT_LSB +: 8] : 8'd0)
                         - (consumed ? 8'd1 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= 1'b0;
      header_pending <= 1'b0;
      reserved <= 8'd0;
      list_free <= 8'(LIST_ENTRIES);
    end else begin
      consumed <= entry_consumed;
      header_pending <= header_pending_next;
      reserved <= reserved_next;
      list_free <= (slot_available && !header_pending_next) ? 8'(LIST_ENTRIES) - reserved_next : 8'd0;
    end
  end

  assign busy = beat_valid || (phase != PHASE_HEADER);

endmodule
