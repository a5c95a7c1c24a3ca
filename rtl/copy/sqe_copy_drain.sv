module sqe_copy_drain
  import sqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            page_loaded,
  input  logic [1:0]            page_checked,
  input  logic [1:0]            page_good,
  input  logic [1:0]            page_known,
  input  logic [1:0][15:0]      page_tag,
  input  logic [1:0][1:0]       page_slot,
  input  logic [1:0][6:0]       page_index,
  input  logic [1:0][3:0][31:0] page_crc,
  input  logic [3:0][7:0]       slot_fail_index,
  input  logic [2:0]            program_count,
  input  logic                  read_issue,
  input  logic [1:0]            read_slot,
  input  logic [6:0]            read_index,
  output logic                  release_valid,
  output logic                  drain_active,
  output logic                  drain_buffer,
  output logic [9:0]            drain_word,
  output logic                  drain_request,
  output logic [10:0]           drain_address,
  input  logic [7:0][127:0]     bank_rdata,
  output logic                  cpo_valid,
  input  logic                  cpo_ready,
  output logic [127:0]          cpo_data,
  output logic [15:0]           cpo_tag,
  output logic                  cpo_page_end,
  output logic                  cpo_page_good,
  output logic                  drop_page,
  output logic [1:0]            drop_slot,
  output logic                  buffer_freed,
  output logic                  page_done,
  output logic                  page_done_good,
  output logic [1:0]            page_done_slot,
  output logic [6:0]            page_done_index,
  output logic                  sector_fail,
  output logic                  page_fail,
  output logic [1:0]            page_fail_slot,
  output logic [6:0]            page_fail_index,
  output logic                  busy
);

  localparam int FIFO_DEPTH = 5;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // flags carried with each word
  localparam int PAGE_LAST = 0;
  localparam int SECTOR_LAST = 1;
  localparam int SECTOR_FIRST = 2;
  localparam int BUFFER = 3;

  logic       page_ready;
  logic       other_ready;
  logic       switch_buffer;
  logic [1:0] in_turn;
  logic [1:0] behind;
  logic       page_late;
  logic       drop_valid;
  logic [1:0] buffer_late;
  logic [1:0] held_late;
  logic [1:0] page_open;
  logic       page_sent;
  logic       start_ok;
  logic       go;
  logic [2:0] credit;

  logic [1:0]       read_open;
  logic [1:0][1:0]  read_open_slot;
  logic [1:0][6:0]  read_open_index;
  logic [1:0]       read_place;
  logic [1:0]       read_close;

  logic [1:0][15:0] held_tag;
  logic [1:0][1:0]  held_slot;
  logic [1:0][6:0]  held_index;
  logic [31:0]      stored_crc;

  logic       access_valid;
  logic [2:0] access_bank;
  logic [3:0] access_flags;
  logic       read_valid;
  logic [2:0] read_bank;
  logic [3:0] read_flags;
  logic       mux_valid;
  logic [127:0] mux_data;
  logic [3:0] mux_flags;

  logic [FIFO_DEPTH-1:0][131:0] fifo;
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [2:0] fifo_count;
  logic       pop;

  logic             check_valid;
  logic [127:0]     check_data;
  logic [3:0][31:0] check_lanes;
  logic [3:0]       check_flags;
  logic [3:0][31:0] head_lanes;
  logic [127:0]     head_data;
  logic [3:0]       head_flags;
  logic             advance;
  logic             move;
  logic [31:0]      crc_state;
  logic [31:0]      crc_next;
  logic             sector_match;
  logic             page_ok;
  logic             page_ok_next;
  logic             out_buffer;

  // pages after a copy's first failing page in list order are dropped
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      buffer_late[b] <= {1'b0, page_index[b]} >= slot_fail_index[page_slot[b]];
    end
  end

  // source reads whose pages have not left their buffer
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_place[e] = read_issue && !read_open[e] && ((e == 0) || read_open[0]);
      read_close[e] = buffer_freed && read_open[e] && (read_open_slot[e] == page_slot[drain_buffer])
                      && (read_open_index[e] == page_index[drain_buffer]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (read_place[e]) begin
          read_open[e] <= 1'b1;
        end else if (read_close[e]) begin
          read_open[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (read_place[e]) begin
        read_open_slot[e] <= read_slot;
        read_open_index[e] <= read_index;
      end
    end
  end

  // a page waits while an open read of its copy has a lower list index. The walker
  // opens a read only while fewer than two pages hold a buffer, so the earlier page
  // always fills the buffer that the waiting page does not hold, and the wait ends
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      behind[b] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (read_open[e] && (read_open_slot[e] == page_slot[b]) && (read_open_index[e] < page_index[b])) begin
          behind[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      in_turn[b] <= !page_known[b] || !behind[b];
    end
  end

  // page start or drop, in list order within a copy
  assign page_ready = page_loaded[drain_buffer] && page_checked[drain_buffer] && in_turn[drain_buffer];
  assign other_ready = page_loaded[!drain_buffer] && page_checked[!drain_buffer] && in_turn[!drain_buffer];
  assign page_late = buffer_late[drain_buffer];
  assign start_ok = !drain_active && page_ready && page_good[drain_buffer] && !page_late && !page_open[drain_buffer]
                    && (program_count < 3'd2);
  assign drop_valid = !drain_active && page_ready && (!page_good[drain_buffer] || page_late);
  assign drop_page = drop_valid && page_known[drain_buffer];
  assign drop_slot = page_slot[drain_buffer];
  assign go = (credit != 3'd0) && (drain_active || start_ok);
  assign release_valid = (go && !drain_active) || drop_valid;
  assign buffer_freed = release_valid && page_known[drain_buffer];
  assign drain_request = go;
  assign drain_address = {drain_buffer, drain_word};

  // an idle drain turns to the other buffer when only that one holds a page in turn
  assign switch_buffer = !drain_active && !page_ready && other_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      drain_word <= 10'd0;
    end else begin
      if (go) begin
        drain_word <= drain_word + 10'd1;
        drain_active <= drain_word != 10'h3FF;
      end
      if ((go && (drain_word == 10'h3FF)) || drop_valid || switch_buffer) begin
        drain_buffer <= !drain_buffer;
      end
    end
  end

  // a buffer's held record stays until its page end has left the port
  assign page_sent = cpo_valid && cpo_ready && cpo_page_end;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        page_open[b] <= 1'b0;
      end else if (go && !drain_active && (drain_buffer == 1'(b))) begin
        page_open[b] <= 1'b1;
      end else if (page_sent && (out_buffer == 1'(b))) begin
        page_open[b] <= 1'b0;
      end
    end
  end

  // page records held for the words in flight
  always_ff @(posedge clk) begin
    if (go && !drain_active) begin
      held_tag[drain_buffer] <= page_tag[drain_buffer];
      held_slot[drain_buffer] <= page_slot[drain_buffer];
      held_index[drain_buffer] <= page_index[drain_buffer];
    end
    // take the stored crc at the sector's last read, because the fill may
    // overwrite the buffer's record right behind the drain
    if (go && (drain_word[7:0] == 8'hFF)) begin
      stored_crc <= page_crc[drain_buffer][drain_word[9:8]];
    end
  end

  // a page that became late while it drained ends not good
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      held_late[b] <= {1'b0, held_index[b]} >= slot_fail_index[held_slot[b]];
    end
  end

  // bank access from the staging flops, bank read, then registered bank mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      mux_valid <= 1'b0;
    end else begin
      access_valid <= go;
      read_valid <= access_valid;
      mux_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      access_bank <= drain_word[2:0];
      access_flags[BUFFER] <= drain_buffer;
      access_flags[SECTOR_FIRST] <= drain_word[7:0] == 8'h00;
      access_flags[SECTOR_LAST] <= drain_word[7:0] == 8'hFF;
      access_flags[PAGE_LAST] <= drain_word == 10'h3FF;
    end
    if (access_valid) begin
      read_bank <= access_bank;
      read_flags <= access_flags;
    end
    if (read_valid) begin
      mux_data <= bank_rdata[read_bank];
      mux_flags <= read_flags;
    end
  end

  // word buffer, sized to the credit loop
  always_ff @(posedge clk) begin
    if (mux_valid) begin
      fifo[fifo_tail] <= {mux_flags, mux_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 3'd0;
      credit <= 3'(FIFO_DEPTH);
    end else begin
      if (mux_valid) begin
        fifo_tail <= (fifo_tail == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + (mux_valid ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      credit <= credit - (go ? 3'd1 : 3'd0) + (pop ? 3'd1 : 3'd0);
    end
  end

  assign {head_flags, head_data} = fifo[fifo_head];

  // crc lanes of the next word
  sqe_copy_crc_lanes u_lanes (
    .data(head_data),
    .lanes(head_lanes)
  );

  assign advance = !cpo_valid || cpo_ready;
  assign move = check_valid && advance;
  assign pop = (fifo_count != 3'd0) && (!check_valid || advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (pop) begin
      check_valid <= 1'b1;
    end else if (advance) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      check_data <= head_data;
      check_lanes <= head_lanes;
      check_flags <= head_flags;
    end
  end

  // recomputed sector crc against the stored one
  sqe_copy_crc_fold u_fold (
    .state(check_flags[SECTOR_FIRST] ? CRC_INIT : crc_state),
    .lanes(check_lanes),
    .next(crc_next)
  );

  assign sector_match = crc_next == ~stored_crc;
  assign page_ok_next = page_ok && (!check_flags[SECTOR_LAST] || sector_match);

  always_ff @(posedge clk) begin
    if (move) begin
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_ok <= 1'b1;
    end else if (move) begin
      page_ok <= page_ok_next || check_flags[PAGE_LAST];
    end
  end

  // events leave through flops, away from the cpo_ready input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_fail <= 1'b0;
      page_fail <= 1'b0;
    end else begin
      sector_fail <= move && check_flags[SECTOR_LAST] && !sector_match;
      page_fail <= move && check_flags[PAGE_LAST] && !page_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      page_fail_slot <= held_slot[check_flags[BUFFER]];
      page_fail_index <= held_index[check_flags[BUFFER]];
    end
  end

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpo_valid <= 1'b0;
    end else if (advance) begin
      cpo_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      cpo_data <= check_data;
      cpo_tag <= held_tag[check_flags[BUFFER]];
      cpo_page_end <= check_flags[PAGE_LAST];
      cpo_page_good <= check_flags[PAGE_LAST] && page_ok_next && !held_late[check_flags[BUFFER]];
      out_buffer <= check_flags[BUFFER];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_done <= 1'b0;
    end else begin
      page_done <= page_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (page_sent) begin
      page_done_good <= cpo_page_good;
      page_done_slot <= held_slot[out_buffer];
      page_done_index <= held_index[out_buffer];
    end
  end

  // at most two source reads are open, and every page that frees a buffer closes one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_issue && (&read_open)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !buffer_freed || (|read_close));

  assign busy = drain_active || access_valid || read_valid || mux_valid || (fifo_count != 3'd0) || check_valid || cpo_valid || page_done;

endmodule
