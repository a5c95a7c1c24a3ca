module sqe_slice_queue
  import sqe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          command_valid,
  output logic                          command_ready,
  input  logic [127:0]                  command_data,
  input  logic [DIES_PER_SLICE-1:0]     command_select,
  input  logic                          command_hold,
  input  logic                          command_first,
  input  logic                          retire_able,
  output logic                          retire_hold,
  input  logic                          retire_valid,
  input  logic [4:0]                    retire_die,
  input  logic [DIES_PER_SLICE*16-1:0]  slot_op,
  input  logic [DIES_PER_SLICE*24-1:0]  slot_seq,
  input  logic [DIES_PER_SLICE*96-1:0]  slot_field,
  input  logic [DIES_PER_SLICE*20-1:0]  state,
  output logic                          update_valid,
  output logic [DIES_PER_SLICE-1:0]     update_select,
  output logic [2:0]                    update_slot,
  output logic [1:0]                    update_op,
  output logic [2:0]                    update_seq,
  output logic [11:0]                   update_field,
  output logic [18:0]                   update_state,
  output logic                          update_queued,
  output logic                          update_read,
  output logic                          update_program,
  output logic [2:0]                    update_pick_slot,
  output logic                          write_valid,
  output logic [7:0]                    write_addr,
  output logic [127:0]                  write_command,
  output logic                          bypass_load
);

  localparam logic [1:0] OP_FREE = 2'd0;
  localparam logic [1:0] OP_READ = DOP_READ[1:0];
  localparam logic [1:0] OP_PROGRAM = DOP_PROGRAM[1:0];
  localparam logic [1:0] OP_ERASE = DOP_ERASE[1:0];

  logic [4:0]       command_die;
  logic [11:0]      block;
  logic [1:0]       op;
  logic             entry;
  logic             command_turn;
  logic [4:0]       die;
  logic [DIES_PER_SLICE-1:0] retire_select;
  logic [DIES_PER_SLICE-1:0] die_select;
  logic [4:0]       update_die;
  logic [2:0]       next_slot;
  logic [1:0]       next_op;
  logic [2:0]       next_seq;
  logic [11:0]      next_field;
  logic [18:0]      next_state;
  logic             next_queued;
  logic             next_read;
  logic             next_program;
  logic [2:0]       next_pick_slot;
  logic [15:0]      die_op;
  logic [23:0]      die_seq;
  logic [95:0]      die_field;
  logic [19:0]      die_state;
  logic [15:0]      mux_op;
  logic [23:0]      mux_seq;
  logic [95:0]      mux_field;
  logic [19:0]      mux_state;
  logic             forward;

  logic             outstanding_read;
  logic             read_any;
  logic [2:0]       read_head;
  logic [2:0]       read_wait;
  logic             write_any;
  logic [2:0]       write_head;
  logic [2:0]       read_done;
  logic [3:0]       write_done;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] reads;
  logic [SLOTS-1:0] writes;
  logic [SLOTS-1:0] first_free;
  logic [2:0]       free_slot;
  logic [3:0]       read_count;
  logic [3:0]       write_count;
  logic [SLOTS-1:0] position_match;
  logic [2:0]       last_match;
  logic [2:0]       release_count;
  logic [3:0]       release_done;

  logic [2:0]       read_next_seq;
  logic [2:0]       write_next_seq;
  logic [SLOTS-1:0] read_next;
  logic [SLOTS-1:0] write_next;
  logic [3:0]       read_next_release;
  logic [3:0]       read_next_gap;
  logic             write_next_program;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] value);
    logic [SLOTS-1:0] taken;
    taken = value << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      taken = taken | (taken << step);
    end
    return value & ~taken;
  endfunction

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      index = index | ({3{onehot[s]}} & 3'(s));
    end
    return index;
  endfunction

  assign command_die = command_data[DOP_DIE_LSB +: 5];
  assign block = command_data[DOP_BLOCK_LSB +: 12];

  always_comb begin
    case (command_data[3:0])
      DOP_READ: op = OP_READ;
      DOP_PROGRAM: op = OP_PROGRAM;
      default: op = OP_ERASE;
    endcase
  end

  // one die a cycle. A command goes ahead of a waiting completion unless it
  // is for the completion's die and younger, because the completion would
  // change the slot that it takes, and a completion never passes an older
  // command. A younger command for the completion's die still goes first
  // while the completion cannot go (its die written in the previous cycle),
  // so that C5 never idles with a command waiting, and takes another free
  // slot. Every command that passes takes a free slot and no slot frees while
  // the completion waits, so the wait is bounded. The choice uses flops only,
  // because it steers the wide die multiplexer.
  assign command_turn = command_valid && (command_first || !retire_able || (command_die != retire_die) ||
                                          (update_valid && (update_die == retire_die)));
  assign command_ready = command_turn && !command_hold;
  assign entry = command_valid && command_ready;
  assign retire_hold = command_turn || (update_valid && (update_die == retire_die));
  assign die = command_turn ? command_die : retire_die;

  always_comb begin
    retire_select = '0;
    retire_select[retire_die] = 1'b1;
  end

  assign die_select = command_turn ? command_select : retire_select;

  // the die's state, through an and-or multiplexer on the one-hot choice
  always_comb begin
    mux_op = '0;
    mux_seq = '0;
    mux_field = '0;
    mux_state = '0;
    for (int d = 0; d < DIES_PER_SLICE; d++) begin
      mux_op = mux_op | (slot_op[16*d +: 16] & {16{die_select[d]}});
      mux_seq = mux_seq | (slot_seq[24*d +: 24] & {24{die_select[d]}});
      mux_field = mux_field | (slot_field[96*d +: 96] & {96{die_select[d]}});
      mux_state = mux_state | (state[20*d +: 20] & {20{die_select[d]}});
    end
  end

  // a command for the die written in the previous cycle takes that write's
  // state, which the die's flops only hold from the next cycle
  assign forward = command_turn && update_valid && (update_die == command_die);

  always_comb begin
    die_op = mux_op;
    die_seq = mux_seq;
    die_field = mux_field;
    die_state = forward ? {mux_state[19], update_state} : mux_state;
    for (int s = 0; s < SLOTS; s++) begin
      if (forward && (update_slot == 3'(s))) begin
        die_op[2*s +: 2] = update_op;
        die_seq[3*s +: 3] = update_seq;
        die_field[12*s +: 12] = update_field;
      end
    end
  end

  assign outstanding_read = die_state[19];
  assign read_any = die_state[18];
  assign read_head = die_state[17:15];
  assign read_wait = die_state[14:12];
  assign write_any = die_state[11];
  assign write_head = die_state[10:8];
  assign read_done = die_state[6:4];
  assign write_done = die_state[3:0];

  always_comb begin
    read_count = '0;
    write_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free[s] = die_op[2*s +: 2] == OP_FREE;
      reads[s] = die_op[2*s +: 2] == OP_READ;
      writes[s] = die_op[2*s+1];
      read_count = read_count + 4'(reads[s]);
      write_count = write_count + 4'(writes[s]);
    end
  end

  assign first_free = lowest(free);
  assign free_slot = encode(first_free);

  // a new read waits for the youngest older program or erase of its block;
  // writes complete in order, so it counts the writes up to that one
  always_comb begin
    position_match = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (writes[s] && (die_field[12*s +: 12] == block)) begin
        position_match = position_match | (SLOTS'(1) << (die_seq[3*s +: 3] - write_done[2:0]));
      end
    end
  end

  always_comb begin
    last_match = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (position_match[p]) begin
        last_match = 3'(p);
      end
    end
  end

  assign release_count = (position_match != '0) ? last_match + 3'd1 : 3'd0;
  assign release_done = write_done + 4'(release_count);

  // successor of the head that completes
  assign read_next_seq = read_done + 3'd1;
  assign write_next_seq = write_done[2:0] + 3'd1;

  always_comb begin
    read_next_release = '0;
    write_next_program = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      read_next[s] = reads[s] && (die_seq[3*s +: 3] == read_next_seq);
      write_next[s] = writes[s] && (die_seq[3*s +: 3] == write_next_seq);
      read_next_release = read_next_release | ({4{read_next[s]}} & die_field[12*s +: 4]);
      write_next_program = write_next_program | (write_next[s] && (die_op[2*s +: 2] == OP_PROGRAM));
    end
  end

  assign read_next_gap = read_next_release - write_done;

  // new state of the die
  always_comb begin
    next_state = die_state[18:0];
    if (command_turn) begin
      next_slot = free_slot;
      next_op = op;
      next_seq = (op == OP_READ) ? read_done + read_count[2:0] : write_done[2:0] + write_count[2:0];
      next_field = (op == OP_READ) ? {8'd0, release_done} : block;
      if ((op == OP_READ) && !read_any) begin
        next_state[18:12] = {1'b1, free_slot, release_count};
      end
      if (op[1] && !write_any) begin
        next_state[11:7] = {1'b1, free_slot, op == OP_PROGRAM};
      end
    end else begin
      next_slot = outstanding_read ? read_head : write_head;
      next_op = OP_FREE;
      next_seq = '0;
      next_field = '0;
      if (outstanding_read) begin
        next_state[18:12] = {read_next != '0, encode(read_next), read_next_gap[3] ? 3'd0 : read_next_gap[2:0]};
        next_state[6:4] = read_next_seq;
      end else begin
        next_state[14:12] = (read_wait != '0) ? read_wait - 3'd1 : 3'd0;
        next_state[11:7] = {write_next != '0, encode(write_next), write_next_program};
        next_state[3:0] = write_done + 4'd1;
      end
    end
  end

  // the die takes it in the next cycle, and shows it to the scheduler there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_die <= '0;
      update_select <= '0;
    end else begin
      update_valid <= entry || retire_valid;
      update_die <= die;
      update_select <= die_select & {DIES_PER_SLICE{entry || retire_valid}};
    end
  end

  // with the choice that the new state offers the scheduler
  assign next_queued = next_state[18] || next_state[11];
  assign next_read = next_state[18] && (next_state[14:12] == '0);
  assign next_program = !next_read && next_state[7];
  assign next_pick_slot = next_read ? next_state[17:15] : next_state[10:8];

  always_ff @(posedge clk) begin
    if (entry || retire_valid) begin
      update_slot <= next_slot;
      update_op <= next_op;
      update_seq <= next_seq;
      update_field <= next_field;
      update_state <= next_state;
      update_queued <= next_queued;
      update_read <= next_read;
      update_program <= next_program;
      update_pick_slot <= next_pick_slot;
    end
  end

  // image with its slot, and the bypass for an idle, empty die
  always_comb begin
    write_command = command_data;
    write_command[DOP_SLOT_LSB +: 8] = {5'd0, free_slot};
  end

  assign write_valid = entry;
  assign write_addr = {command_die, free_slot};
  assign bypass_load = entry && (free == '1);

  // checks
  slot_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    entry |-> (free != '0));
  one_update: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(entry && retire_valid));

endmodule
