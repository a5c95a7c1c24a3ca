module tb_sqe_slice;

  timeunit 1ns;
  timeprecision 1ps;

  import sqe_pkg::*;

  localparam int DIE_COUNT = 32;
  localparam int COMMAND_LIMIT = 32768;
  localparam int SETTLE_CYCLES = 32;
  localparam int FALLBACK_CYCLES = 256;
  localparam int EVIDENCE_MARGIN = 4;
  localparam int HISTORY = 64;
  localparam int PIPELINE_OPS = 8;
  localparam int LATENCY_LIMIT = 5;
  localparam int STARVE_LIMIT = 40;
  localparam int IDLE_LIMIT = 8;
  localparam int FREE_WINDOW = 16;
  localparam int COMPLETION_LIMIT = 8;
  localparam int WRITE_PICK_LIMIT = 31 * 32 + 31;
  localparam longint NEVER = -64'sd1000000000;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic         wake;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic [31:0]  req_ctx;
  logic         prog_grant;
  logic         prog_stop;
  logic         prog_wait;
  logic         free_valid;
  logic [4:0]   free_die;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic         dop_valid;
  logic         dop_ready;
  logic [127:0] dop_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;

  sqe_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wake(wake),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_ctx(req_ctx),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait),
    .free_valid(free_valid),
    .free_die(free_die),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .dop_data(dop_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  // run control
  string       test_name;
  int          seed;
  real         period_ns;
  int          high_ps;
  int          low_ps;
  longint      cycle;
  longint      watchdog_limit;
  int          errors;
  logic [63:0] random_state;
  logic [1:0]  slice_index;
  bit          strict;
  bit          finished;
  int          trace_die;
  int          burst_reads;

  // commands
  logic [127:0] command_data [COMMAND_LIMIT];
  logic [31:0]  command_ctx [COMMAND_LIMIT];
  int           command_die [COMMAND_LIMIT];
  int           command_op [COMMAND_LIMIT];
  int           command_block [COMMAND_LIMIT];
  logic [3:0]   command_status [COMMAND_LIMIT];
  int           command_delay [COMMAND_LIMIT];
  longint       command_accepted [COMMAND_LIMIT];
  longint       command_shown [COMMAND_LIMIT];
  int           command_slot [COMMAND_LIMIT];
  bit           command_slot_exact [COMMAND_LIMIT];
  bit           command_slot_doubt [COMMAND_LIMIT];
  bit           command_latency_check [COMMAND_LIMIT];
  bit           command_empty [COMMAND_LIMIT];
  longint       command_stalls [COMMAND_LIMIT];
  int           command_count;

  // die state as the scoreboard sees it
  int     die_queue [DIE_COUNT][$];
  int     rsp_wait [DIE_COUNT][$];
  int     outstanding [DIE_COUNT];
  int     occupancy [DIE_COUNT];
  int     planned [DIE_COUNT];
  int     pending_free [DIE_COUNT];
  longint last_completion [DIE_COUNT];
  longint last_free [DIE_COUNT];
  longint last_response [DIE_COUNT];
  int     slot_owner [DIE_COUNT][SLOTS];
  int     slot_doubt [DIE_COUNT];
  int     wait_count [DIE_COUNT];

  // ports
  int     send_queue [$];
  int     completion_queue [$];
  longint completion_due [COMMAND_LIMIT];
  int     req_current;
  int     cpl_current;
  bit     dop_holding;
  logic [127:0] dop_last;
  int     dop_current;
  bit     rsp_holding;
  logic [63:0] rsp_last;
  int     shown_ops;
  longint handshake_ring [16];
  longint show_history [HISTORY];
  longint evidence_history [HISTORY];
  longint evidence_accept;
  longint dop_idle_cycles;
  longint port_stalls;

  // stimulus settings
  int     reset_hold;
  int     reset_age;
  int     reset_edges;
  longint reset_release;
  bit     wake_force;
  bit     gate_probe;
  int     probe_age;
  int     probe_command;
  int     dop_ready_percent;
  bit     dop_ready_alternate;
  int     rsp_ready_percent;
  int     completion_min;
  int     completion_max;
  bit     expect_gated;

  // throttle
  int     level;
  int     grant_period;
  int     grant_counter;
  longint last_grant;
  longint stop_since;
  longint level0_since;
  longint last_program_show;
  longint last_program_pending;
  int     pending_programs;

  // counters
  longint dop_handshakes;
  longint programs_shown;
  longint erases_shown;
  bit     read_taken [longint];
  bit     record_reads;
  longint grants_sent;
  longint prog_wait_cycles;
  int     worst_latency;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // command construction
  function automatic int make_command(int die, int op, int block, int page, bit copy);
    int id;
    logic [6:0] full_die;
    logic [127:0] data;
    logic [31:0] context_word;
    id = command_count;
    command_count++;
    if (command_count >= COMMAND_LIMIT) begin
      $fatal(1, "command limit reached");
    end
    full_die = {slice_index, 5'(die)};
    data = '0;
    data[3:0] = 4'(op);
    data[DOP_COPY_BIT] = copy;
    data[DOP_DIE_LSB +: 7] = full_die;
    data[DOP_BLOCK_LSB +: 12] = 12'(block);
    data[DOP_PAGE_LSB +: 8] = 8'(page);
    if (copy) begin
      data[DOP_TAG0_LSB +: 8] = 8'(id >> 8);
      data[DOP_TAG1_LSB +: 16] = {8'd0, 8'(id)};
      context_word = {1'b1, 7'd0, 8'(id >> 8), 8'd0, 8'(id)};
    end else begin
      data[DOP_TAG0_LSB +: 8] = 8'(random_word());
      data[DOP_TAG1_LSB +: 16] = 16'(id);
      data[DOP_ADDR_LSB +: 32] = random_word();
      data[DOP_ADDR_LSB + 32 +: 32] = random_word();
      context_word = {8'd0, data[DOP_TAG0_LSB +: 8], 16'(id)};
    end
    command_data[id] = data;
    command_ctx[id] = context_word;
    command_die[id] = die;
    command_op[id] = op;
    command_block[id] = block;
    command_status[id] = 4'd0;
    command_delay[id] = -1;
    command_accepted[id] = NEVER;
    command_shown[id] = NEVER;
    command_slot[id] = -1;
    command_slot_exact[id] = 1'b0;
    command_slot_doubt[id] = 1'b0;
    command_latency_check[id] = 1'b0;
    command_empty[id] = 1'b0;
    command_stalls[id] = 0;
    return id;
  endfunction

  function automatic int random_command(int die, int read_percent, int program_percent, int copy_percent);
    int roll;
    int op;
    int id;
    int block;
    int page;
    bit copy;
    roll = random_range(0, 99);
    if (roll < read_percent) begin
      op = 1;
    end else if (roll < read_percent + program_percent) begin
      op = 2;
    end else begin
      op = 3;
    end
    block = random_range(0, 5);
    page = random_range(0, 255);
    copy = chance(copy_percent);
    id = make_command(die, op, block, page, copy);
    return id;
  endfunction

  task automatic send(int id);
    send_queue.push_back(id);
    planned[command_die[id]]++;
  endtask

  // within a die the oldest read goes first unless an older write has its block, else the oldest command
  function automatic int pick_index(int die, int count);
    int read_index;
    read_index = -1;
    for (int i = 0; i < count; i++) begin
      if (command_op[die_queue[die][i]] == 1) begin
        read_index = i;
        break;
      end
    end
    if (read_index < 0) begin
      return 0;
    end
    for (int i = 0; i < read_index; i++) begin
      if (command_block[die_queue[die][i]] == command_block[die_queue[die][read_index]]) begin
        return 0;
      end
    end
    return read_index;
  endfunction

  // Commands allocate in the order they were taken, so every command taken before one that has
  // already issued is in its die queue. Past that, only a command taken long ago counts as seen.
  function automatic longint known_cutoff(longint bound);
    longint cutoff;
    cutoff = bound - FALLBACK_CYCLES;
    for (int back = 1; back <= HISTORY && back <= shown_ops; back++) begin
      if (show_history[(shown_ops - back) % HISTORY] <= bound - EVIDENCE_MARGIN) begin
        if (evidence_history[(shown_ops - back) % HISTORY] > cutoff) begin
          cutoff = evidence_history[(shown_ops - back) % HISTORY];
        end
        break;
      end
    end
    return cutoff;
  endfunction

  function automatic int known_count(int die, longint cutoff);
    int count;
    count = 0;
    while (count < die_queue[die].size() && command_accepted[die_queue[die][count]] <= cutoff) begin
      count++;
    end
    return count;
  endfunction

  // pick of a die known to the slice at the bound, or -1. A die counts as free once its slot was
  // freed and its completion went out, because a held response may keep the die busy inside.
  function automatic int known_pick(int die, longint bound);
    int count;
    if (outstanding[die] >= 0 || pending_free[die] > 0 || rsp_wait[die].size() > 0
        || last_free[die] > bound - EVIDENCE_MARGIN || last_response[die] > bound - EVIDENCE_MARGIN) begin
      return -1;
    end
    count = known_count(die, known_cutoff(bound));
    if (count == 0) begin
      return -1;
    end
    return die_queue[die][pick_index(die, count)];
  endfunction

  task automatic clear_model();
    for (int d = 0; d < DIE_COUNT; d++) begin
      die_queue[d].delete();
      rsp_wait[d].delete();
      outstanding[d] = -1;
      occupancy[d] = 0;
      planned[d] = 0;
      pending_free[d] = 0;
      last_completion[d] = NEVER;
      last_free[d] = NEVER;
      last_response[d] = NEVER;
      slot_doubt[d] = 0;
      wait_count[d] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_owner[d][s] = -1;
      end
    end
    send_queue.delete();
    completion_queue.delete();
    req_current = -1;
    cpl_current = -1;
    dop_holding = 1'b0;
    dop_current = -1;
    rsp_holding = 1'b0;
    shown_ops = 0;
    for (int i = 0; i < 16; i++) begin
      handshake_ring[i] = NEVER;
    end
    for (int i = 0; i < HISTORY; i++) begin
      show_history[i] = NEVER;
      evidence_history[i] = NEVER;
    end
    evidence_accept = NEVER;
    dop_idle_cycles = 0;
    port_stalls = 0;
    last_program_show = NEVER;
    last_program_pending = NEVER;
    pending_programs = 0;
  endtask

  task automatic init_bench();
    errors = 0;
    cycle = 0;
    finished = 1'b0;
    command_count = 0;
    strict = 1'b1;
    watchdog_limit = 200000;
    reset_hold = 8;
    reset_age = 0;
    reset_edges = 0;
    reset_release = 0;
    wake_force = 1'b0;
    gate_probe = 1'b0;
    probe_age = 100;
    probe_command = -1;
    dop_ready_percent = 100;
    dop_ready_alternate = 1'b0;
    rsp_ready_percent = 100;
    completion_min = 4;
    completion_max = 16;
    expect_gated = 1'b0;
    level = 0;
    grant_period = 8;
    grant_counter = 0;
    last_grant = NEVER;
    stop_since = NEVER;
    level0_since = 0;
    dop_handshakes = 0;
    programs_shown = 0;
    erases_shown = 0;
    record_reads = 1'b0;
    grants_sent = 0;
    prog_wait_cycles = 0;
    worst_latency = 0;
    clear_model();
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wake = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    req_ctx = '0;
    prog_grant = 1'b1;
    prog_stop = 1'b0;
    rsp_ready = 1'b1;
    dop_ready = 1'b1;
    cpl_valid = 1'b0;
    cpl_data = '0;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // the scheduler's pick of the command last loaded into a bypass entry: a command taken for an empty
  // die and shown within LATENCY_LIMIT + 1 cycles of being taken, not counting cycles of a full port
  function automatic bit fresh_pick(int id);
    return command_empty[id] && (cycle - command_accepted[id]) - (port_stalls - command_stalls[id]) <= LATENCY_LIMIT + 1;
  endfunction

  // a die operation appears on the port
  task automatic show_operation(logic [127:0] data);
    logic [6:0] full_die;
    int die;
    int index;
    int id;
    int count;
    int first_count;
    bit legal;
    longint bound;
    longint cutoff;
    logic [127:0] masked;
    full_die = data[DOP_DIE_LSB +: 7];
    die = int'(full_die[4:0]);
    masked = data;
    masked[DOP_SLOT_LSB +: 3] = 3'd0;
    if (full_die[6:5] != slice_index) begin
      fail($sformatf("die operation for die %0d outside slice %0d", full_die, slice_index));
      dop_current = -1;
      return;
    end
    index = -1;
    for (int i = 0; i < die_queue[die].size(); i++) begin
      if (command_data[die_queue[die][i]] == masked) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("die operation %h matches no queued command of die %0d", data, die));
      dop_current = -1;
      return;
    end
    id = die_queue[die][index];
    dop_current = id;

    // order within the die
    bound = (shown_ops >= PIPELINE_OPS) ? handshake_ring[(shown_ops - PIPELINE_OPS) % 16] : reset_release;
    if (bound < reset_release) begin
      bound = reset_release;
    end
    cutoff = known_cutoff(bound);
    count = die_queue[die].size();
    first_count = strict ? known_count(die, cutoff) : 1;
    if (first_count < 1) begin
      first_count = 1;
    end
    legal = 1'b0;
    for (int n = first_count; n <= count; n++) begin
      if (pick_index(die, n) == index) begin
        legal = 1'b1;
      end
    end
    if (!legal) begin
      fail($sformatf("die %0d issued command %0d (op %0d block %0d, position %0d of %0d), expected command %0d (op %0d block %0d)",
                     die, id, command_op[id], command_block[id], index, count,
                     die_queue[die][pick_index(die, count)], command_op[die_queue[die][pick_index(die, count)]],
                     command_block[die_queue[die][pick_index(die, count)]]));
    end

    // reads first and round robin across dies
    if (strict) begin
      for (int e = 0; e < DIE_COUNT; e++) begin
        int other;
        if (e == die) begin
          continue;
        end
        other = known_pick(e, bound);
        if (other >= 0 && command_op[other] == 1) begin
          if (command_op[id] != 1 && !fresh_pick(id)) begin
            fail($sformatf("die %0d issued op %0d while die %0d had read %0d eligible", die, command_op[id], e, other));
          end else begin
            wait_count[e]++;
            if (wait_count[e] == STARVE_LIMIT) begin
              fail($sformatf("die %0d with eligible read %0d passed over by %0d reads", e, other, STARVE_LIMIT));
            end
          end
        end else begin
          wait_count[e] = 0;
        end
      end
    end
    wait_count[die] = 0;

    // one operation outstanding per die
    if (outstanding[die] >= 0) begin
      fail($sformatf("die %0d issued command %0d while command %0d is outstanding", die, id, outstanding[die]));
    end
    outstanding[die] = id;
    die_queue[die].delete(index);
    command_shown[id] = cycle;
    if (die == trace_die || trace_die == 100) begin
      $display("trace cycle %0d: die %0d issues command %0d op %0d block %0d in slot %0d", cycle, die, id, command_op[id], command_block[id], data[DOP_SLOT_LSB +: 3]);
    end

    // slot
    if (command_slot_exact[id] && int'(data[DOP_SLOT_LSB +: 3]) != command_slot[id]) begin
      fail($sformatf("die %0d command %0d in slot %0d, expected first free slot %0d", die, id, data[DOP_SLOT_LSB +: 3], command_slot[id]));
    end
    if (int'(data[DOP_SLOT_LSB +: 3]) != command_slot[id]) begin
      if (command_slot[id] >= 0 && slot_owner[die][command_slot[id]] == id) begin
        slot_owner[die][command_slot[id]] = -1;
      end
      command_slot[id] = int'(data[DOP_SLOT_LSB +: 3]);
      slot_owner[die][command_slot[id]] = id;
      if (!command_slot_doubt[id]) begin
        command_slot_doubt[id] = 1'b1;
        slot_doubt[die]++;
      end
    end else if (command_slot_doubt[id]) begin
      command_slot_doubt[id] = 1'b0;
      slot_doubt[die]--;
    end

    // latency of an idle die
    if (command_latency_check[id]) begin
      int latency;
      latency = int'(cycle - command_accepted[id]);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("command %0d to idle die %0d took %0d cycles from req to dop, limit %0d", id, die, latency, LATENCY_LIMIT));
      end
    end

    // throttle
    if (command_op[id] == 2) begin
      pending_programs--;
      programs_shown++;
      if (last_program_show != NEVER && last_grant < last_program_show - 4) begin
        fail($sformatf("program %0d issued without a grant since the program at cycle %0d", id, last_program_show));
      end
      if (stop_since != NEVER && cycle - stop_since > 8 && last_grant < stop_since) begin
        fail($sformatf("program %0d issued while prog_stop is held since cycle %0d", id, stop_since));
      end
      last_program_show = cycle;
    end
    if (command_op[id] == 3) begin
      erases_shown++;
    end
    if (command_accepted[id] - 1 > evidence_accept) begin
      evidence_accept = command_accepted[id] - 1;
    end
    show_history[shown_ops % HISTORY] = cycle;
    evidence_history[shown_ops % HISTORY] = evidence_accept;
    shown_ops++;
  endtask

  task automatic accept_command(int id);
    int die;
    int slot;
    die = command_die[id];
    command_accepted[id] = cycle;
    command_empty[id] = occupancy[die] == 1;
    command_stalls[id] = port_stalls;
    die_queue[die].push_back(id);
    if (command_op[id] == 2) begin
      pending_programs++;
    end
    slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[die][s] < 0) begin
        slot = s;
        break;
      end
    end
    if (slot < 0) begin
      fail($sformatf("bench sent a ninth command to die %0d", die));
      return;
    end
    slot_owner[die][slot] = id;
    command_slot[id] = slot;
    if (die == trace_die || trace_die == 100) begin
      $display("trace cycle %0d: die %0d accepts command %0d op %0d block %0d, model slot %0d", cycle, die, id, command_op[id], command_block[id], slot);
    end
    command_slot_exact[id] = slot_doubt[die] == 0 && pending_free[die] == 0 && cycle - last_completion[die] > FREE_WINDOW;
    if (!command_slot_exact[id]) begin
      command_slot_doubt[id] = 1'b1;
      slot_doubt[die]++;
    end
  endtask

  task automatic complete_command(int id);
    int die;
    die = command_die[id];
    if (outstanding[die] != id) begin
      fail($sformatf("completion of command %0d but die %0d has %0d outstanding", id, die, outstanding[die]));
    end
    outstanding[die] = -1;
    last_completion[die] = cycle;
    if (die == trace_die || trace_die == 100) begin
      $display("trace cycle %0d: die %0d completes command %0d", cycle, die, id);
    end
    pending_free[die]++;
    rsp_wait[die].push_back(id);
    if (command_slot[id] >= 0 && slot_owner[die][command_slot[id]] == id) begin
      slot_owner[die][command_slot[id]] = -1;
    end
    if (command_slot_doubt[id]) begin
      command_slot_doubt[id] = 1'b0;
      slot_doubt[die]--;
    end
  endtask

  task automatic check_response(logic [63:0] data);
    logic [6:0] full_die;
    int die;
    int id;
    logic [63:0] expected;
    full_die = data[RSP_DIE_LSB +: 7];
    die = int'(full_die[4:0]);
    if (full_die[6:5] != slice_index || rsp_wait[die].size() == 0) begin
      fail($sformatf("completion %h names die %0d with no completed operation", data, full_die));
      return;
    end
    id = rsp_wait[die].pop_front();
    last_response[die] = cycle;
    expected = '0;
    expected[31:0] = command_ctx[id];
    expected[RSP_STATUS_LSB +: 4] = command_status[id];
    expected[RSP_DIE_LSB +: 7] = full_die;
    expected[RSP_OP_LSB +: 3] = 3'(command_op[id]);
    expected[RSP_COPY_BIT] = command_data[id][DOP_COPY_BIT];
    if (data !== expected) begin
      fail($sformatf("completion of command %0d: rsp_data %h, expected %h", id, data, expected));
    end
  endtask

  function automatic bit eligible_now(int die);
    int id;
    id = known_pick(die, cycle);
    if (id < 0) begin
      return 1'b0;
    end
    if (command_op[id] == 2) begin
      return level == 0 && cycle - level0_since > SETTLE_CYCLES;
    end
    return 1'b1;
  endfunction

  // monitor and stimulus, one call per rising edge
  task automatic step();
    bit in_reset;
    bit next_reset;
    bit handshake;

    in_reset = rst_n !== 1'b1;
    if (in_reset) begin
      reset_edges++;
      reset_age = 0;
    end else begin
      if (reset_age == 0) begin
        reset_release = cycle;
      end
      reset_edges = 0;
      if (reset_age < 1000000) begin
        reset_age++;
      end
    end

    // no transfer from the second edge of a reset to two cycles after it. The readies are flops,
    // so one can complete at the first edge that samples rst_n low, and the model drops that transfer.
    if ((in_reset && reset_edges >= 2) || (!in_reset && reset_age <= 2)) begin
      if (req_valid === 1'b1 && req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b in reset or the two cycles after it (reset edge %0d, cycles since release %0d)", req_ready, reset_edges, reset_age));
      end
      if (cpl_valid === 1'b1 && cpl_ready !== 1'b0) begin
        fail($sformatf("cpl_ready %b in reset or the two cycles after it (reset edge %0d, cycles since release %0d)", cpl_ready, reset_edges, reset_age));
      end
    end
    if ((in_reset && reset_edges >= 3) || (!in_reset && reset_age <= 2)) begin
      if (dop_valid !== 1'b0 || rsp_valid !== 1'b0 || free_valid !== 1'b0 || prog_wait !== 1'b0) begin
        fail($sformatf("outputs not low in reset: dop_valid %b rsp_valid %b free_valid %b prog_wait %b",
                       dop_valid, rsp_valid, free_valid, prog_wait));
      end
    end
    if (!in_reset || reset_edges >= 3) begin
      if ($isunknown({req_ready, cpl_ready, dop_valid, rsp_valid, free_valid, prog_wait})) begin
        fail($sformatf("unknown control output: req_ready %b cpl_ready %b dop_valid %b rsp_valid %b free_valid %b prog_wait %b",
                       req_ready, cpl_ready, dop_valid, rsp_valid, free_valid, prog_wait));
      end
    end

    if (in_reset && reset_edges == 1) begin
      clear_model();
    end

    if (!in_reset) begin
      // gated slice accepts nothing
      if (gate_probe || probe_age <= 1) begin
        if (req_valid === 1'b1 && req_ready === 1'b1) begin
          fail("req handshake while wake is low and the slice is idle");
        end
        if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
          fail("cpl handshake while wake is low and the slice is idle");
        end
      end
      if (expect_gated && reset_age > 8) begin
        if (req_ready !== 1'b0 || cpl_ready !== 1'b0) begin
          fail($sformatf("idle slice with wake low shows req_ready %b cpl_ready %b", req_ready, cpl_ready));
        end
      end

      // die operations
      if (dop_valid === 1'b1) begin
        if ($isunknown(dop_data)) begin
          fail($sformatf("dop_data unknown: %h", dop_data));
        end
        if (dop_holding) begin
          if (dop_data !== dop_last) begin
            fail("dop_data changed before dop_ready");
          end
        end else begin
          show_operation(dop_data);
        end
        if (dop_ready === 1'b1) begin
          dop_holding = 1'b0;
          dop_handshakes++;
          handshake_ring[(shown_ops - 1) % 16] = cycle;
          if (dop_current >= 0 && record_reads && command_op[dop_current] == 1) begin
            read_taken[cycle] = 1'b1;
          end
          if (dop_current >= 0) begin
            int delay;
            delay = command_delay[dop_current] >= 0 ? command_delay[dop_current] : random_range(completion_min, completion_max);
            completion_due[dop_current] = cycle + delay;
            completion_queue.push_back(dop_current);
          end
        end else begin
          dop_holding = 1'b1;
          dop_last = dop_data;
          port_stalls++;
        end
        dop_idle_cycles = 0;
      end else begin
        if (dop_holding) begin
          fail("dop_valid dropped before dop_ready");
        end
        dop_holding = 1'b0;
        dop_idle_cycles++;
      end

      // die completions
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1 && cpl_current >= 0) begin
        complete_command(cpl_current);
        cpl_current = -1;
      end

      // freed slots
      if (free_valid === 1'b1) begin
        if (int'(free_die) == trace_die || trace_die == 100) begin
          $display("trace cycle %0d: die %0d slot freed", cycle, free_die);
        end
        if (pending_free[free_die] <= 0) begin
          fail($sformatf("free_valid for die %0d with no completed operation", free_die));
        end else begin
          pending_free[free_die]--;
          last_free[free_die] = cycle;
          occupancy[free_die]--;
          planned[free_die]--;
        end
      end

      // completions to the host side
      if (rsp_valid === 1'b1) begin
        if (rsp_holding && rsp_data !== rsp_last) begin
          fail("rsp_data changed before rsp_ready");
        end
        if (rsp_ready === 1'b1) begin
          check_response(rsp_data);
          rsp_holding = 1'b0;
        end else begin
          rsp_holding = 1'b1;
          rsp_last = rsp_data;
        end
      end else begin
        if (rsp_holding) begin
          fail("rsp_valid dropped before rsp_ready");
        end
        rsp_holding = 1'b0;
      end

      // commands in
      handshake = req_valid === 1'b1 && req_ready === 1'b1;
      if (handshake && req_current >= 0) begin
        accept_command(req_current);
        req_current = -1;
      end

      // program wait flag
      if (prog_wait === 1'b1) begin
        prog_wait_cycles++;
        if (pending_programs == 0 && cycle - last_program_pending > 4) begin
          fail("prog_wait high with no program queued");
        end
      end
      if (pending_programs > 0) begin
        last_program_pending = cycle;
      end

      // work conservation
      if (strict && dop_idle_cycles >= IDLE_LIMIT) begin
        for (int d = 0; d < DIE_COUNT; d++) begin
          if (eligible_now(d)) begin
            fail($sformatf("no die operation for %0d cycles while die %0d has eligible work", IDLE_LIMIT, d));
            dop_idle_cycles = 0;
            break;
          end
        end
      end
    end

    // throttle history
    if (prog_grant === 1'b1) begin
      last_grant = cycle;
    end
    if (prog_stop === 1'b1) begin
      if (stop_since == NEVER) begin
        stop_since = cycle;
      end
    end else begin
      stop_since = NEVER;
    end

    // reset pin
    next_reset = reset_hold > 0;
    if (reset_hold > 0) begin
      reset_hold--;
    end
    rst_n <= !next_reset;

    // command port
    if (gate_probe) begin
      probe_age = 0;
    end else if (probe_age < 100) begin
      probe_age++;
    end
    if (next_reset) begin
      if (req_current < 0) begin
        req_valid <= 1'b0;
      end
    end else if (gate_probe) begin
      if (req_current < 0) begin
        req_current = probe_command;
        occupancy[command_die[probe_command]]++;
        planned[command_die[probe_command]]++;
      end
      req_valid <= 1'b1;
      req_data <= command_data[req_current];
      req_ctx <= command_ctx[req_current];
    end else if (req_current < 0) begin
      if (wake === 1'b1 && send_queue.size() > 0 && occupancy[command_die[send_queue[0]]] < SLOTS) begin
        req_current = send_queue.pop_front();
        occupancy[command_die[req_current]]++;
        req_valid <= 1'b1;
        req_data <= command_data[req_current];
        req_ctx <= command_ctx[req_current];
      end else begin
        req_valid <= 1'b0;
      end
    end
    wake <= !gate_probe && (wake_force || send_queue.size() > 0 || req_current >= 0);

    // completion port
    if (next_reset) begin
      cpl_valid <= 1'b0;
    end else if (gate_probe) begin
      cpl_valid <= 1'b1;
      cpl_data <= {20'd0, 4'd0, 1'b0, slice_index, 5'd9};
    end else if (cpl_current < 0) begin
      int best;
      best = -1;
      for (int i = 0; i < completion_queue.size(); i++) begin
        if (completion_due[completion_queue[i]] <= cycle) begin
          if (best < 0 || completion_due[completion_queue[i]] < completion_due[completion_queue[best]]) begin
            best = i;
          end
        end
      end
      if (best >= 0) begin
        cpl_current = completion_queue[best];
        completion_queue.delete(best);
        cpl_valid <= 1'b1;
        cpl_data <= {20'd0, command_status[cpl_current], 1'b0, slice_index, 5'(command_die[cpl_current])};
      end else begin
        cpl_valid <= 1'b0;
      end
    end

    // east and west readiness
    dop_ready <= dop_ready_alternate ? !dop_ready : chance(dop_ready_percent);
    rsp_ready <= chance(rsp_ready_percent);

    // throttle level
    if (level == 0) begin
      prog_grant <= 1'b1;
      prog_stop <= 1'b0;
    end else if (level == 1) begin
      prog_stop <= 1'b0;
      if (grant_counter == 0) begin
        prog_grant <= 1'b1;
        grants_sent++;
      end else begin
        prog_grant <= 1'b0;
      end
      grant_counter = (grant_counter + 1) % grant_period;
    end else begin
      prog_grant <= 1'b0;
      prog_stop <= 1'b1;
    end

    // watchdog
    cycle++;
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    step();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_done();
    if (send_queue.size() > 0 || req_current >= 0 || cpl_current >= 0 || completion_queue.size() > 0) begin
      return 1'b0;
    end
    for (int d = 0; d < DIE_COUNT; d++) begin
      if (die_queue[d].size() > 0 || rsp_wait[d].size() > 0 || outstanding[d] >= 0 || pending_free[d] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!all_done()) begin
      for (int d = 0; d < DIE_COUNT; d++) begin
        if (die_queue[d].size() > 0 || rsp_wait[d].size() > 0 || outstanding[d] >= 0 || pending_free[d] > 0) begin
          fail($sformatf("die %0d not drained after %0d cycles: %0d queued, %0d awaiting completion out, outstanding %0d, %0d frees missing",
                         d, limit, die_queue[d].size(), rsp_wait[d].size(), outstanding[d], pending_free[d]));
        end
      end
      if (send_queue.size() > 0 || req_current >= 0) begin
        fail($sformatf("%0d commands not accepted after %0d cycles", send_queue.size() + (req_current >= 0 ? 1 : 0), limit));
      end
    end
    wait_cycles(4);
  endtask

  task automatic set_level(int value);
    level = value;
    grant_counter = 0;
    if (value == 0) begin
      level0_since = cycle;
    end
  endtask

  // keep every die of the mask supplied with random commands
  task automatic top_up(int low_die, int high_die, int depth, int op);
    for (int d = low_die; d <= high_die; d++) begin
      if (planned[d] < depth && send_queue.size() < 4) begin
        int block;
        int page;
        block = random_range(0, 3);
        page = random_range(0, 255);
        send(make_command(d, op, block, page, 1'b0));
      end
    end
  endtask

  // tests

  task automatic test_workload();
    longint start;
    longint handshakes_start;
    int figure;
    completion_min = 4;
    completion_max = 40;
    dop_ready_percent = 90;
    rsp_ready_percent = 85;
    start = cycle;
    handshakes_start = dop_handshakes;
    for (int t = 0; t < 20000; t++) begin
      if (t == 4000) begin
        dop_ready_percent = 50;
        rsp_ready_percent = 30;
      end
      if (t == 6000) begin
        dop_ready_percent = 90;
        rsp_ready_percent = 85;
      end
      if (t == 8000) begin
        grant_period = 16;
        set_level(1);
      end
      if (t == 12000) begin
        set_level(2);
      end
      if (t == 13000) begin
        set_level(0);
      end
      if (send_queue.size() < 2 && chance(45)) begin
        int die;
        die = random_range(0, DIE_COUNT - 1);
        if (planned[die] < SLOTS) begin
          int id;
          id = random_command(die, 60, 25, 10);
          if (chance(3)) begin
            command_status[id] = command_op[id] == 1 ? 4'd2 : 4'd1;
          end
          send(id);
        end
      end
      wait_cycles(1);
    end
    wait_done(5000);
    figure = int'((dop_handshakes - handshakes_start) * 1000 / (cycle - start));
    $display("FIGURE workload_dieops_per_kcycle %0d", figure);
  endtask

  // preload every slot with dop_ready low, then drain at full rate
  task automatic run_burst(int read_percent, output int figure);
    longint first;
    longint last;
    longint base;
    dop_ready_percent = 0;
    completion_min = 1;
    completion_max = 16;
    for (int round = 0; round < SLOTS; round++) begin
      for (int d = 0; d < DIE_COUNT; d++) begin
        send(random_command(d, read_percent, (100 - read_percent) / 2, 10));
      end
    end
    while (send_queue.size() > 0 || req_current >= 0) begin
      wait_cycles(1);
    end
    wait_cycles(64);
    base = dop_handshakes;
    dop_ready_percent = 100;
    first = -1;
    last = -1;
    while (dop_handshakes - base < DIE_COUNT * SLOTS && cycle < watchdog_limit) begin
      @(posedge clk);
      #(1ps);
      if (first < 0 && dop_handshakes > base) begin
        first = cycle - 1;
      end
      if (dop_handshakes - base == DIE_COUNT * SLOTS) begin
        last = cycle - 1;
      end
    end
    figure = int'(1000 * (DIE_COUNT * SLOTS - 1) / (last - first));
    wait_done(2000);
  endtask

  // with reads and writes mixed, reads first lets dies drift apart and the last few dies drain
  // alone, so the rate figure is taken on a burst of one class and the mixed burst is reported beside it.
  task automatic test_burst();
    int figure;
    run_burst(100, figure);
    $display("FIGURE dieops_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("burst of %0d die operations from preloaded queues ran at %0d per 1000 cycles, below 1000", DIE_COUNT * SLOTS, figure));
    end
    run_burst(0, figure);
    $display("FIGURE burst_write_dieops_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("burst of %0d programs and erases from preloaded queues ran at %0d per 1000 cycles, below 1000", DIE_COUNT * SLOTS, figure));
    end
    run_burst(burst_reads, figure);
    $display("FIGURE burst_mixed_dieops_per_kcycle %0d", figure);
  endtask

  task automatic test_mixed();
    longint start;
    longint base;
    longint accepted_base;
    int figure;
    strict = 1'b0;
    completion_min = 1;
    completion_max = 4;
    for (int t = 0; t < 6000; t++) begin
      if (t == 1000) begin
        start = cycle;
        base = dop_handshakes;
      end
      if (send_queue.size() < 2) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int die;
          die = random_range(0, DIE_COUNT - 1);
          if (planned[die] < SLOTS) begin
            send(random_command(die, 60, 25, 10));
            break;
          end
        end
      end
      wait_cycles(1);
    end
    figure = int'((dop_handshakes - base) * 1000 / (cycle - start));
    $display("FIGURE mixed_dieops_per_kcycle %0d", figure);
    wait_done(3000);
  endtask

  task automatic expect_order(int first_id, int second_id);
    if (command_shown[first_id] == NEVER || command_shown[second_id] == NEVER || command_shown[first_id] >= command_shown[second_id]) begin
      fail($sformatf("command %0d (op %0d block %0d) should issue before command %0d (op %0d block %0d): cycles %0d and %0d",
                     first_id, command_op[first_id], command_block[first_id], second_id, command_op[second_id],
                     command_block[second_id], command_shown[first_id], command_shown[second_id]));
    end
  endtask

  task automatic expect_slot(int id, int slot);
    if (command_slot[id] != slot) begin
      fail($sformatf("command %0d used slot %0d, expected %0d", id, command_slot[id], slot));
    end
  endtask

  task automatic test_r1();
    int single;
    int first;
    int second;
    int third;
    int fourth;
    int batch [DIE_COUNT];
    longint latest;

    // one command to an idle die, nothing else pending
    for (int k = 0; k < 4; k++) begin
      single = make_command(7 + 5 * k, k % 3 + 1, 100, 3, k == 3);
      command_latency_check[single] = 1'b1;
      command_delay[single] = 20;
      send(single);
      wait_done(500);
      expect_slot(single, 0);
    end
    $display("FIGURE slice_req_to_dop_cycles %0d", worst_latency);

    // 32 back-to-back commands to dies 0..31
    for (int d = 0; d < DIE_COUNT; d++) begin
      batch[d] = random_command(d, 50, 30, 10);
      send(batch[d]);
    end
    wait_done(1000);
    latest = 0;
    for (int d = 0; d < DIE_COUNT; d++) begin
      expect_slot(batch[d], 0);
      if (command_shown[batch[d]] - command_accepted[batch[d]] > latest) begin
        latest = command_shown[batch[d]] - command_accepted[batch[d]];
      end
    end
    $display("FIGURE slice_batch_req_to_dop_cycles %0d", latest);

    // after a stall with a read queued on each of dies 0 to 23, a program or an erase for an empty die
    // goes ahead of the queued reads
    for (int k = 0; k < 16; k++) begin
      dop_ready_percent = 0;
      for (int d = 0; d < 24; d++) begin
        send(make_command(d, 1, 500 + k, d, 1'b0));
      end
      while (send_queue.size() > 0 || req_current >= 0) begin
        wait_cycles(1);
      end
      wait_cycles(4);
      dop_ready_percent = 100;
      wait_cycles(k / 2);
      single = make_command(24 + k % 8, 2 + k % 2, 510 + k, 0, 1'b0);
      command_latency_check[single] = 1'b1;
      send(single);
      wait_done(1000);
      $display("%s for die %0d, %0d cycles after the stall, behind 24 queued reads: %0d cycles from req to dop",
               k % 2 == 0 ? "program" : "erase", 24 + k % 8, k / 2, command_shown[single] - command_accepted[single]);
    end

    // with the port held and no completion, commands to empty dies enter one a cycle
    dop_ready_percent = 0;
    for (int d = 0; d < DIE_COUNT; d++) begin
      batch[d] = make_command(d, 1, 200, d, 1'b0);
      send(batch[d]);
    end
    while (send_queue.size() > 0 || req_current >= 0) begin
      wait_cycles(1);
    end
    for (int d = 1; d < DIE_COUNT; d++) begin
      if (command_accepted[batch[d]] != command_accepted[batch[d - 1]] + 1) begin
        fail($sformatf("command %0d of a back-to-back run taken in cycle %0d, the one before it in cycle %0d",
                       d, command_accepted[batch[d]], command_accepted[batch[d - 1]]));
        break;
      end
    end
    dop_ready_percent = 100;
    wait_done(1000);

    // a completion that arrives during a run of commands to other dies waits at most for them: it is freed
    // within COMPLETION_LIMIT cycles of the later of its handshake and the last such command's. A command to
    // its own die sent after it never goes first, so it takes the slot that the completion frees.
    first = make_command(0, 1, 300, 0, 1'b0);
    command_delay[first] = 16;
    send(first);
    while (command_shown[first] == NEVER) begin
      wait_cycles(1);
    end
    dop_ready_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int d = 1; d < DIE_COUNT; d++) begin
        batch[d] = make_command(d, 1, 310 + round, round, 1'b0);
        send(batch[d]);
      end
    end
    second = batch[DIE_COUNT - 1];
    while (last_completion[0] < command_shown[first]) begin
      wait_cycles(1);
    end
    third = make_command(0, 1, 320, 0, 1'b0);
    send(third);
    while ((last_free[0] < last_completion[0] || command_accepted[second] == NEVER)
           && cycle - last_completion[0] <= 16 * COMPLETION_LIMIT) begin
      wait_cycles(1);
    end
    begin
      longint start;
      start = (command_accepted[second] > last_completion[0]) ? command_accepted[second] : last_completion[0];
      if (last_free[0] >= last_completion[0]) begin
        $display("completion among commands freed %0d cycles after its handshake, %0d after the last command for another die",
                 last_free[0] - last_completion[0], last_free[0] - command_accepted[second]);
      end
      if (command_accepted[second] == NEVER || last_free[0] < last_completion[0]
          || last_free[0] - start > COMPLETION_LIMIT) begin
        fail($sformatf("completion of die 0 taken in cycle %0d was not freed within %0d cycles of the last command for another die (cycle %0d)",
                       last_completion[0], COMPLETION_LIMIT, command_accepted[second]));
      end
    end
    dop_ready_percent = 100;
    wait_done(2000);
    expect_slot(third, 0);

    // program, program, read on one die
    first = make_command(12, 2, 5, 0, 1'b0);
    second = make_command(12, 2, 9, 0, 1'b0);
    third = make_command(12, 1, 14, 0, 1'b0);
    command_delay[first] = 60;
    send(first);
    send(second);
    send(third);
    wait_done(1000);
    expect_order(first, third);
    expect_order(third, second);
    expect_slot(first, 0);
    expect_slot(second, 1);
    expect_slot(third, 2);

    // a read behind an older program to its block
    first = make_command(13, 2, 5, 0, 1'b0);
    second = make_command(13, 2, 9, 1, 1'b0);
    third = make_command(13, 1, 9, 2, 1'b0);
    command_delay[first] = 60;
    send(first);
    send(second);
    send(third);
    wait_done(1000);
    expect_order(first, second);
    expect_order(second, third);

    // the oldest read held by an erase goes after it, and so do younger reads
    first = make_command(14, 1, 1, 0, 1'b0);
    second = make_command(14, 3, 7, 0, 1'b0);
    third = make_command(14, 1, 7, 4, 1'b0);
    fourth = make_command(14, 1, 8, 4, 1'b0);
    command_delay[first] = 60;
    send(first);
    send(second);
    send(third);
    send(fourth);
    wait_done(1000);
    expect_order(second, third);
    expect_order(third, fourth);

    // slot reuse after completions, statuses and copy contexts
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int id;
        id = random_command(20 + round, 40, 40, 50);
        command_status[id] = 4'(k % 3);
        send(id);
      end
    end
    wait_done(2000);

    // slot written again from the memory path
    // The second of two back-to-back commands takes slot 0 of die 6, and a later command takes that
    // slot again while the die is busy, so it issues from u_cmd_ram rather than a bypass entry.
    first = make_command(4, 1, 400, 0, 1'b0);
    second = make_command(6, 1, 401, 0, 1'b0);
    third = make_command(6, 1, 402, 1, 1'b0);
    fourth = make_command(6, 1, 403, 2, 1'b0);
    command_delay[second] = 4;
    command_delay[third] = 60;
    send(first);
    send(second);
    while (command_accepted[second] == NEVER) begin
      wait_cycles(1);
    end
    if (command_accepted[second] != command_accepted[first] + 1) begin
      fail($sformatf("bench: commands %0d and %0d taken in cycles %0d and %0d, not back to back",
                     first, second, command_accepted[first], command_accepted[second]));
    end
    wait_cycles(4);
    send(third);
    while ((command_shown[third] == NEVER || pending_free[6] > 0) && cycle - command_accepted[second] < 200) begin
      wait_cycles(1);
    end
    send(fourth);
    wait_done(500);
    expect_slot(second, 0);
    expect_slot(third, 1);
    expect_slot(fourth, 0);
    if (command_shown[fourth] == NEVER) begin
      fail($sformatf("command %0d, written to slot 0 of die 6 after command %0d had left it, never issued as written",
                     fourth, second));
    end

    // a waiting erase among fresh writes to other, empty dies
    // The port takes an operation every other cycle, so C5 can take a completion between two loads without
    // a pick that finds no fresh command, and each die gets its next write once its completion is handed
    // over. The count of operations shown also holds those picked before the erase was taken. An erase
    // issued within 31 operations never met the limit, which the bench reports as its own fault.
    begin
      int waiting;
      int id;
      int die;
      int sent;
      longint base;

      // erases for dies 1 to 8 fill the held port, and the erase for die 0 waits behind them
      dop_ready_percent = 0;
      for (int d = 1; d <= 8; d++) begin
        id = make_command(d, 3, 700, d, 1'b0);
        command_delay[id] = 1;
        send(id);
      end
      while (send_queue.size() > 0 || req_current >= 0) begin
        wait_cycles(1);
      end
      wait_cycles(4);
      waiting = make_command(0, 3, 701, 0, 1'b0);
      send(waiting);
      while (command_accepted[waiting] == NEVER) begin
        wait_cycles(1);
      end

      // writes for empty dies from die 9 on, one a cycle where C5 allows
      base = shown_ops;
      die = 9;
      sent = 0;
      while (command_shown[waiting] == NEVER && shown_ops - base <= WRITE_PICK_LIMIT) begin
        if (sent == 2) begin
          dop_ready_alternate = 1'b1;
        end
        if (send_queue.size() == 0) begin
          for (int n = 0; n < DIE_COUNT - 1; n++) begin
            if (outstanding[die] < 0 && die_queue[die].size() == 0 && (req_current < 0 || command_die[req_current] != die)) begin
              id = make_command(die, 2 + sent % 2, 710 + sent % 8, sent % 256, 1'b0);
              command_delay[id] = 1;
              send(id);
              sent++;
              die = die % (DIE_COUNT - 1) + 1;
              break;
            end
            die = die % (DIE_COUNT - 1) + 1;
          end
        end
        wait_cycles(1);
      end
      if (command_shown[waiting] != NEVER) begin
        $display("erase for die 0 among %0d fresh programs and erases for other dies: issued after %0d die operations",
                 sent, shown_ops - base - 1);
        if (shown_ops - base - 1 <= 31) begin
          fail($sformatf("bench: erase %0d of die 0 issued after %0d die operations, before the fresh writes reached the limit",
                         waiting, shown_ops - base - 1));
        end
      end else begin
        fail($sformatf("erase %0d of die 0, eligible since cycle %0d, not issued within %0d die operations while %0d fresh writes for other dies arrived",
                       waiting, command_accepted[waiting], WRITE_PICK_LIMIT, sent));
      end
      dop_ready_alternate = 1'b0;
      dop_ready_percent = 100;
      wait_done(2000);
    end
  endtask

  task automatic test_order();
    for (int round = 0; round < 2; round++) begin
      int scripts [DIE_COUNT][$];
      int remaining;
      for (int d = 0; d < DIE_COUNT; d++) begin
        scripts[d].delete();
      end
      for (int d = 0; d < DIE_COUNT; d++) begin
        int blocker;
        int blocks [3];
        int length;
        blocker = make_command(d, 1, 4000, 0, 1'b0);
        command_delay[blocker] = 450;
        send(blocker);
        for (int b = 0; b < 3; b++) begin
          blocks[b] = random_range(0, 4095);
        end
        length = random_range(4, SLOTS - 1);
        for (int k = 0; k < length; k++) begin
          int op;
          int block;
          bit copy;
          op = random_range(0, 9) < 5 ? 1 : (chance(60) ? 2 : 3);
          block = blocks[random_range(0, 2)];
          copy = chance(10);
          scripts[d].push_back(make_command(d, op, block, k, copy));
        end
      end
      remaining = 1;
      while (remaining > 0) begin
        int d;
        remaining = 0;
        d = random_range(0, DIE_COUNT - 1);
        if (scripts[d].size() > 0) begin
          send(scripts[d].pop_front());
        end
        for (int e = 0; e < DIE_COUNT; e++) begin
          remaining += scripts[e].size();
        end
      end
      wait_done(4000);
    end
  endtask

  task automatic test_r6();
    int probe;
    int stopped;
    int read;
    longint arrival;
    longint waited;

    // idle after reset with the gate closed
    wait_cycles(30);
    expect_gated = 1'b1;
    wait_cycles(20);
    expect_gated = 1'b0;

    // no handshake while wake is low and nothing is pending
    probe = make_command(3, 1, 77, 1, 1'b0);
    probe_command = probe;
    gate_probe = 1'b1;
    wait_cycles(20);
    gate_probe = 1'b0;
    wait_done(500);

    // a program queued at level 2 leaves once the level drops
    set_level(2);
    wait_cycles(20);
    stopped = make_command(5, 2, 33, 7, 1'b0);
    send(stopped);
    read = make_command(6, 1, 33, 7, 1'b0);
    send(read);
    while (command_accepted[stopped] == NEVER) begin
      wait_cycles(1);
    end
    arrival = cycle;
    waited = 0;
    while (cycle - arrival < 300) begin
      wait_cycles(1);
      if (cycle - arrival > 16) begin
        waited++;
        if (prog_wait !== 1'b1) begin
          fail("prog_wait low while the only queued work is a program under prog_stop");
        end
      end
    end
    if (command_shown[stopped] != NEVER) begin
      fail("program issued under prog_stop");
    end
    if (command_shown[read] == NEVER) begin
      fail("read held back at level 2");
    end
    set_level(0);
    arrival = cycle;
    while (command_shown[stopped] == NEVER && cycle - arrival < 64) begin
      wait_cycles(1);
    end
    if (command_shown[stopped] == NEVER) begin
      fail("program queued at level 2 not issued within 64 cycles of the level dropping, wake low");
    end
    wait_done(500);

    // level 1 with a sleeping slice, the next grant lets the program go
    grant_period = 40;
    set_level(1);
    wait_cycles(100);
    stopped = make_command(8, 2, 2, 2, 1'b0);
    send(stopped);
    wait_done(500);
    set_level(0);
    wait_cycles(50);
    expect_gated = 1'b1;
    wait_cycles(30);
    expect_gated = 1'b0;

    // level 1 with no grant; the first program spends whatever credit is left
    grant_period = 1000000;
    set_level(1);
    // start the count past its first grant, so that no grant comes until one is asked for
    grant_counter = 1;
    stopped = make_command(10, 2, 40, 0, 1'b0);
    send(stopped);
    arrival = cycle;
    while (command_shown[stopped] == NEVER && cycle - arrival < 40) begin
      wait_cycles(1);
    end
    if (command_shown[stopped] == NEVER) begin
      grant_counter = 0;
    end
    wait_done(500);

    // a grant while the slice sleeps finds its clock stopped and is not kept
    wait_cycles(20);
    expect_gated = 1'b1;
    grant_counter = 0;
    wait_cycles(20);
    expect_gated = 1'b0;
    stopped = make_command(11, 2, 41, 0, 1'b0);
    send(stopped);
    while (command_accepted[stopped] == NEVER) begin
      wait_cycles(1);
    end
    arrival = cycle;
    while (command_shown[stopped] == NEVER && cycle - arrival < 60) begin
      wait_cycles(1);
      if (cycle - arrival > 16 && prog_wait !== 1'b1) begin
        fail("prog_wait low while a program waits for a grant");
        break;
      end
    end
    if (command_shown[stopped] != NEVER) begin
      fail($sformatf("program issued in cycle %0d on a grant sent in cycle %0d while the slice slept",
                     command_shown[stopped], last_grant));
    end
    grant_counter = 0;
    arrival = cycle;
    while (command_shown[stopped] == NEVER && cycle - arrival < 32) begin
      wait_cycles(1);
    end
    if (command_shown[stopped] == NEVER) begin
      fail("program not issued within 32 cycles of a grant to an awake slice");
    end
    set_level(0);
    wait_done(500);
  endtask

  task automatic test_r7();
    longint phase_start;
    longint grants_start;
    longint programs_start;
    longint erases_start;
    longint last_seen_grants;
    longint wait_start;
    longint grants_in_phase;
    longint programs_in_phase;
    longint grant_cycle;
    int held_program;
    completion_min = 4;
    completion_max = 12;
    grant_period = 8;
    set_level(1);

    // reads always eligible beside programs
    for (int t = 0; t < 3000; t++) begin
      top_up(0, 15, 2, 1);
      top_up(16, 31, 2, 2);
      wait_cycles(1);
    end
    $display("reads beside programs: %0d programs in 3000 cycles with a grant every %0d", programs_shown, grant_period);
    while (send_queue.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(100);

    // programs only, one program for each grant
    grants_start = grants_sent;
    programs_start = programs_shown;
    last_seen_grants = grants_sent;
    wait_start = prog_wait_cycles;
    for (int t = 0; t < 2000; t++) begin
      top_up(16, 31, 3, 2);
      wait_cycles(1);
      if (grants_sent != last_seen_grants) begin
        if (grants_sent - grants_start > 2 && prog_wait_cycles == wait_start) begin
          fail("prog_wait never high in a grant period with only programs waiting");
        end
        last_seen_grants = grants_sent;
        wait_start = prog_wait_cycles;
      end
    end
    grants_in_phase = grants_sent - grants_start;
    programs_in_phase = programs_shown - programs_start;
    $display("programs only: %0d programs for %0d grants", programs_in_phase, grants_in_phase);
    if (programs_in_phase > grants_in_phase + 1 || programs_in_phase < grants_in_phase - 3) begin
      fail($sformatf("%0d programs issued for %0d grants", programs_in_phase, grants_in_phase));
    end

    // erases are never throttled
    erases_start = erases_shown;
    for (int t = 0; t < 1000; t++) begin
      top_up(16, 27, 3, 2);
      top_up(28, 31, 2, 3);
      wait_cycles(1);
    end
    $display("programs and erases: %0d erases in 1000 cycles", erases_shown - erases_start);
    if (erases_shown - erases_start < 100) begin
      fail($sformatf("only %0d erases issued in 1000 cycles at level 1", erases_shown - erases_start));
    end

    // level 2 stops programs, erases go on
    set_level(2);
    programs_start = programs_shown;
    erases_start = erases_shown;
    for (int t = 0; t < 600; t++) begin
      top_up(28, 31, 2, 3);
      wait_cycles(1);
    end
    if (programs_shown - programs_start > 1) begin
      fail($sformatf("%0d programs issued at level 2", programs_shown - programs_start));
    end
    if (erases_shown - erases_start < 30) begin
      fail($sformatf("only %0d erases issued at level 2", erases_shown - erases_start));
    end
    set_level(0);
    wait_done(3000);

    // one grant while every pick is a read: the credit must outlast the reads
    set_level(2);
    wait_cycles(20);
    dop_ready_percent = 0;
    completion_min = 4;
    completion_max = 12;
    held_program = make_command(3, 2, 7, 0, 1'b0);
    send(held_program);
    for (int round = 0; round < 4; round++) begin
      for (int d = 8; d < DIE_COUNT; d++) begin
        send(make_command(d, 1, 100 + round, round, 1'b0));
      end
    end
    while (send_queue.size() > 0 || req_current >= 0) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    read_taken.delete();
    record_reads = 1'b1;
    dop_ready_percent = 100;
    wait_cycles(12);
    grant_period = 1000000;
    grants_start = grants_sent;
    set_level(1);
    wait_cycles(12);
    grant_cycle = last_grant;
    for (longint c = grant_cycle - 3; c <= grant_cycle + 6; c++) begin
      if (!read_taken.exists(c)) begin
        fail($sformatf("bench: the grant at cycle %0d did not meet a stream of reads (no read taken in cycle %0d)", grant_cycle, c));
        break;
      end
    end
    wait_start = cycle;
    while (command_shown[held_program] == NEVER && cycle - wait_start < 800) begin
      wait_cycles(1);
    end
    record_reads = 1'b0;
    $display("grant at cycle %0d met reads; program issued at cycle %0d after %0d grants", grant_cycle,
             command_shown[held_program], grants_sent - grants_start);
    if (command_shown[held_program] == NEVER) begin
      fail($sformatf("program not issued within 800 cycles of the grant at cycle %0d, which met a read pick", grant_cycle));
    end else if (grants_sent - grants_start != 1) begin
      fail($sformatf("bench: %0d grants instead of one", grants_sent - grants_start));
    end
    set_level(0);
    grant_period = 8;
    wait_done(3000);
  endtask

  task automatic test_idle();
    expect_gated = 1'b1;
    wait_cycles(4000);
    expect_gated = 1'b0;
  endtask

  task automatic test_reset();
    completion_min = 4;
    completion_max = 30;
    dop_ready_percent = 90;
    rsp_ready_percent = 90;
    for (int round = 0; round < 2; round++) begin
      int probe;
      int length;
      length = random_range(1500, 2500);
      for (int t = 0; t < length; t++) begin
        if (send_queue.size() < 2 && chance(50)) begin
          int die;
          die = random_range(0, DIE_COUNT - 1);
          if (planned[die] < SLOTS) begin
            send(random_command(die, 60, 25, 10));
          end
        end
        wait_cycles(1);
      end

      // reset with operations outstanding, which the channel side drops
      wake_force = 1'b1;
      reset_hold = random_range(3, 6);
      wait_cycles(1);
      while (rst_n !== 1'b1 || reset_hold > 0) begin
        if (rst_n !== 1'b1 && send_queue.size() == 0) begin
          probe = make_command(round + 1, 1, 9, 9, 1'b0);
          send(probe);
        end
        wait_cycles(1);
      end
      wake_force = 1'b0;
      wait_done(2000);
    end
    for (int t = 0; t < 1500; t++) begin
      if (send_queue.size() < 2 && chance(50)) begin
        int die;
        die = random_range(0, DIE_COUNT - 1);
        if (planned[die] < SLOTS) begin
          send(random_command(die, 60, 25, 10));
        end
      end
      wait_cycles(1);
    end
    wait_done(3000);
  endtask

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("burst_reads=%d", burst_reads)) begin
      burst_reads = 50;
    end
    if (!$value$plusargs("trace_die=%d", trace_die)) begin
      trace_die = -1;
    end
    random_state = {32'h9e3779b9, 32'(seed)} ^ 64'h2545f4914f6cdd1d;
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
    slice_index = 2'(seed + 2);
    $display("test %s seed %0d period %0.3f ns slice %0d", test_name, seed, period_ns, slice_index);

    // reset from time zero
    while (reset_hold > 0 || rst_n !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "mixed": test_mixed();
      "r1": test_r1();
      "order": test_order();
      "r6": test_r6();
      "r7": test_r7();
      "idle": test_idle();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_done(2000);
    finished = 1'b1;
    $display("test %s: %0d cycles, %0d die operations, %0d commands", test_name, cycle, dop_handshakes, command_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
