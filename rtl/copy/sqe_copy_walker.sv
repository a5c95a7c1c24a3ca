module sqe_copy_walker
  import sqe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           alloc_valid,
  input  logic [1:0]     alloc_slot,
  input  logic           entry_written,
  input  logic [3:0][7:0] slot_count,
  input  logic [3:0]     slot_stop,
  output logic           walk_read,
  output logic [6:0]     walk_address,
  input  logic [ENT_PAGE_LSB+8:0] list_rdata,
  output logic           entry_consumed,
  output logic           ring_full,
  output logic           walk_done,
  output logic           bad_entry,
  output logic [1:0]     walk_slot,
  output logic           read_valid,
  input  logic           read_taken,
  output logic [6:0]     read_die,
  output logic [11:0]    read_block,
  output logic [7:0]     read_page,
  output logic [6:0]     read_index,
  input  logic           buffer_freed
);

  // a source read waits for a page buffer, held from the read to its page's drain start or drop
  localparam logic [1:0] PAGE_BUFFERS = 2'd2;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_READ = 2'd1;
  localparam logic [1:0] WALK_HOLD = 2'd2;

  logic [3:0][1:0] order;
  logic [1:0]      order_head;
  logic [1:0]      order_tail;
  logic [2:0]      order_count;
  logic [7:0]      ring_level;
  logic [6:0]      read_pointer;
  logic [6:0]      index;
  logic [1:0]      buffers_taken;
  logic [1:0]      state;
  logic            held_bad;

  logic have_copy;
  logic have_entry;
  logic skip;
  logic last_entry;

  assign walk_slot = order[order_head];
  assign ring_full = ring_level[7];
  assign have_copy = order_count != 3'd0;
  assign have_entry = ring_level != 8'd0;
  assign last_entry = {1'b0, index} == slot_count[walk_slot] - 8'd1;

  assign skip = (state == WALK_IDLE) && have_copy && have_entry && slot_stop[walk_slot];
  assign walk_read = (state == WALK_IDLE) && have_copy && have_entry && !slot_stop[walk_slot]
                     && (buffers_taken < PAGE_BUFFERS);
  assign walk_address = read_pointer;

  assign bad_entry = (state == WALK_HOLD) && held_bad;
  assign read_valid = (state == WALK_HOLD) && !held_bad;
  assign entry_consumed = skip || bad_entry || (read_valid && read_taken);
  assign walk_done = entry_consumed && last_entry;
  assign read_index = index;

  // walk order of admitted copies
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      order[order_tail] <= alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (alloc_valid) begin
        order_tail <= order_tail + 2'd1;
      end
      if (walk_done) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + (alloc_valid ? 3'd1 : 3'd0) - (walk_done ? 3'd1 : 3'd0);
    end
  end

  // list ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_level <= 8'd0;
      read_pointer <= 7'd0;
      index <= 7'd0;
    end else begin
      ring_level <= ring_level + (entry_written ? 8'd1 : 8'd0) - (entry_consumed ? 8'd1 : 8'd0);
      if (entry_consumed) begin
        read_pointer <= read_pointer + 7'd1;
        index <= last_entry ? 7'd0 : index + 7'd1;
      end
    end
  end

  // entry fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_read) begin
            state <= WALK_READ;
          end
        end
        WALK_READ: begin
          state <= WALK_HOLD;
        end
        default: begin
          if (entry_consumed) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_READ) begin
      held_bad <= list_rdata[ENT_PAGE_LSB + 8];
      read_die <= list_rdata[ENT_DIE_LSB +: 7];
      read_block <= list_rdata[ENT_BLOCK_LSB +: 12];
      read_page <= list_rdata[ENT_PAGE_LSB +: 8];
    end
  end

  // page buffers taken by source reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffers_taken <= 2'd0;
    end else begin
      buffers_taken <= buffers_taken + ((read_valid && read_taken) ? 2'd1 : 2'd0) - (buffer_freed ? 2'd1 : 2'd0);
    end
  end

endmodule
