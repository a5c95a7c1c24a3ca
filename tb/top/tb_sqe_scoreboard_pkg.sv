package tb_sqe_scoreboard_pkg;

  import tb_sqe_pkg::*;

  localparam int REC_SENT = 1;
  localparam int REC_ISSUED = 2;
  localparam int REC_DIE_DONE = 3;

  // binding table as software wrote it
  logic [31:0] bind_model [256];
  bit bind_known [256];

  // outstanding host commands, keyed by {qid, cid}
  logic [15:0] cid_next = 0;
  command_t rec_command [int];
  int rec_state [int];
  longint rec_sent [int];
  logic [3:0] rec_die_status [int];
  longint dop_cycle_of [int];
  logic [6:0] dop_die_of [int];
  longint sent_cycle_of [int];
  logic [2:0] dop_slot_of [int];
  int outstanding = 0;
  int completed = 0;
  int sent_count = 0;

  // channel view
  bit die_busy [128];
  longint die_idle_since [128];
  logic [127:0] die_op [128];
  int die_copy [128];
  int die_pending [128];
  int die_order [128][$];
  int slice_done [4][$];
  int slice_pending [4];
  int slice_pending_other [4];
  bit die_reserved [128];

  // latency of probe commands
  int probe_latency_max = 0;
  int probe_count [4];
  int probe_limit = 10;
  int probe_not_idle = 0;

  // last cycle in which a host program or erase was taken, and cmd_wr_ready and cmd_copy_ready as each
  // command was taken
  longint last_write_sent = -1000;
  bit sent_wr_ready [int];
  bit sent_copy_ready [int];

  // throttle checks at the dop ports
  int throttle_mode = -1;
  int throttle_rate = 64;
  longint program_history [4][2];
  int program_count [4];
  int program_total = 0;
  int read_total = 0;
  int level2_programs [4];

  // host reads taken and not yet issued, and the last cycle in which one issued
  int reads_waiting = 0;
  longint last_read_issue = -1000;

  // copies
  int copy_total = 0;
  logic [127:0] copy_beat0 [MAX_COPIES];
  logic [127:0] copy_beat1 [MAX_COPIES];
  logic [26:0] copy_entry [MAX_COPIES][128];
  int copy_count [MAX_COPIES];
  int copy_nsrc [MAX_COPIES];
  logic [6:0] copy_src_die [MAX_COPIES][4];
  logic [11:0] copy_src_lo [MAX_COPIES][4];
  logic [11:0] copy_src_hi [MAX_COPIES][4];
  logic [6:0] copy_dst_die [MAX_COPIES];
  logic [11:0] copy_dst_lo [MAX_COPIES];
  logic [11:0] copy_dst_hi [MAX_COPIES];
  logic [7:0] copy_dst_first [MAX_COPIES];
  bit copy_valid [MAX_COPIES];
  int copy_bad_index [MAX_COPIES];
  int copy_fault_index [MAX_COPIES];
  logic [3:0] copy_expect [MAX_COPIES];
  longint copy_sent [MAX_COPIES];
  int copy_id [MAX_COPIES];
  bit copy_read_seen [MAX_COPIES][128];
  bit copy_program_seen [MAX_COPIES][128];
  longint copy_good_cycle [MAX_COPIES][128];
  int copy_words_out [MAX_COPIES][128];
  int copy_reads [MAX_COPIES];
  int copy_programs_done [MAX_COPIES];
  int copy_outstanding [MAX_COPIES];
  bit copy_retired [MAX_COPIES];
  longint copy_in_first [MAX_COPIES];
  longint copy_in_last [MAX_COPIES];
  int copy_in_words [MAX_COPIES];
  longint copy_out_first [MAX_COPIES];
  longint copy_out_last [MAX_COPIES];
  int copy_out_total [MAX_COPIES];
  int id_map [256];
  logic [15:0] stray_tag = 16'hFFFF;

  function automatic int key_of(logic [7:0] qid, logic [15:0] cid);
    return int'({8'd0, qid, cid});
  endfunction

  function automatic void scoreboard_clear();
    rec_command.delete();
    rec_state.delete();
    rec_sent.delete();
    rec_die_status.delete();
    outstanding = 0;
    reads_waiting = 0;
    for (int d = 0; d < 128; d++) begin
      die_busy[d] = 0;
      die_order[d].delete();
      die_idle_since[d] = -1000;
      die_copy[d] = -1;
      die_pending[d] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_done[s].delete();
      slice_pending[s] = 0;
      slice_pending_other[s] = 0;
      program_history[s][0] = -1;
      program_history[s][1] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      id_map[i] = -1;
    end
    for (int n = 0; n < copy_total; n++) begin
      if (!copy_retired[n]) begin
        copy_retired[n] = 1;
        copy_sent[n] = -2;
      end
    end
  endfunction

  function automatic void scoreboard_init();
    for (int q = 0; q < 256; q++) begin
      bind_known[q] = 0;
      bind_model[q] = 0;
    end
    for (int d = 0; d < 128; d++) begin
      die_reserved[d] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      probe_count[s] = 0;
      program_count[s] = 0;
      level2_programs[s] = 0;
    end
    copy_total = 0;
    scoreboard_clear();
  endfunction

  // probe commands go out only towards an idle, empty die (every earlier
  // command of it completed to the host, its last operation done a few cycles
  // ago) whose slice has no earlier host command still on its way, and not
  // right behind copy list beats, which the copy partition takes one every
  // other cycle. Where programs wait for throttle credit, a run may let them
  // stay queued, since reads go first.
  bit probe_past_programs = 0;

  function automatic bit probe_ok(logic [7:0] qid);
    logic [6:0] die;
    int ahead;
    die = bind_model[qid][6:0];
    ahead = probe_past_programs ? slice_pending_other[die[6:5]] : slice_pending[die[6:5]];
    return !die_busy[die] && die_pending[die] == 0 && cycle - die_idle_since[die] > 8 && ahead == 0 &&
           cycle - host_last_body > 24;
  endfunction

  function automatic bit write_op(logic [7:0] opcode);
    return opcode == OPC_PROGRAM || opcode == OPC_ERASE;
  endfunction

  // copy fields
  function automatic logic [11:0] copy_dst_block(int n, int index);
    int p;
    p = int'(copy_dst_first[n]) + index;
    return copy_dst_lo[n] + 12'(p >> 8);
  endfunction

  function automatic logic [7:0] copy_dst_page(int n, int index);
    int p;
    p = int'(copy_dst_first[n]) + index;
    return 8'(p & 255);
  endfunction

  function automatic bit copy_covers(int n, logic [6:0] die, logic [11:0] block);
    if (copy_dst_die[n] == die && block >= copy_dst_lo[n] && block <= copy_dst_hi[n]) begin
      return 1;
    end
    for (int r = 0; r < copy_nsrc[n] && r < 4; r++) begin
      if (copy_src_die[n][r] == die && block >= copy_src_lo[n][r] && block <= copy_src_hi[n][r]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit copy_finished(int n);
    if (copy_retired[n]) begin
      return 1;
    end
    if (copy_outstanding[n] != 0) begin
      return 0;
    end
    if (copy_expect[n] == ST_SUCCESS) begin
      return copy_programs_done[n] == copy_count[n];
    end
    return copy_reads[n] > 0;
  endfunction

  // beat images of a copy from its fields
  function automatic void copy_encode(int n);
    logic [127:0] b0;
    logic [127:0] b1;
    b0 = '0;
    b0[7:0] = OPC_COPY;
    b0[31:24] = 8'(copy_count[n]);
    b0[35:32] = 4'(copy_nsrc[n]);
    b0[42:36] = copy_dst_die[n];
    b0[54:43] = copy_dst_lo[n];
    b0[66:55] = copy_dst_hi[n];
    b0[74:67] = copy_dst_first[n];
    b1 = '0;
    for (int r = 0; r < 4; r++) begin
      b1[32*r +: 32] = {1'b0, copy_src_hi[n][r], copy_src_lo[n][r], copy_src_die[n][r]};
    end
    copy_beat0[n] = b0;
    copy_beat1[n] = b1;
  endfunction

  // validity and outcome of a copy as the specification defines them
  function automatic void copy_judge(int n);
    bit ok;
    int last;
    bit in_range;
    logic [6:0] die;
    logic [11:0] block;
    ok = copy_count[n] >= 1 && copy_count[n] <= 128 && copy_nsrc[n] >= 1 && copy_nsrc[n] <= 3;
    for (int r = 0; r < copy_nsrc[n] && r < 4; r++) begin
      if (copy_src_lo[n][r] > copy_src_hi[n][r]) begin
        ok = 0;
      end
    end
    if (copy_dst_lo[n] > copy_dst_hi[n]) begin
      ok = 0;
    end
    last = int'(copy_dst_first[n]) + copy_count[n] - 1;
    if (int'(copy_dst_lo[n]) + (last >> 8) > int'(copy_dst_hi[n])) begin
      ok = 0;
    end
    copy_valid[n] = ok;
    copy_bad_index[n] = -1;
    if (ok) begin
      for (int i = 0; i < copy_count[n]; i++) begin
        die = copy_entry[n][i][6:0];
        block = copy_entry[n][i][18:7];
        in_range = 0;
        for (int r = 0; r < copy_nsrc[n]; r++) begin
          if (copy_src_die[n][r] == die && block >= copy_src_lo[n][r] && block <= copy_src_hi[n][r]) begin
            in_range = 1;
          end
        end
        if (!in_range && copy_bad_index[n] < 0) begin
          copy_bad_index[n] = i;
        end
      end
    end
    copy_fault_index[n] = -1;
    if (!ok || copy_bad_index[n] >= 0) begin
      copy_expect[n] = ST_COPY_RANGE;
      return;
    end
    copy_expect[n] = ST_SUCCESS;
    for (int i = copy_count[n] - 1; i >= 0; i--) begin
      if (fault_decode.exists(int'(copy_entry[n][i]))) begin
        copy_expect[n] = ST_COPY_DECODE;
        copy_fault_index[n] = i;
      end else if (fault_crc_sector.exists(int'(copy_entry[n][i]))) begin
        copy_expect[n] = ST_COPY_CRC;
        copy_fault_index[n] = i;
      end
    end
    if (copy_expect[n] == ST_SUCCESS) begin
      for (int i = 0; i < copy_count[n]; i++) begin
        if (fault_program.exists(int'(source_address(copy_dst_die[n], copy_dst_block(n, i), copy_dst_page(n, i))))) begin
          copy_expect[n] = ST_COPY_PROGRAM;
        end
      end
    end
  endfunction

  // a copy record with one source range; tests change fields before copy_finish
  function automatic int copy_new(logic [6:0] src_die, logic [11:0] src_block, logic [7:0] src_page, int count,
                                  logic [6:0] dst_die, logic [11:0] dst_block, logic [7:0] dst_first);
    int n;
    int p;
    n = copy_total;
    if (n >= MAX_COPIES) begin
      fail("copy table of the bench is full");
      return 0;
    end
    copy_total++;
    copy_count[n] = count;
    copy_nsrc[n] = 1;
    for (int r = 0; r < 4; r++) begin
      copy_src_die[n][r] = src_die;
      copy_src_lo[n][r] = 12'hFFF;
      copy_src_hi[n][r] = 12'h000;
    end
    p = int'(src_page) + (count > 0 ? count - 1 : 0);
    copy_src_lo[n][0] = src_block;
    copy_src_hi[n][0] = src_block + 12'(p >> 8);
    for (int i = 0; i < 128; i++) begin
      p = int'(src_page) + i;
      copy_entry[n][i] = source_address(src_die, src_block + 12'(p >> 8), 8'(p & 255));
      copy_read_seen[n][i] = 0;
      copy_program_seen[n][i] = 0;
      copy_good_cycle[n][i] = -1;
      copy_words_out[n][i] = 0;
    end
    copy_dst_die[n] = dst_die;
    copy_dst_lo[n] = dst_block;
    p = int'(dst_first) + (count > 0 ? count - 1 : 0);
    copy_dst_hi[n] = dst_block + 12'(p >> 8);
    copy_dst_first[n] = dst_first;
    copy_sent[n] = -1;
    copy_id[n] = -1;
    copy_reads[n] = 0;
    copy_programs_done[n] = 0;
    copy_outstanding[n] = 0;
    copy_retired[n] = 0;
    copy_in_first[n] = -1;
    copy_in_last[n] = -1;
    copy_in_words[n] = 0;
    copy_out_first[n] = -1;
    copy_out_last[n] = -1;
    copy_out_total[n] = 0;
    return n;
  endfunction

  // spread the entries of copy n over ranges 0..ranges-1, one block each
  function automatic void copy_spread(int n, int ranges, logic [6:0] die [3], logic [11:0] block [3]);
    copy_nsrc[n] = ranges;
    for (int r = 0; r < ranges; r++) begin
      copy_src_die[n][r] = die[r];
      copy_src_lo[n][r] = block[r];
      copy_src_hi[n][r] = block[r];
    end
    for (int i = 0; i < 128; i++) begin
      copy_entry[n][i] = source_address(die[i % ranges], block[i % ranges], 8'(i));
    end
  endfunction

  function automatic void copy_finish(int n);
    copy_encode(n);
    copy_judge(n);
  endfunction

  // a command left the host model (beat 0 handshake)
  function automatic void note_sent(command_t command, longint at);
    int key;
    command_t c;
    c = command;
    key = key_of(c.qid, c.cid);
    if (rec_state.exists(key)) begin
      fail($sformatf("qid %0d cid %0d sent while the same pair is outstanding", c.qid, c.cid));
      return;
    end
    if (c.kind == KIND_HOST) begin
      if (!bind_known[c.qid]) begin
        fail($sformatf("bench sent qid %0d without a binding", c.qid));
      end
      c.die = bind_model[c.qid][6:0];
      sent_cycle_of[int'(c.cid)] = at;

      // a stream read marked for latency counts only if its die is idle and empty as it is taken
      if (c.probe && (die_busy[c.die] || die_pending[c.die] != 0 || at - die_idle_since[c.die] <= 8)) begin
        c.probe = 0;
        probe_not_idle++;
      end
      if (write_op(c.opcode)) begin
        last_write_sent = at;
      end
      die_pending[c.die]++;
      die_order[c.die].push_back(key);
      slice_pending[c.die[6:5]]++;
      if (c.opcode != OPC_PROGRAM) begin
        slice_pending_other[c.die[6:5]]++;
      end
      if (c.opcode == OPC_READ) begin
        reads_waiting++;
      end
    end
    if (c.kind == KIND_COPY) begin
      copy_sent[c.copy] = at;
      c.die = copy_dst_die[c.copy];
    end
    if (trace) begin
      $display("cycle %0d: sent kind %0d opcode %h qid %0d cid %0d die %0d block %0d probe %b", at, c.kind, c.opcode,
               c.qid, c.cid, c.die, c.block, c.probe);
    end
    rec_command[key] = c;
    rec_state[key] = REC_SENT;
    rec_sent[key] = at;
    outstanding++;
    sent_count++;
  endfunction

  function automatic void set_throttle_mode(int mode);
    throttle_mode = mode;
    for (int s = 0; s < 4; s++) begin
      program_history[s][0] = -1;
      program_history[s][1] = -1;
    end
  endfunction

  longint program_times [4][$];

  function automatic bit c2_may_wait();
    command_t c;
    foreach (rec_state[key]) begin
      if (rec_state[key] != REC_SENT) begin
        continue;
      end
      c = rec_command[key];
      if (c.kind == KIND_HOST && write_op(c.opcode) && sent_wr_ready.exists(key) && !sent_wr_ready[key]) begin
        return 1;
      end
      if (c.kind == KIND_COPY && sent_copy_ready.exists(key) && !sent_copy_ready[key] && copy_reads[c.copy] == 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void note_program(int slice, longint at);
    program_times[slice].push_back(at);
    program_count[slice]++;
    program_total++;
    // at level 2 a program needs a held read, seen here as a host read not yet issued, or a command that
    // may wait at C2: a write taken while cmd_wr_ready was low and not yet issued, or a copy taken while
    // cmd_copy_ready was low that has read nothing yet. A read issued in the previous cycle still counts,
    // for the cycle of slack that the rule allows.
    if (throttle_mode == 2) begin
      level2_programs[slice]++;
      if (reads_waiting == 0 && at - last_read_issue > 1 && !c2_may_wait()) begin
        fail($sformatf("slice %0d issued a program at throttle level 2 with no host read waiting and no command that may stop C2",
                       slice));
      end
    end
    if ((throttle_mode == 1 || throttle_mode == 2) && program_history[slice][0] >= 0 &&
        at - program_history[slice][0] < throttle_rate) begin
      fail($sformatf("slice %0d issued three programs within %0d cycles at level %0d (cycles %0d, %0d, %0d)",
                     slice, throttle_rate, throttle_mode, program_history[slice][0], program_history[slice][1], at));
    end
    program_history[slice][0] = program_history[slice][1];
    program_history[slice][1] = at;
  endfunction

  // find the copy that a copy operation belongs to
  function automatic bit copy_wants(int n, int index, logic [3:0] op, logic [6:0] die, logic [11:0] block, logic [7:0] page);
    if (index >= copy_count[n] || copy_retired[n]) begin
      return 0;
    end
    if (op == 4'd1) begin
      return !copy_read_seen[n][index] && copy_entry[n][index] == source_address(die, block, page);
    end
    if (op == 4'd2) begin
      return !copy_program_seen[n][index] && copy_dst_die[n] == die && copy_dst_block(n, index) == block &&
             copy_dst_page(n, index) == page;
    end
    return 0;
  endfunction

  function automatic int copy_lookup(logic [7:0] id, int index, logic [3:0] op, logic [6:0] die, logic [11:0] block,
                                    logic [7:0] page);
    int n;
    n = id_map[id];
    if (n >= 0 && copy_wants(n, index, op, die, block, page)) begin
      return n;
    end
    for (int m = 0; m < copy_total; m++) begin
      if (copy_sent[m] >= 0 && copy_valid[m] && copy_id[m] < 0 && copy_wants(m, index, op, die, block, page)) begin
        if (n >= 0 && copy_id[n] == int'(id)) begin
          copy_id[n] = -2;
        end
        copy_id[m] = int'(id);
        id_map[id] = m;
        return m;
      end
    end
    return -1;
  endfunction

  // commands for one die and block keep their order when either is a write
  function automatic void check_order(int key, command_t c);
    int position;
    command_t older;
    position = -1;
    for (int i = 0; i < die_order[c.die].size(); i++) begin
      if (die_order[c.die][i] == key) begin
        position = i;
        break;
      end
    end
    for (int i = 0; i < position; i++) begin
      older = rec_command[die_order[c.die][i]];
      if (older.block == c.block && (write_op(older.opcode) || write_op(c.opcode))) begin
        fail($sformatf("qid %0d cid %0d (opcode %0d) to die %0d block %0d went out ahead of the older cid %0d (opcode %0d)",
                       c.qid, c.cid, c.opcode, c.die, c.block, older.cid, older.opcode));
      end
    end
    if (position >= 0) begin
      die_order[c.die].delete(position);
    end
  endfunction

  // a die operation left slice s
  function automatic void note_dop(int slice, logic [127:0] d, longint at);
    logic [3:0] op;
    logic [6:0] die;
    logic [11:0] block;
    logic [7:0] page;
    int key;
    int index;
    int n;
    int latency;
    command_t c;
    op = d[3:0];
    die = d[11:5];
    block = d[23:12];
    page = d[31:24];
    if (int'(die[6:5]) != slice) begin
      fail($sformatf("die %0d operation left slice %0d", die, slice));
    end
    if (die_busy[die]) begin
      fail($sformatf("die %0d got a second operation while one is outstanding (new %h)", die, d));
    end
    die_busy[die] = 1;
    die_op[die] = d;
    die_copy[die] = -1;
    if (d[39:35] != 0) begin
      fail($sformatf("die operation bits [39:35] not zero: %h", d));
    end
    if (trace) begin
      $display("cycle %0d: dop slice %0d op %0d copy %b die %0d block %0d page %0d tag %h", at, slice, op, d[4], die,
               block, page, d[63:40]);
    end
    if (op == 4'd2) begin
      note_program(slice, at);
    end else begin
      read_total++;
    end
    if (!d[4]) begin
      key = key_of(d[47:40], d[63:48]);
      if (!rec_state.exists(key) || rec_state[key] != REC_SENT || rec_command[key].kind != KIND_HOST) begin
        fail($sformatf("die operation for no waiting host command: %h", d));
        return;
      end
      c = rec_command[key];
      if (op != c.opcode[3:0]) begin
        fail($sformatf("qid %0d cid %0d: op %0d, expected %0d", c.qid, c.cid, op, c.opcode));
      end
      if (die != c.die || block != c.block || (c.opcode != OPC_ERASE && page != c.page) || d[127:64] != c.addr) begin
        fail($sformatf("qid %0d cid %0d: die operation %h, expected die %0d block %0d page %0d address %h",
                       c.qid, c.cid, d, c.die, c.block, c.page, c.addr));
      end
      rec_state[key] = REC_ISSUED;
      dop_cycle_of[int'(c.cid)] = at;
      dop_die_of[int'(c.cid)] = die;
      dop_slot_of[int'(c.cid)] = d[34:32];
      check_order(key, c);
      slice_pending[c.die[6:5]]--;
      if (c.opcode != OPC_PROGRAM) begin
        slice_pending_other[c.die[6:5]]--;
      end
      if (c.opcode == OPC_READ) begin
        reads_waiting--;
        last_read_issue = at;
      end
      latency = int'(at - rec_sent[key]);
      if (c.probe) begin
        probe_count[slice]++;
        if (latency > probe_latency_max) begin
          probe_latency_max = latency;
        end
        if (latency > probe_limit) begin
          fail($sformatf("qid %0d cid %0d to idle die %0d took %0d cycles to its die operation", c.qid, c.cid, die,
                         latency));
        end
      end
      if (write_op(c.opcode)) begin
        for (int m = 0; m < copy_total; m++) begin
          if (copy_sent[m] >= 0 && copy_sent[m] < rec_sent[key] && copy_valid[m] && copy_covers(m, die, block) &&
              !copy_finished(m)) begin
            fail($sformatf("qid %0d cid %0d write to die %0d block %0d issued before copy %0d retired", c.qid, c.cid,
                           die, block, m));
          end
        end
      end
      return;
    end
    index = int'(d[55:48]);
    if (d[63:56] != 0 || d[127:64] != 0) begin
      fail($sformatf("copy operation with nonzero tag or address bits: %h", d));
    end
    if (op != 4'd1 && op != 4'd2) begin
      fail($sformatf("copy operation with op %0d", op));
      return;
    end
    n = copy_lookup(d[47:40], index, op, die, block, page);
    if (n < 0) begin
      fail($sformatf("copy operation %h matches no running copy", d));
      return;
    end
    die_copy[die] = n;
    copy_outstanding[n]++;
    foreach (rec_state[key]) begin
      if (rec_state[key] == REC_SENT && rec_command[key].kind == KIND_HOST && write_op(rec_command[key].opcode) &&
          rec_command[key].die == die && rec_command[key].block == block && rec_sent[key] < copy_sent[n]) begin
        fail($sformatf("copy %0d op %0d on die %0d block %0d issued ahead of qid %0d cid %0d, a write taken before the copy",
                       n, op, die, block, rec_command[key].qid, rec_command[key].cid));
      end
    end
    if (trace) begin
      $display("cycle %0d: copy %0d id %0d op %0d entry %0d die %0d block %0d page %0d", at, n, d[47:40], op, index,
               die, block, page);
    end
    if (op == 4'd1) begin
      copy_read_seen[n][index] = 1;
      copy_reads[n]++;
      if (index == copy_bad_index[n]) begin
        fail($sformatf("copy %0d read list entry %0d, which leaves its source ranges", n, index));
      end
    end else begin
      copy_program_seen[n][index] = 1;
      if (copy_good_cycle[n][index] < 0 || copy_good_cycle[n][index] >= at) begin
        fail($sformatf("copy %0d programmed entry %0d before its page left with page_good", n, index));
      end
      if (copy_fault_index[n] >= 0 && index > copy_fault_index[n]) begin
        fail($sformatf("copy %0d programmed entry %0d, which follows its failing entry %0d", n, index,
                       copy_fault_index[n]));
      end
      for (int j = 0; j < index; j++) begin
        if (!copy_program_seen[n][j]) begin
          fail($sformatf("copy %0d programmed entry %0d before entry %0d", n, index, j));
          break;
        end
      end
    end
  endfunction

  // a die completion entered slice s
  function automatic void note_die_completion(int slice, logic [31:0] d, longint at);
    logic [6:0] die;
    logic [127:0] op;
    int key;
    int n;
    die = d[6:0];
    if (trace) begin
      $display("cycle %0d: die completion slice %0d die %0d status %0d", at, slice, die, d[11:8]);
    end
    if (!die_busy[die]) begin
      fail($sformatf("bench completed die %0d with nothing outstanding", die));
      return;
    end
    die_busy[die] = 0;
    die_idle_since[die] = at;
    op = die_op[die];
    if (!op[4]) begin
      key = key_of(op[47:40], op[63:48]);
      if (rec_state.exists(key)) begin
        rec_state[key] = REC_DIE_DONE;
        rec_die_status[key] = d[11:8];
        slice_done[slice].push_back(key);
      end
    end else begin
      n = die_copy[die];
      if (n >= 0) begin
        copy_outstanding[n]--;
        if (op[3:0] == 4'd2) begin
          copy_programs_done[n]++;
        end
      end
    end
  endfunction

  // a host completion left the design
  function automatic void note_host_completion(logic [63:0] d, longint at);
    int key;
    command_t c;
    logic [3:0] status;
    int n;
    key = key_of(d[23:16], d[15:0]);
    status = d[27:24];
    if (!rec_state.exists(key)) begin
      fail($sformatf("completion %h for no outstanding command", d));
      return;
    end
    c = rec_command[key];
    if (d[63:39] != 0) begin
      fail($sformatf("completion bits [63:39] not zero: %h", d));
    end
    if (c.kind == KIND_HOST) begin
      die_pending[c.die]--;
      for (int i = 0; i < slice_done[c.die[6:5]].size(); i++) begin
        if (slice_done[c.die[6:5]][i] == key) begin
          if (i != 0) begin
            fail($sformatf("qid %0d cid %0d completed ahead of %0d host commands whose die completions reached slice %0d first",
                           c.qid, c.cid, i, c.die[6:5]));
          end
          slice_done[c.die[6:5]].delete(i);
          break;
        end
      end
      if (rec_state[key] != REC_DIE_DONE) begin
        fail($sformatf("qid %0d cid %0d completed before its die operation completed", c.qid, c.cid));
      end else begin
        if (status != (rec_die_status[key] != 0 ? ST_DIE_FAIL : ST_SUCCESS) || d[31:28] != rec_die_status[key] ||
            d[38:32] != c.die) begin
          fail($sformatf("qid %0d cid %0d completion %h, expected die %0d die status %0d", c.qid, c.cid, d, c.die,
                         rec_die_status[key]));
        end
      end
    end else if (c.kind == KIND_INVALID) begin
      if (status != ST_INVALID || d[31:28] != 0) begin
        fail($sformatf("invalid opcode qid %0d cid %0d completed as %h", c.qid, c.cid, d));
      end
    end else begin
      n = c.copy;
      if (status != copy_expect[n] || d[31:28] != 0 || d[38:32] != copy_dst_die[n]) begin
        fail($sformatf("copy %0d (qid %0d cid %0d) completed as %h, expected status %0d die %0d", n, c.qid, c.cid, d,
                       copy_expect[n], copy_dst_die[n]));
      end
      if (copy_outstanding[n] != 0) begin
        fail($sformatf("copy %0d retired with %0d operations outstanding", n, copy_outstanding[n]));
      end
      if (copy_expect[n] == ST_SUCCESS) begin
        for (int i = 0; i < copy_count[n]; i++) begin
          if (!copy_read_seen[n][i] || !copy_program_seen[n][i] || copy_words_out[n][i] != PAGE_WORDS) begin
            fail($sformatf("copy %0d retired without entry %0d read, drained and programmed", n, i));
            break;
          end
        end
        if (copy_programs_done[n] != copy_count[n]) begin
          fail($sformatf("copy %0d retired after %0d of %0d programs", n, copy_programs_done[n], copy_count[n]));
        end
      end
      copy_retired[n] = 1;
      if (trace) begin
        $display("cycle %0d: copy %0d retired with status %0d", at, n, status);
      end
      if (copy_id[n] >= 0 && id_map[copy_id[n]] == n) begin
        id_map[copy_id[n]] = -1;
      end
    end
    rec_command.delete(key);
    rec_state.delete(key);
    rec_sent.delete(key);
    if (rec_die_status.exists(key)) begin
      rec_die_status.delete(key);
    end
    outstanding--;
    completed++;
  endfunction

  // copy data in and out
  function automatic int copy_of_tag(logic [15:0] tag);
    return id_map[tag[15:8]];
  endfunction

  function automatic void note_copy_in(logic [15:0] tag, longint at);
    int n;
    n = copy_of_tag(tag);
    if (n < 0) begin
      return;
    end
    if (copy_in_first[n] < 0) begin
      copy_in_first[n] = at;
    end
    copy_in_last[n] = at;
    copy_in_words[n]++;
    if (trace && copy_in_words[n] % PAGE_WORDS == 0) begin
      $display("cycle %0d: copy %0d tag %h page in", at, n, tag);
    end
  endfunction

  function automatic void note_copy_out(logic [127:0] data, logic [15:0] tag, logic page_end, logic page_good,
                                        longint at);
    int n;
    int index;
    int k;
    n = copy_of_tag(tag);
    index = int'(tag[7:0]);
    if (n < 0 || index >= copy_count[n]) begin
      if (tag !== stray_tag) begin
        fail($sformatf("copy data out with tag %h of no running copy", tag));
      end
      stray_tag = tag;
      return;
    end
    if (index == copy_fault_index[n]) begin
      fail($sformatf("copy %0d drained entry %0d, whose page failed its checks", n, index));
    end
    k = copy_words_out[n][index];
    if (k == 0) begin
      if (copy_fault_index[n] >= 0 && index > copy_fault_index[n]) begin
        fail($sformatf("copy %0d drained entry %0d, which follows its failing entry %0d", n, index, copy_fault_index[n]));
      end
      for (int j = 0; j < index; j++) begin
        if (copy_good_cycle[n][j] < 0) begin
          fail($sformatf("copy %0d drained entry %0d before entry %0d left with page_good", n, index, j));
          break;
        end
      end
    end
    if (k >= PAGE_WORDS) begin
      fail($sformatf("copy %0d entry %0d: more than a page out", n, index));
      return;
    end
    if (data !== page_word(copy_entry[n][index], k)) begin
      fail($sformatf("copy %0d entry %0d word %0d out is %h, expected %h", n, index, k, data,
                     page_word(copy_entry[n][index], k)));
    end
    if (page_end !== (k == PAGE_WORDS - 1)) begin
      fail($sformatf("copy %0d entry %0d word %0d: page_end %b", n, index, k, page_end));
    end
    if (trace && page_end === 1'b1) begin
      $display("cycle %0d: copy %0d entry %0d page out, good %b", at, n, index, page_good);
    end
    if (page_end === 1'b1) begin
      if (page_good !== 1'b1) begin
        fail($sformatf("copy %0d entry %0d left with page_good low", n, index));
      end else begin
        copy_good_cycle[n][index] = at;
      end
    end
    copy_words_out[n][index] = k + 1;
    if (copy_out_first[n] < 0) begin
      copy_out_first[n] = at;
    end
    copy_out_last[n] = at;
    copy_out_total[n]++;
  endfunction

  // run limits: what the watcher saw of each measured command's way (by key), of the throttle, and of
  // the state that each case must reach. The watcher is bound into the bench only where the file list
  // names it.
  bit limits_watching = 0;
  bit limits_watch [int];
  longint limits_sent [int];
  string limits_broken [int];
  bit limits_beyond_c2 [int];
  bit limits_trace = 0;
  int limits_level = 0;
  longint limits_fall = -1;
  longint limits_grant = -1;

  // case C3: cycles in which the read waits with a full command write buffer, before C5 and at the pick
  int limits_buffer_key = -1;
  int limits_buffer_entry_stops = 0;
  int limits_buffer_pick_stops = 0;

  // case C4: picks that went to another die while the measured command's die asked
  int limits_pick_key = -1;
  int limits_pick_lost = 0;
  int limits_pick_lost_to_program = 0;
  int limits_pick_passed = 0;

  // case F7: the released erase's merge and C5, and the completion that empties its die
  int limits_release_key = -1;
  int limits_release_busy_key = -1;
  int limits_release_die = -1;
  longint limits_release_ready = -1;
  longint limits_release_win = -1;
  longint limits_release_met = -1;
  bit limits_release_met_busy = 0;
  bit limits_release_busy = 0;
  bit limits_release_beat_stream = 0;
  longint limits_release_c5 = -1;
  bit limits_release_bypass = 0;
  longint limits_release_emptied = -1;

  // completions at cpl1: the first handshake of each die named here after it was set to -1
  longint limits_cpl_at [int];

  function automatic void limits_measure(command_t c);
    int key;
    key = key_of(c.qid, c.cid);
    limits_watch[key] = 1;
    limits_broken[key] = "";
    limits_beyond_c2[key] = 0;
  endfunction

endpackage
