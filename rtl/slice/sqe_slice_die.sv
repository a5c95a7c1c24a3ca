module sqe_slice_die
  import sqe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [2:0]  update_slot,
  input  logic [1:0]  update_op,
  input  logic [2:0]  update_seq,
  input  logic [11:0] update_field,
  input  logic [18:0] update_state,
  input  logic        update_queued,
  input  logic        update_read,
  input  logic        update_program,
  input  logic [2:0]  update_pick_slot,
  input  logic        issue_valid,
  input  logic        retire_valid,
  output logic [15:0] slot_op,
  output logic [23:0] slot_seq,
  output logic [95:0] slot_field,
  output logic [19:0] state,
  output logic        queued,
  output logic        outstanding,
  output logic        pick_ready,
  output logic        pick_read,
  output logic        pick_program,
  output logic [2:0]  pick_slot,
  output logic [2:0]  retire_slot,
  output logic [1:0]  retire_op
);

  localparam logic [1:0] OP_FREE = 2'd0;
  localparam logic [1:0] OP_READ = DOP_READ[1:0];

  // per slot: operation (0 free), sequence number within its class, and
  // the block of a program or erase or the release count of a read
  logic [1:0]  op [SLOTS];
  logic [2:0]  seq [SLOTS];
  logic [11:0] field [SLOTS];

  // queue heads and counts, loaded whole from the update stage
  logic        read_any;
  logic [2:0]  read_head;
  logic [2:0]  read_wait;
  logic        write_any;
  logic [2:0]  write_head;
  logic        write_head_program;
  logic [2:0]  read_done;
  logic [3:0]  write_done;
  logic        outstanding_read;
  logic        own_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        op[s] <= OP_FREE;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (update_valid && (update_slot == 3'(s))) begin
          op[s] <= update_op;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (update_valid && (update_slot == 3'(s))) begin
        seq[s] <= update_seq;
        field[s] <= update_field;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {read_any, read_head, read_wait, write_any, write_head, write_head_program, read_done, write_done} <= '0;
    end else if (update_valid) begin
      {read_any, read_head, read_wait, write_any, write_head, write_head_program, read_done, write_done} <= update_state;
    end
  end

  // one operation outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      outstanding_read <= 1'b0;
    end else if (issue_valid) begin
      outstanding <= 1'b1;
      outstanding_read <= pick_read;
    end else if (retire_valid) begin
      outstanding <= 1'b0;
    end
  end

  assign state = {outstanding_read, read_any, read_head, read_wait, write_any, write_head, write_head_program, read_done, write_done};

  // choice of this die, or that of the state being written into it
  assign queued = read_any || write_any;
  assign own_read = read_any && (read_wait == '0);
  assign pick_ready = (update_valid ? update_queued : queued) && !outstanding;
  assign pick_read = update_valid ? update_read : own_read;
  assign pick_program = update_valid ? update_program : (!own_read && write_head_program);
  assign pick_slot = update_valid ? update_pick_slot : (own_read ? read_head : write_head);

  assign retire_slot = outstanding_read ? read_head : write_head;
  assign retire_op = outstanding_read ? OP_READ : {1'b1, !write_head_program};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_op[2*s +: 2] = op[s];
      slot_seq[3*s +: 3] = seq[s];
      slot_field[12*s +: 12] = field[s];
    end
  end

  // checks
  issue_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_valid |-> (pick_ready && !retire_valid));
  retire_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retire_valid |-> outstanding);
  retire_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retire_valid |-> (op[retire_slot] != OP_FREE));
  wait_on_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_any && (read_wait != '0)) |-> write_any);
  heads_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (!read_any || (op[read_head] == OP_READ)) && (!write_any || op[write_head][1]));

endmodule
