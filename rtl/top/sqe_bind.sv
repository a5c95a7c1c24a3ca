module sqe_bind (
  input  logic         clk,
  input  logic         rst_n,

  // host port, with the bubble taken out of the ingress handshake
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [7:0]   cmd_qid,
  output logic         ingress_valid,
  input  logic         ingress_ready,

  // from ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_qid,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_stamp,

  // binding table window: a write and a read, each with a toggle handshake of
  // its own with the register file
  input  logic         table_open,
  input  logic         table_write_req,
  input  logic [7:0]   table_write_index,
  input  logic [31:0]  table_wdata,
  input  logic [3:0]   table_strobe,
  output logic         table_write_ack,
  input  logic         table_read_req,
  input  logic [7:0]   table_read_index,
  output logic         table_read_ack,
  output logic [31:0]  table_rdata,

  // binding ram
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [31:0]  ram_wdata,
  input  logic [31:0]  ram_rdata,

  // C1 stage
  output logic         c1_valid,
  input  logic         c1_advance,
  output logic [127:0] c1_data,
  output logic [7:0]   c1_qid,
  output logic [1:0]   c1_kind,
  output logic [3:0]   c1_stamp,
  output logic [6:0]   c1_die,
  output logic         c1_read,
  output logic         c1_write,
  output logic         c1_copy,
  output logic         c1_invalid,
  output logic         c1_header_ok,
  output logic [2:0]   c1_slot_ok,

  // host commands leaving C0, and the slices of those at C1 with a known binding
  output logic         host_load,
  output logic [3:0]   c1_host_slices,
  output logic [3:0]   spare_host_slices
);

  import sqe_pkg::*;

  logic       accept;
  logic       load;
  logic       ready_held;
  logic [1:0] occupancy;
  logic [7:0] last_qid;

  // Every access takes the place of a command in the stream: cmd_ready is low
  // for one cycle (its bubble), and the access uses the RAM once the commands
  // taken before the bubble have left C0, or earlier while C0 cannot load. A
  // write with strobes other than 0xF first reads the old word under a bubble
  // of its own, and its second bubble, given after that read, is the cut.
  logic bubble;
  logic bubble_next;

  assign ingress_valid = cmd_valid && !bubble;
  assign accept = ingress_valid && ingress_ready;

  // cmd_ready keeps a flop of its own: the ingress's ready for the next
  // cycle, worked out again here, without the bubble
  logic ingress_ready_next;

  assign ingress_ready_next = !in_valid || in_ready || !((occupancy == 2'd2) || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ingress_ready_next && !bubble_next;
    end
  end

  ready_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cmd_ready == (ingress_ready && !bubble));

  // commands in C0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + 2'(accept) - 2'(load);
    end
  end

  // with C0 full the newer entry is the last one taken
  always_ff @(posedge clk) begin
    if (accept) begin
      last_qid <= cmd_qid;
    end
  end

  // requests
  logic write_take;
  logic read_take;
  logic write_active;
  logic read_active;
  logic partial;
  logic partial_write;

  assign write_take = table_open && (table_write_req != table_write_ack) && !write_active;
  assign read_take = table_open && (table_read_req != table_read_ack) && !read_active;
  assign partial = table_strobe != 4'hF;

  // bubbles, one a cycle, a read's first
  logic merge_access;
  logic merge_owed;
  logic cut_owed;
  logic merge_wants;
  logic cut_wants;
  logic bubble_read;
  logic bubble_merge;
  logic bubble_cut;

  assign merge_wants = (write_take && partial) || merge_owed;
  assign cut_wants = (write_take && !partial) || merge_access || cut_owed;
  assign bubble_next = rst_n && table_open && (read_take || merge_wants || cut_wants);

  always_ff @(posedge clk) begin
    if (!rst_n || !table_open) begin
      bubble <= 1'b0;
      bubble_read <= 1'b0;
      bubble_merge <= 1'b0;
      bubble_cut <= 1'b0;
      merge_owed <= 1'b0;
      cut_owed <= 1'b0;
    end else begin
      bubble <= bubble_next;
      bubble_read <= read_take;
      bubble_merge <= !read_take && merge_wants;
      bubble_cut <= !read_take && !merge_wants && cut_wants;
      merge_owed <= read_take && merge_wants;
      cut_owed <= (read_take || merge_wants) && cut_wants;
    end
  end

  // Each access counts the commands taken before its bubble that are still in
  // C0, as a thermometer code (bit 0 one or more, bit 1 two). Whether it is
  // due at the head of C0, or may go while C0 does not load, is worked out a
  // cycle ahead, so that the RAM pins see flops and ready_held alone.
  logic       read_pending;
  logic       merge_pending;
  logic       write_pending;
  logic       write_after_read;
  logic [1:0] read_ahead;
  logic [1:0] merge_ahead;
  logic [1:0] write_ahead;
  logic       read_access;
  logic       write_access;
  logic       read_pending_next;
  logic       merge_pending_next;
  logic       write_pending_next;
  logic       write_after_read_next;
  logic [1:0] read_ahead_next;
  logic [1:0] merge_ahead_next;
  logic [1:0] write_ahead_next;
  logic [1:0] left;

  assign left = {(occupancy == 2'd2) && !load, (occupancy == 2'd2) || ((occupancy == 2'd1) && !load)};

  // A write whose cut came after a read's bubble waits for that read. A read
  // whose bubble came after the cut of a write not yet made takes that
  // write's word instead of the RAM's, so that it never waits for the write.
  assign read_pending_next = bubble_read || (read_pending && !read_access);
  assign merge_pending_next = bubble_merge || (merge_pending && !merge_access);
  assign write_pending_next = bubble_cut || (write_pending && !write_access);
  assign write_after_read_next = bubble_cut ? (read_pending && !read_access) : (write_after_read && !read_access);
  assign read_ahead_next = bubble_read ? left : (load ? {1'b0, read_ahead[1]} : read_ahead);
  assign merge_ahead_next = bubble_merge ? left : (load ? {1'b0, merge_ahead[1]} : merge_ahead);
  assign write_ahead_next = bubble_cut ? left : (load ? {1'b0, write_ahead[1]} : write_ahead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead <= 2'b00;
      merge_ahead <= 2'b00;
      write_ahead <= 2'b00;
    end else begin
      read_ahead <= read_ahead_next;
      merge_ahead <= merge_ahead_next;
      write_ahead <= write_ahead_next;
    end
  end

  // While C0 cannot load, an earlier command still in C0 is not held up by
  // an access, and the RAM's C0 read is not used. A read then goes at once,
  // and a write waits only for those of its own queue. The queue compares are
  // registered, so a write goes early only once C0 has stood still for a cycle.
  logic write_early_next;
  logic read_due;
  logic merge_due;
  logic write_due;
  logic index_early;
  logic write_index;
  logic read_index;

  assign write_early_next = in_valid && !load && !accept &&
                            !((write_ahead_next[0] && (in_qid == table_write_index)) ||
                              (write_ahead_next[1] && (last_qid == table_write_index)));

  always_ff @(posedge clk) begin
    if (!rst_n || !table_open) begin
      read_due <= 1'b0;
      merge_due <= 1'b0;
      write_due <= 1'b0;
      index_early <= 1'b0;
    end else begin
      read_due <= read_pending_next && !read_ahead_next[0];
      merge_due <= merge_pending_next && !merge_ahead_next[0];
      write_due <= write_pending_next && !write_after_read_next && !write_ahead_next[0];
      index_early <= merge_pending_next || (write_pending_next && !write_after_read_next && write_early_next);
    end
  end

  // one access a cycle: the merge read, then the write, then a read
  assign write_index = merge_due || write_due || (!ready_held && index_early);
  assign read_index = read_due || (!ready_held && read_pending);
  assign merge_access = merge_due || (!ready_held && merge_pending);
  assign write_access = write_index && !merge_access;
  assign read_access = read_index && !write_index;

  // a write is answered as it reaches the RAM, a read once its word is out
  logic merging;
  logic finish;
  logic forward;
  logic same_entry;
  logic [31:0] merged;

  always_ff @(posedge clk) begin
    same_entry <= (table_read_index == table_write_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !table_open) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
      read_pending <= 1'b0;
      merge_pending <= 1'b0;
      write_pending <= 1'b0;
      write_after_read <= 1'b0;
      merging <= 1'b0;
      finish <= 1'b0;
      table_write_ack <= 1'b0;
      table_read_ack <= 1'b0;
    end else begin
      if (write_take) begin
        write_active <= 1'b1;
      end else if (write_access) begin
        write_active <= 1'b0;
      end
      if (read_take) begin
        read_active <= 1'b1;
      end else if (finish) begin
        read_active <= 1'b0;
      end
      read_pending <= read_pending_next;
      merge_pending <= merge_pending_next;
      write_pending <= write_pending_next;
      write_after_read <= write_after_read_next;
      merging <= merge_access;
      finish <= read_access;
      if (write_access) begin
        table_write_ack <= !table_write_ack;
      end
      if (finish) begin
        table_read_ack <= !table_read_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      partial_write <= partial;
    end
    if (read_access) begin
      forward <= write_pending && !write_after_read && same_entry;
    end
  end

  // old word merged under the strobes
  always_ff @(posedge clk) begin
    if (merging) begin
      for (int b = 0; b < 4; b++) begin
        merged[8*b +: 8] <= table_strobe[b] ? table_wdata[8*b +: 8] : ram_rdata[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      table_rdata <= forward ? ram_wdata : ram_rdata;
    end
  end

  assign ram_wdata = partial_write ? merged : table_wdata;

  // C0 is read every cycle, so the binding is fresh in the cycle after a load
  assign load = in_valid && in_ready;
  assign in_ready = ready_held && !(write_index || read_index);

  always_comb begin
    if (write_index) begin
      ram_ce = 1'b1;
      ram_we = !merge_access;
      ram_addr = table_write_index;
    end else if (read_index) begin
      ram_ce = 1'b1;
      ram_we = 1'b0;
      ram_addr = table_read_index;
    end else begin
      ram_ce = in_valid;
      ram_we = 1'b0;
      ram_addr = in_qid;
    end
  end

  // decoded fields
  localparam int WORD = 128 + 8 + 2 + 5 + 3 + 4;

  logic [7:0]  opcode;
  logic [7:0]  count;
  logic [3:0]  nsrc;
  logic [11:0] dest_lo;
  logic [11:0] dest_hi;
  logic [8:0]  page_end;
  logic        head;
  logic [2:0]  slot_ok;
  logic [4:0]  flags;
  logic [WORD-1:0] in_word;
  logic [WORD-1:0] main_word;
  logic [WORD-1:0] spare_word;

  assign head = (in_kind == 2'd0);
  assign opcode = in_data[7:0];
  assign count = in_data[CPH_COUNT_LSB +: 8];
  assign nsrc = in_data[CPH_NSRC_LSB +: 4];
  assign dest_lo = in_data[CPH_LO_LSB +: 12];
  assign dest_hi = in_data[CPH_HI_LSB +: 12];
  assign page_end = {1'b0, in_data[CPH_PAGE_LSB +: 8]} + {1'b0, count};

  // range slots of a copy's second beat
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_ok[k] = in_data[32*k+RNG_LO_LSB +: 12] <= in_data[32*k+RNG_HI_LSB +: 12];
    end
  end

  always_comb begin
    flags[0] = head && (opcode == OPC_READ);
    flags[1] = head && ((opcode == OPC_PROGRAM) || (opcode == OPC_ERASE));
    flags[2] = head && (opcode == OPC_COPY);
    flags[3] = head && (opcode != OPC_READ) && (opcode != OPC_PROGRAM) && (opcode != OPC_ERASE) && (opcode != OPC_COPY);
    flags[4] = (count != 8'd0) && (count <= 8'd128) && (nsrc != 4'd0) && (nsrc <= 4'd3) && (dest_lo <= dest_hi) && ((page_end <= 9'd256) || (dest_lo < dest_hi));
  end

  assign in_word = {in_stamp, slot_ok, flags, in_kind, in_qid, in_data};

  // C1 holds two commands, so that a stop at C2 reaches C0 a cycle later
  logic       spare_valid;
  logic       main_fresh;
  logic       spare_fresh;
  logic [6:0] main_die;
  logic [6:0] spare_die;
  logic [6:0] spare_die_now;
  logic       main_open;

  assign main_open = !c1_valid || c1_advance;
  assign c1_die = main_fresh ? ram_rdata[6:0] : main_die;
  assign spare_die_now = spare_fresh ? ram_rdata[6:0] : spare_die;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_held <= 1'b0;
      main_fresh <= 1'b0;
      spare_fresh <= 1'b0;
    end else if (main_open) begin
      c1_valid <= spare_valid || load;
      spare_valid <= 1'b0;
      ready_held <= 1'b1;
      main_fresh <= !spare_valid && load;
      spare_fresh <= 1'b0;
    end else begin
      spare_valid <= spare_valid || load;
      ready_held <= !(spare_valid || load);
      main_fresh <= 1'b0;
      spare_fresh <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      main_word <= spare_valid ? spare_word : in_word;
      main_die <= spare_die_now;
    end else begin
      main_die <= c1_die;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_open && load) begin
      spare_word <= in_word;
    end
    spare_die <= spare_die_now;
  end

  assign host_load = load && (flags[0] || flags[1]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      c1_host_slices[s] = c1_valid && (c1_read || c1_write) && (c1_die[6:5] == 2'(s));
      spare_host_slices[s] = spare_valid && (spare_word[138] || spare_word[139]) && (spare_die_now[6:5] == 2'(s));
    end
  end

  assign c1_data = main_word[127:0];
  assign c1_qid = main_word[135:128];
  assign c1_kind = main_word[137:136];
  assign c1_read = main_word[138];
  assign c1_write = main_word[139];
  assign c1_copy = main_word[140];
  assign c1_invalid = main_word[141];
  assign c1_header_ok = main_word[142];
  assign c1_slot_ok = main_word[145:143];
  assign c1_stamp = main_word[149:146];

endmodule
