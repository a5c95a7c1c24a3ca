module sqe_copy_opout
  import sqe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_valid,
  output logic            read_taken,
  input  logic [1:0]      read_slot,
  input  logic [6:0]      read_die,
  input  logic [11:0]     read_block,
  input  logic [7:0]      read_page,
  input  logic [6:0]      read_index,
  input  logic            program_push,
  input  logic [1:0]      program_slot,
  input  logic [6:0]      program_index,
  output logic [2:0]      program_count,
  input  logic [3:0][7:0] slot_copy,
  input  logic [3:0][6:0] slot_die,
  input  logic [3:0][11:0] slot_block,
  input  logic [3:0][7:0] slot_page,
  output logic            op_valid,
  input  logic            op_ready,
  output logic [127:0]    op_data,
  output logic            busy
);

  localparam int OP_BITS = 1 + 7 + 12 + 8 + 8 + 7;

  logic [3:0][8:0] queue;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic            program_pending;
  logic            program_taken;
  logic [1:0]      head_slot;
  logic [6:0]      head_index;
  logic [8:0]      page_sum;
  logic [11:0]     program_block;
  logic            skid_ready;

  logic [OP_BITS-1:0] op_in;
  logic               out_program;
  logic [6:0]         out_die;
  logic [11:0]        out_block;
  logic [7:0]         out_page;
  logic [7:0]         out_copy;
  logic [6:0]         out_index;

  // destination programs waiting for the port
  always_ff @(posedge clk) begin
    if (program_push) begin
      queue[queue_tail] <= {program_slot, program_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      program_count <= 3'd0;
    end else begin
      if (program_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (program_taken) begin
        queue_head <= queue_head + 2'd1;
      end
      program_count <= program_count + (program_push ? 3'd1 : 3'd0) - (program_taken ? 3'd1 : 3'd0);
    end
  end

  assign program_pending = program_count != 3'd0;
  assign {head_slot, head_index} = queue[queue_head];

  // destination block and page of list index i
  assign page_sum = {1'b0, slot_page[head_slot]} + {2'b0, head_index};
  assign program_block = slot_block[head_slot] + {11'd0, page_sum[8]};

  // programs go ahead of source reads
  assign program_taken = program_pending && skid_ready;
  assign read_taken = !program_pending && read_valid && skid_ready;

  always_comb begin
    if (program_pending) begin
      op_in = {1'b1, slot_die[head_slot], program_block, page_sum[7:0], slot_copy[head_slot], head_index};
    end else begin
      op_in = {1'b0, read_die, read_block, read_page, slot_copy[read_slot], read_index};
    end
  end

  sqe_skid #(.WIDTH(OP_BITS)) u_op_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(program_pending || read_valid),
    .in_ready(skid_ready),
    .in_data(op_in),
    .out_valid(op_valid),
    .out_ready(op_ready),
    .out_data({out_program, out_die, out_block, out_page, out_copy, out_index})
  );

  // die operation image
  always_comb begin
    op_data = '0;
    op_data[3:0] = out_program ? DOP_PROGRAM : DOP_READ;
    op_data[DOP_COPY_BIT] = 1'b1;
    op_data[DOP_DIE_LSB +: 7] = out_die;
    op_data[DOP_BLOCK_LSB +: 12] = out_block;
    op_data[DOP_PAGE_LSB +: 8] = out_page;
    op_data[DOP_TAG0_LSB +: 8] = out_copy;
    op_data[DOP_TAG1_LSB +: 7] = out_index;
  end

  assign busy = op_valid || program_pending;

endmodule
