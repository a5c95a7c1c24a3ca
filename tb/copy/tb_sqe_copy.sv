module tb_sqe_copy;

  timeunit 1ns;
  timeprecision 1ps;

  import sqe_pkg::*;

  localparam int COPY_LIMIT = 24;
  localparam int IN_FLIGHT_LIMIT = 4;
  localparam int ADMIT_QUIET = 16;
  localparam longint NEVER = -64'sd1000000000;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         wake;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic [7:0]   req_copy;
  logic [7:0]   req_qid;
  logic         req_first;
  logic [7:0]   list_free;
  logic         op_valid;
  logic         op_ready;
  logic [127:0] op_data;
  logic         opc_valid;
  logic         opc_ready;
  logic [63:0]  opc_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic [7:0]   rsp_copy;
  logic         crc_err;
  logic         dec_err;
  logic         cpi_valid;
  logic         cpi_ready;
  logic [127:0] cpi_data;
  logic [15:0]  cpi_tag;
  logic         cpi_sector_end;
  logic [31:0]  cpi_crc;
  logic         cpi_page_end;
  logic [1:0]   cpi_dec_status;
  logic         cpo_valid;
  logic         cpo_ready;
  logic [127:0] cpo_data;
  logic [15:0]  cpo_tag;
  logic         cpo_page_end;
  logic         cpo_page_good;

  sqe_copy dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wake(wake),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_copy(req_copy),
    .req_qid(req_qid),
    .req_first(req_first),
    .list_free(list_free),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .opc_valid(opc_valid),
    .opc_ready(opc_ready),
    .opc_data(opc_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_copy(rsp_copy),
    .crc_err(crc_err),
    .dec_err(dec_err),
    .cpi_valid(cpi_valid),
    .cpi_ready(cpi_ready),
    .cpi_data(cpi_data),
    .cpi_tag(cpi_tag),
    .cpi_sector_end(cpi_sector_end),
    .cpi_crc(cpi_crc),
    .cpi_page_end(cpi_page_end),
    .cpi_dec_status(cpi_dec_status),
    .cpo_valid(cpo_valid),
    .cpo_ready(cpo_ready),
    .cpo_data(cpo_data),
    .cpo_tag(cpo_tag),
    .cpo_page_end(cpo_page_end),
    .cpo_page_good(cpo_page_good)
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
  logic [63:0] data_key;
  bit          finished;
  logic [31:0] crc_table [256];

  // copies as sent by the host side
  int          copy_total;
  logic [7:0]  copy_id [COPY_LIMIT];
  logic [7:0]  copy_qid [COPY_LIMIT];
  logic [15:0] copy_cid [COPY_LIMIT];
  int          copy_count [COPY_LIMIT];
  int          copy_nsrc [COPY_LIMIT];
  int          range_die [COPY_LIMIT][4];
  int          range_lo [COPY_LIMIT][4];
  int          range_hi [COPY_LIMIT][4];
  int          dest_die [COPY_LIMIT];
  int          dest_lo [COPY_LIMIT];
  int          dest_hi [COPY_LIMIT];
  int          dest_first [COPY_LIMIT];
  int          entry_die [COPY_LIMIT][128];
  int          entry_block [COPY_LIMIT][128];
  int          entry_page [COPY_LIMIT][128];
  int          entry_status [COPY_LIMIT][128];

  // injected faults
  int          crc_page [COPY_LIMIT];
  int          crc_sector [COPY_LIMIT];
  bit          crc_in_data [COPY_LIMIT];
  int          decode_page [COPY_LIMIT];
  int          decode_status [COPY_LIMIT];
  int          program_fail_page [COPY_LIMIT];
  int          range_bad_index [COPY_LIMIT];
  int          page_delay [COPY_LIMIT];
  int          swap_index [COPY_LIMIT];
  bit          swap_done [COPY_LIMIT];

  // progress of each copy
  int          copy_state [COPY_LIMIT];
  longint      copy_admitted [COPY_LIMIT];
  int          next_read [COPY_LIMIT];
  int          reads_issued [COPY_LIMIT];
  int          reads_done [COPY_LIMIT];
  int          pages_in [COPY_LIMIT];
  int          programs_issued [COPY_LIMIT];
  int          programs_done [COPY_LIMIT];
  int          drained_good [COPY_LIMIT];
  bit          saw_range [COPY_LIMIT];
  bit          saw_decode [COPY_LIMIT];
  bit          saw_crc [COPY_LIMIT];
  bit          saw_program [COPY_LIMIT];
  int          fail_first [COPY_LIMIT];
  bit          fail_first_decode [COPY_LIMIT];
  longint      copy_retired [COPY_LIMIT];
  longint      page_in_end [COPY_LIMIT][128];
  bit          page_ok [COPY_LIMIT][128];
  bit          page_drained [COPY_LIMIT][128];
  bit          page_programmed [COPY_LIMIT][128];
  bit          read_outstanding [COPY_LIMIT][128];
  bit          read_early [COPY_LIMIT][128];
  bit          program_outstanding [COPY_LIMIT][128];
  longint      first_in [COPY_LIMIT];
  longint      last_in [COPY_LIMIT];
  longint      first_out [COPY_LIMIT];
  longint      last_out [COPY_LIMIT];
  longint      words_in [COPY_LIMIT];
  longint      words_out [COPY_LIMIT];

  // host side
  int          host_queue [$];
  int          req_copy_index;
  int          req_beat;
  int          req_beats;
  bit          req_presented;
  longint      last_list_beat;
  int          beat_gap_percent;
  int          beat_gap;

  // channel side, reads in issue order
  int          read_fifo_copy [$];
  int          read_fifo_index [$];
  longint      read_fifo_ready [$];
  int          read_latency;
  int          cpi_word;
  bit          cpi_presented;
  logic [31:0] cpi_crc_running;
  logic [31:0] cpi_crc_next;
  int          cpi_gap;
  int          cpi_gap_percent;
  int          swap_wait;
  int          cpo_gap;
  int          cpo_gap_percent;
  int          op_ready_percent;
  int          rsp_ready_percent;
  int          program_delay_min;
  int          program_delay_max;
  int          early_read_percent;

  // drain side
  int          drain_order_copy [$];
  int          drain_order_index [$];
  int          drain_copy;
  int          drain_index;
  int          drain_word;
  bit          op_holding;
  logic [127:0] op_last;
  bit          rsp_holding;
  logic [63:0] rsp_last;
  logic [7:0]  rsp_copy_last;
  bit          cpo_holding;
  logic [127:0] cpo_last;
  logic [15:0] cpo_tag_last;
  logic        cpo_end_last;
  logic        cpo_good_last;

  // completions of die operations
  int          opc_copy [$];
  int          opc_index [$];
  int          opc_op [$];
  longint      opc_due [$];
  longint      die_last_due [128];
  int          opc_current;
  logic [63:0] opc_current_data;
  int          opc_current_copy;
  int          opc_current_index;
  int          opc_current_op;

  // reset and gating
  int          reset_hold;
  int          reset_age;
  int          reset_edges;
  bit          wake_force;
  bit          gate_probe;
  int          probe_age;
  bit          expect_gated;
  bit          expect_open;
  longint      crc_pulses;
  longint      decode_pulses;
  longint      crc_expected_min;
  longint      crc_expected_max;
  longint      decode_expected_min;
  longint      decode_expected_max;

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

  // crc-32 as zlib.crc32, reflected 0xedb88320 with all ones as initial and final value
  task automatic build_crc_table();
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? (32'hedb88320 ^ (value >> 1)) : (value >> 1);
      end
      crc_table[n] = value;
    end
  endtask

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [127:0] data);
    logic [31:0] value;
    value = crc;
    for (int j = 0; j < 16; j++) begin
      value = crc_table[(value[7:0] ^ data[8*j +: 8])] ^ (value >> 8);
    end
    return value;
  endfunction

  // page contents follow from the source address
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] page_word(int die, int block, int page, int word);
    logic [63:0] base;
    base = data_key ^ {13'd0, 7'(die), 12'(block), 8'(page), 24'(word)};
    return {mix(base ^ 64'h9e3779b97f4a7c15), mix(base + 64'h632be59bd9b4e019)};
  endfunction

  function automatic int find_copy(logic [7:0] id);
    for (int c = 0; c < copy_total; c++) begin
      if (copy_state[c] == 1 && copy_id[c] == id) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic bit in_ranges(int c, int die, int block);
    for (int k = 0; k < copy_nsrc[c]; k++) begin
      if (die == range_die[c][k] && block >= range_lo[c][k] && block <= range_hi[c][k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a valid copy header with its ranges and list
  function automatic int make_copy(int count);
    int c;
    int blocks_needed;
    c = copy_total;
    copy_total++;
    if (copy_total > COPY_LIMIT) begin
      $fatal(1, "copy limit reached");
    end
    copy_id[c] = 8'(c * 37 + seed * 11 + 5);
    copy_qid[c] = 8'(random_word());
    copy_cid[c] = 16'(random_word());
    copy_count[c] = count;
    copy_nsrc[c] = random_range(1, 3);
    for (int k = 0; k < 4; k++) begin
      range_die[c][k] = (random_range(0, 31) * 4 + k) % 128;
      range_lo[c][k] = random_range(0, 4000);
      range_hi[c][k] = range_lo[c][k] + random_range(0, 40);
    end
    dest_die[c] = random_range(0, 127);
    dest_first[c] = random_range(0, 255);
    dest_lo[c] = random_range(0, 3000);
    blocks_needed = (dest_first[c] + count - 1) >> 8;
    dest_hi[c] = dest_lo[c] + blocks_needed + random_range(0, 3);
    for (int i = 0; i < count; i++) begin
      int k;
      k = random_range(0, copy_nsrc[c] - 1);
      entry_die[c][i] = range_die[c][k];
      entry_block[c][i] = random_range(range_lo[c][k], range_hi[c][k]);
      entry_page[c][i] = random_range(0, 255);
      entry_status[c][i] = chance(10) ? 1 : 0;
    end
    crc_page[c] = -1;
    crc_sector[c] = 0;
    crc_in_data[c] = 1'b0;
    decode_page[c] = -1;
    decode_status[c] = 2;
    program_fail_page[c] = -1;
    range_bad_index[c] = -1;
    page_delay[c] = -1;
    swap_index[c] = -1;
    swap_done[c] = 1'b0;
    copy_state[c] = 0;
    copy_admitted[c] = NEVER;
    next_read[c] = 0;
    reads_issued[c] = 0;
    reads_done[c] = 0;
    pages_in[c] = 0;
    programs_issued[c] = 0;
    programs_done[c] = 0;
    drained_good[c] = 0;
    saw_range[c] = 1'b0;
    saw_decode[c] = 1'b0;
    saw_crc[c] = 1'b0;
    saw_program[c] = 1'b0;
    fail_first[c] = 128;
    fail_first_decode[c] = 1'b0;
    copy_retired[c] = NEVER;
    for (int i = 0; i < 128; i++) begin
      page_in_end[c][i] = NEVER;
      page_ok[c][i] = 1'b0;
      page_drained[c][i] = 1'b0;
      page_programmed[c][i] = 1'b0;
      read_outstanding[c][i] = 1'b0;
      read_early[c][i] = 1'b0;
      program_outstanding[c][i] = 1'b0;
    end
    first_in[c] = NEVER;
    last_in[c] = NEVER;
    first_out[c] = NEVER;
    last_out[c] = NEVER;
    words_in[c] = 0;
    words_out[c] = 0;
    return c;
  endfunction

  // list entry outside every declared range
  task automatic make_range_error(int c, int index);
    range_bad_index[c] = index;
    entry_die[c][index] = range_die[c][0];
    entry_block[c][index] = range_hi[c][0] + 1;
    for (int k = 1; k < copy_nsrc[c]; k++) begin
      if (range_die[c][k] == entry_die[c][index]) begin
        entry_die[c][index] = (entry_die[c][index] + 2) % 128;
      end
    end
  endtask

  // sources on the given dies, list entries taken from them in turn
  task automatic set_sources(int c, int first_die, int second_die);
    copy_nsrc[c] = first_die == second_die ? 1 : 2;
    range_die[c][0] = first_die;
    range_die[c][1] = second_die;
    for (int i = 0; i < copy_count[c]; i++) begin
      int k;
      k = i % copy_nsrc[c];
      entry_die[c][i] = range_die[c][k];
      entry_block[c][i] = random_range(range_lo[c][k], range_hi[c][k]);
    end
  endtask

  function automatic logic [127:0] copy_beat(int c, int beat);
    logic [127:0] data;
    data = '0;
    if (beat == 0) begin
      data[7:0] = OPC_COPY;
      data[23:8] = copy_cid[c];
      data[31:24] = 8'(copy_count[c]);
      data[35:32] = 4'(copy_nsrc[c]);
      data[42:36] = 7'(dest_die[c]);
      data[54:43] = 12'(dest_lo[c]);
      data[66:55] = 12'(dest_hi[c]);
      data[74:67] = 8'(dest_first[c]);
    end else if (beat == 1) begin
      for (int k = 0; k < 4; k++) begin
        if (k < copy_nsrc[c]) begin
          data[32*k +: 32] = {1'b0, 12'(range_hi[c][k]), 12'(range_lo[c][k]), 7'(range_die[c][k])};
        end else begin
          data[32*k +: 32] = random_word();
        end
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        int index;
        index = 2 * (beat - 2) + half;
        if (index < copy_count[c]) begin
          data[64*half +: 64] = {37'd0, 8'(entry_page[c][index]), 12'(entry_block[c][index]), 7'(entry_die[c][index])};
        end else begin
          data[64*half +: 32] = random_word();
          data[64*half + 32 +: 32] = random_word();
        end
      end
    end
    return data;
  endfunction

  task automatic clear_model();
    for (int c = 0; c < copy_total; c++) begin
      if (copy_state[c] <= 1) begin
        copy_state[c] = 3;
      end
    end
    host_queue.delete();
    req_copy_index = -1;
    req_beat = 0;
    req_beats = 0;
    req_presented = 1'b0;
    last_list_beat = NEVER;
    beat_gap = 0;
    read_fifo_copy.delete();
    read_fifo_index.delete();
    read_fifo_ready.delete();
    cpi_word = 0;
    cpi_presented = 1'b0;
    cpi_crc_running = 32'hffffffff;
    cpi_gap = 0;
    cpo_gap = 0;
    swap_wait = 0;
    drain_order_copy.delete();
    drain_order_index.delete();
    drain_copy = -1;
    drain_index = -1;
    drain_word = 0;
    op_holding = 1'b0;
    rsp_holding = 1'b0;
    cpo_holding = 1'b0;
    opc_copy.delete();
    opc_index.delete();
    opc_op.delete();
    opc_due.delete();
    for (int d = 0; d < 128; d++) begin
      die_last_due[d] = NEVER;
    end
    opc_current = -1;
  endtask

  task automatic init_bench();
    errors = 0;
    cycle = 0;
    finished = 1'b0;
    copy_total = 0;
    watchdog_limit = 400000;
    reset_hold = 8;
    reset_age = 0;
    reset_edges = 0;
    wake_force = 1'b0;
    gate_probe = 1'b0;
    probe_age = 100;
    expect_gated = 1'b0;
    expect_open = 1'b0;
    beat_gap_percent = 0;
    read_latency = 24;
    cpi_gap_percent = 0;
    cpo_gap_percent = 0;
    op_ready_percent = 100;
    rsp_ready_percent = 100;
    program_delay_min = 20;
    program_delay_max = 60;
    early_read_percent = 0;
    crc_pulses = 0;
    decode_pulses = 0;
    crc_expected_min = 0;
    crc_expected_max = 0;
    decode_expected_min = 0;
    decode_expected_max = 0;
    clear_model();
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wake = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    req_copy = '0;
    req_qid = '0;
    req_first = 1'b0;
    op_ready = 1'b1;
    opc_valid = 1'b0;
    opc_data = '0;
    rsp_ready = 1'b1;
    cpi_valid = 1'b0;
    cpi_data = '0;
    cpi_tag = '0;
    cpi_sector_end = 1'b0;
    cpi_crc = '0;
    cpi_page_end = 1'b0;
    cpi_dec_status = '0;
    cpo_ready = 1'b1;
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

  task automatic schedule_completion(int c, int index, int op, int die, int delay);
    longint due;
    due = cycle + delay;
    if (due <= die_last_due[die]) begin
      due = die_last_due[die] + 1;
    end
    die_last_due[die] = due;
    opc_copy.push_back(c);
    opc_index.push_back(index);
    opc_op.push_back(op);
    opc_due.push_back(due);
  endtask

  // a die operation leaves the copy partition
  task automatic take_operation(logic [127:0] data);
    int c;
    int op;
    int index;
    int die;
    int block;
    int page;
    op = int'(data[3:0]);
    die = int'(data[DOP_DIE_LSB +: 7]);
    block = int'(data[DOP_BLOCK_LSB +: 12]);
    page = int'(data[DOP_PAGE_LSB +: 8]);
    index = int'(data[DOP_TAG1_LSB +: 8]);
    c = find_copy(data[DOP_TAG0_LSB +: 8]);
    if (data[DOP_COPY_BIT] !== 1'b1 || data[39:32] !== 8'd0 || data[63:56] !== 8'd0 || data[127:64] !== 64'd0) begin
      fail($sformatf("copy die operation %h has a wrong copy flag or nonzero reserved bits", data));
    end
    if (c < 0) begin
      fail($sformatf("die operation %h names copy %0d, which is not running", data, data[DOP_TAG0_LSB +: 8]));
      return;
    end
    if (index >= copy_count[c]) begin
      fail($sformatf("copy %0d die operation for list index %0d beyond count %0d", c, index, copy_count[c]));
      return;
    end
    if (op == 1) begin
      if (index != next_read[c]) begin
        fail($sformatf("copy %0d source read for list index %0d, expected index %0d", c, index, next_read[c]));
      end
      if (index == range_bad_index[c]) begin
        fail($sformatf("copy %0d read list entry %0d, which lies outside every declared range", c, index));
      end
      if (die != entry_die[c][index] || block != entry_block[c][index] || page != entry_page[c][index]) begin
        fail($sformatf("copy %0d source read %0d at die %0d block %0d page %0d, list has die %0d block %0d page %0d",
                       c, index, die, block, page, entry_die[c][index], entry_block[c][index], entry_page[c][index]));
      end
      next_read[c] = index + 1;
      reads_issued[c]++;
      read_outstanding[c][index] = 1'b1;
      read_fifo_copy.push_back(c);
      read_fifo_index.push_back(index);
      read_fifo_ready.push_back(cycle + (page_delay[c] >= 0 && index == 0 ? page_delay[c] : read_latency));
      read_early[c][index] = chance(early_read_percent);
      if (read_early[c][index]) begin
        schedule_completion(c, index, 1, die, random_range(4, 40));
      end
    end else if (op == 2) begin
      int position;
      position = dest_first[c] + index;
      if (!page_drained[c][index]) begin
        fail($sformatf("copy %0d destination program for list index %0d before its page ended good on cpo", c, index));
      end
      if (page_programmed[c][index]) begin
        fail($sformatf("copy %0d second destination program for list index %0d", c, index));
      end
      for (int j = 0; j < index; j++) begin
        if (!page_programmed[c][j]) begin
          fail($sformatf("copy %0d destination program for list index %0d before that of index %0d", c, index, j));
          break;
        end
      end
      if (die != dest_die[c] || block != dest_lo[c] + (position >> 8) || page != (position & 255)) begin
        fail($sformatf("copy %0d program %0d at die %0d block %0d page %0d, expected die %0d block %0d page %0d",
                       c, index, die, block, page, dest_die[c], dest_lo[c] + (position >> 8), position & 255));
      end
      page_programmed[c][index] = 1'b1;
      program_outstanding[c][index] = 1'b1;
      programs_issued[c]++;
      if (index == program_fail_page[c]) begin
        saw_program[c] = 1'b1;
      end
      schedule_completion(c, index, 2, die, random_range(program_delay_min, program_delay_max));
    end else begin
      fail($sformatf("copy %0d die operation with op %0d", c, op));
    end
  endtask

  task automatic take_completion(int c, int index, int op);
    if (op == 1) begin
      read_outstanding[c][index] = 1'b0;
      reads_done[c]++;
    end else begin
      program_outstanding[c][index] = 1'b0;
      programs_done[c]++;
    end
  endtask

  function automatic int expected_status(int c);
    if (saw_range[c]) begin
      return ST_COPY_RANGE;
    end
    if (fail_first[c] < 128) begin
      return fail_first_decode[c] ? ST_COPY_DECODE : ST_COPY_CRC;
    end
    if (saw_program[c]) begin
      return ST_COPY_PROGRAM;
    end
    return ST_SUCCESS;
  endfunction

  task automatic take_response(logic [63:0] data, logic [7:0] id);
    int c;
    int kept;
    logic [63:0] expected;
    c = find_copy(id);
    if (c < 0) begin
      fail($sformatf("completion %h for copy id %0d, which is not running", data, id));
      return;
    end

    // pages ahead of the first failing page or marked entry are drained and programmed
    kept = fail_first[c];
    if (range_bad_index[c] >= 0 && range_bad_index[c] < kept) begin
      kept = range_bad_index[c];
    end
    if (kept > copy_count[c]) begin
      kept = copy_count[c];
    end
    for (int i = 0; i < kept; i++) begin
      if (!page_programmed[c][i]) begin
        fail($sformatf("copy %0d retired without programming page %0d, which lies before its first failing page %0d", c, i, kept));
      end
    end
    for (int i = 0; i < copy_count[c]; i++) begin
      if (read_outstanding[c][i] || program_outstanding[c][i]) begin
        fail($sformatf("copy %0d retired with the die operation of list index %0d outstanding", c, i));
      end
      if (page_drained[c][i] && !page_programmed[c][i]) begin
        fail($sformatf("copy %0d retired without programming page %0d, which ended good on cpo", c, i));
      end
      if (i >= fail_first[c] && (page_drained[c][i] || page_programmed[c][i])) begin
        fail($sformatf("copy %0d ended page %0d good on cpo or programmed it, though page %0d failed before it", c, i, fail_first[c]));
      end
    end
    for (int k = drain_order_copy.size() - 1; k >= 0; k--) begin
      if (drain_order_copy[k] == c) begin
        drain_order_copy.delete(k);
        drain_order_index.delete(k);
      end
    end
    if (pages_in[c] != reads_issued[c]) begin
      fail($sformatf("copy %0d retired with %0d of its %0d source pages still on cpi", c, reads_issued[c] - pages_in[c], reads_issued[c]));
    end
    if (expected_status(c) == ST_SUCCESS && (programs_done[c] != copy_count[c] || reads_issued[c] != copy_count[c])) begin
      fail($sformatf("copy %0d retired clean after %0d reads and %0d programs of %0d pages", c, reads_issued[c], programs_done[c], copy_count[c]));
    end
    expected = '0;
    expected[15:0] = copy_cid[c];
    expected[CPL_QID_LSB +: 8] = copy_qid[c];
    expected[CPL_STATUS_LSB +: 4] = 4'(expected_status(c));
    expected[CPL_DIE_LSB +: 7] = 7'(dest_die[c]);
    if (data !== expected) begin
      fail($sformatf("copy %0d completion %h, expected %h (status %0d)", c, data, expected, expected_status(c)));
    end
    copy_state[c] = 2;
    copy_retired[c] = cycle;
  endtask

  task automatic take_output_word();
    logic [127:0] expected;
    int c;
    int index;
    int position;
    if (drain_word == 0) begin
      c = find_copy(cpo_tag[15:8]);
      index = int'(cpo_tag[7:0]);
      if (c < 0 || index >= copy_count[c]) begin
        fail($sformatf("cpo page with tag %h belongs to no running copy", cpo_tag));
        drain_copy = -1;
      end else begin
        position = -1;
        for (int k = 0; k < drain_order_copy.size(); k++) begin
          if (drain_order_copy[k] == c && drain_order_index[k] == index) begin
            position = k;
            break;
          end
        end
        if (position < 0) begin
          fail($sformatf("cpo sends copy %0d page %0d, which did not arrive whole and clean on cpi", c, index));
          drain_copy = -1;
        end else begin
          drain_order_copy.delete(position);
          drain_order_index.delete(position);
          drain_copy = c;
          drain_index = index;
          if (page_in_end[c][index] >= cycle) begin
            fail($sformatf("copy %0d page %0d drain started before its last word arrived", c, index));
          end
          if (index >= fail_first[c]) begin
            fail($sformatf("copy %0d page %0d drained after page %0d failed, which drops every later page", c, index, fail_first[c]));
          end else begin
            for (int j = 0; j < index; j++) begin
              if (!page_drained[c][j]) begin
                fail($sformatf("copy %0d page %0d drained before page %0d of its list ended good on cpo", c, index, j));
                break;
              end
            end
          end
        end
      end
    end
    if (drain_copy >= 0) begin
      c = drain_copy;
      index = drain_index;
      expected = page_word(entry_die[c][index], entry_block[c][index], entry_page[c][index], drain_word);
      if (cpo_tag !== {copy_id[c], 8'(index)}) begin
        fail($sformatf("cpo_tag %h inside copy %0d page %0d", cpo_tag, c, index));
      end
      if (cpo_data !== expected) begin
        fail($sformatf("copy %0d page %0d word %0d: cpo_data %h, expected %h", c, index, drain_word, cpo_data, expected));
      end
      if (cpo_page_end !== (drain_word == PAGE_WORDS - 1)) begin
        fail($sformatf("copy %0d page %0d word %0d: cpo_page_end %b", c, index, drain_word, cpo_page_end));
      end
      if (drain_word == PAGE_WORDS - 1) begin
        if (index >= fail_first[c]) begin
          if (cpo_page_good !== 1'b0) begin
            fail($sformatf("copy %0d page %0d ended with cpo_page_good %b after page %0d failed", c, index, cpo_page_good, fail_first[c]));
          end
        end else if (cpo_page_good !== 1'b1) begin
          fail($sformatf("copy %0d page %0d ended with cpo_page_good %b", c, index, cpo_page_good));
        end else begin
          page_drained[c][index] = 1'b1;
          drained_good[c]++;
        end
      end
      if (first_out[c] == NEVER) begin
        first_out[c] = cycle;
      end
      last_out[c] = cycle;
      words_out[c]++;
    end
    drain_word = (drain_word + 1) % PAGE_WORDS;
  endtask

  task automatic take_input_word();
    int c;
    int index;
    c = read_fifo_copy[0];
    index = read_fifo_index[0];
    if (first_in[c] == NEVER) begin
      first_in[c] = cycle;
    end
    last_in[c] = cycle;
    words_in[c]++;
    if (cpi_sector_end) begin
      cpi_crc_running = 32'hffffffff;
    end else begin
      cpi_crc_running = cpi_crc_next;
    end
    cpi_presented = 1'b0;
    cpi_word++;
    if (cpi_word == PAGE_WORDS) begin
      bit bad_crc;
      bit bad_decode;
      bad_crc = index == crc_page[c];
      bad_decode = index == decode_page[c];
      page_in_end[c][index] = cycle;
      pages_in[c]++;
      page_ok[c][index] = !bad_crc && !bad_decode;
      if (!page_ok[c][index] && index < fail_first[c]) begin
        fail_first[c] = index;
        fail_first_decode[c] = bad_decode;
      end
      if (bad_crc) begin
        saw_crc[c] = 1'b1;
        crc_expected_max++;
        if (expected_status(c) == ST_COPY_CRC) begin
          crc_expected_min++;
        end
      end
      if (bad_decode) begin
        saw_decode[c] = 1'b1;
        decode_expected_max++;
        if (expected_status(c) == ST_COPY_DECODE) begin
          decode_expected_min++;
        end
      end
      if (page_ok[c][index]) begin
        drain_order_copy.push_back(c);
        drain_order_index.push_back(index);
      end
      if (!read_early[c][index]) begin
        schedule_completion(c, index, 1, entry_die[c][index], random_range(0, 8));
      end
      void'(read_fifo_copy.pop_front());
      void'(read_fifo_index.pop_front());
      void'(read_fifo_ready.pop_front());
      cpi_word = 0;
      cpi_crc_running = 32'hffffffff;
    end
  endtask

  // monitor and stimulus, one call per rising edge
  task automatic step();
    bit in_reset;
    bit next_reset;

    in_reset = rst_n !== 1'b1;
    if (in_reset) begin
      reset_edges++;
      reset_age = 0;
    end else begin
      reset_edges = 0;
      if (reset_age < 1000000) begin
        reset_age++;
      end
    end

    // no transfer from the second edge of a reset to two cycles after it. The readies are flops,
    // so one can complete at the first edge that samples rst_n low, and the model drops that transfer.
    // the readies count with or without a valid
    if ((in_reset && reset_edges >= 2) || (!in_reset && reset_age <= 2)) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b in reset or the two cycles after it (reset edge %0d, cycles since release %0d)", req_ready, reset_edges, reset_age));
      end
      if (opc_ready !== 1'b0) begin
        fail($sformatf("opc_ready %b in reset or the two cycles after it (reset edge %0d, cycles since release %0d)", opc_ready, reset_edges, reset_age));
      end
      if (cpi_ready !== 1'b0) begin
        fail($sformatf("cpi_ready %b in reset or the two cycles after it (reset edge %0d, cycles since release %0d)", cpi_ready, reset_edges, reset_age));
      end
    end
    if ((in_reset && reset_edges >= 3) || (!in_reset && reset_age <= 2)) begin
      if (op_valid !== 1'b0 || rsp_valid !== 1'b0 || cpo_valid !== 1'b0 || crc_err !== 1'b0 || dec_err !== 1'b0) begin
        fail($sformatf("outputs not low in reset: op_valid %b rsp_valid %b cpo_valid %b crc_err %b dec_err %b",
                       op_valid, rsp_valid, cpo_valid, crc_err, dec_err));
      end
    end
    if (!in_reset || reset_edges >= 3) begin
      if ($isunknown({req_ready, opc_ready, cpi_ready, op_valid, rsp_valid, cpo_valid, crc_err, dec_err, list_free})) begin
        fail($sformatf("unknown control output: req_ready %b opc_ready %b cpi_ready %b op_valid %b rsp_valid %b cpo_valid %b crc_err %b dec_err %b list_free %b",
                       req_ready, opc_ready, cpi_ready, op_valid, rsp_valid, cpo_valid, crc_err, dec_err, list_free));
      end
    end
    if (in_reset && reset_edges == 1) begin
      clear_model();
    end

    if (!in_reset) begin
      if (gate_probe || probe_age <= 1) begin
        if (req_valid === 1'b1 && req_ready === 1'b1) begin
          fail("req handshake while wake is low and no copy is running");
        end
        if (opc_valid === 1'b1 && opc_ready === 1'b1) begin
          fail("opc handshake while wake is low and no copy is running");
        end
      end
      if (expect_gated && reset_age > 8) begin
        if (req_ready !== 1'b0 || opc_ready !== 1'b0 || cpi_ready !== 1'b0) begin
          fail($sformatf("idle copy partition with wake low shows req_ready %b opc_ready %b cpi_ready %b", req_ready, opc_ready, cpi_ready));
        end
        if (op_valid !== 1'b0 || rsp_valid !== 1'b0 || cpo_valid !== 1'b0 || list_free !== 8'd128) begin
          fail($sformatf("idle copy partition shows op_valid %b rsp_valid %b cpo_valid %b list_free %0d", op_valid, rsp_valid, cpo_valid, list_free));
        end
      end
      // a running copy keeps the partition busy, so its gate stays open with wake low
      if (expect_open && cpi_valid !== 1'b1) begin
        if (cpi_ready !== 1'b1 || opc_ready !== 1'b1) begin
          fail($sformatf("running copy with wake low and no input shows cpi_ready %b opc_ready %b", cpi_ready, opc_ready));
        end
      end
      if (list_free > 8'd128) begin
        fail($sformatf("list_free %0d above 128", list_free));
      end

      // die operations out
      if (op_valid === 1'b1) begin
        if (op_holding && op_data !== op_last) begin
          fail("op_data changed before op_ready");
        end
        if (op_ready === 1'b1) begin
          take_operation(op_data);
          op_holding = 1'b0;
        end else begin
          op_holding = 1'b1;
          op_last = op_data;
        end
      end else begin
        if (op_holding) begin
          fail("op_valid dropped before op_ready");
        end
        op_holding = 1'b0;
      end

      // completions of die operations in
      if (opc_valid === 1'b1 && opc_ready === 1'b1 && opc_current >= 0 && !gate_probe) begin
        take_completion(opc_current_copy, opc_current_index, opc_current_op);
        opc_current = -1;
      end

      // copy completions out
      if (rsp_valid === 1'b1) begin
        if (rsp_holding && (rsp_data !== rsp_last || rsp_copy !== rsp_copy_last)) begin
          fail("rsp_data or rsp_copy changed before rsp_ready");
        end
        if (rsp_ready === 1'b1) begin
          take_response(rsp_data, rsp_copy);
          rsp_holding = 1'b0;
        end else begin
          rsp_holding = 1'b1;
          rsp_last = rsp_data;
          rsp_copy_last = rsp_copy;
        end
      end else begin
        if (rsp_holding) begin
          fail("rsp_valid dropped before rsp_ready");
        end
        rsp_holding = 1'b0;
      end

      // pages in
      if (cpi_valid === 1'b1 && cpi_ready === 1'b1 && cpi_presented && !gate_probe) begin
        take_input_word();
        if (cpi_gap_percent > 0 && chance(cpi_gap_percent)) begin
          cpi_gap = random_range(1, 16);
        end
      end

      // pages out
      if (cpo_valid === 1'b1) begin
        if (cpo_holding && (cpo_data !== cpo_last || cpo_tag !== cpo_tag_last || cpo_page_end !== cpo_end_last || (cpo_page_end && cpo_page_good !== cpo_good_last))) begin
          fail("cpo word changed before cpo_ready");
        end
        if (cpo_ready === 1'b1) begin
          take_output_word();
          cpo_holding = 1'b0;
        end else begin
          cpo_holding = 1'b1;
          cpo_last = cpo_data;
          cpo_tag_last = cpo_tag;
          cpo_end_last = cpo_page_end;
          cpo_good_last = cpo_page_good;
        end
      end else begin
        if (cpo_holding) begin
          fail("cpo_valid dropped before cpo_ready");
        end
        cpo_holding = 1'b0;
      end

      // error pulses
      if (crc_err === 1'b1) begin
        crc_pulses++;
      end
      if (dec_err === 1'b1) begin
        decode_pulses++;
      end

      // copy beats in
      if (req_valid === 1'b1 && req_ready === 1'b1 && req_presented && !gate_probe) begin
        int c;
        c = req_copy_index;
        if (req_beat == 0) begin
          copy_state[c] = 1;
          copy_admitted[c] = cycle;
          if (range_bad_index[c] >= 0) begin
            saw_range[c] = 1'b1;
          end
        end
        if (req_beat >= 2) begin
          last_list_beat = cycle;
        end
        req_presented = 1'b0;
        req_beat++;
        if (req_beat == req_beats) begin
          req_copy_index = -1;
        end
        if (beat_gap_percent > 0 && chance(beat_gap_percent)) begin
          beat_gap = random_range(1, 4);
        end
      end
    end

    // reset pin
    next_reset = reset_hold > 0;
    if (reset_hold > 0) begin
      reset_hold--;
    end
    rst_n <= !next_reset;

    // host side admits the next copy when the list is empty
    if (gate_probe) begin
      probe_age = 0;
    end else if (probe_age < 100) begin
      probe_age++;
    end
    if (!next_reset && req_copy_index < 0 && host_queue.size() > 0 && list_free === 8'd128
        && cycle - last_list_beat > ADMIT_QUIET) begin
      int running;
      running = 0;
      for (int c = 0; c < copy_total; c++) begin
        if (copy_state[c] == 1) begin
          running++;
        end
      end
      if (running < IN_FLIGHT_LIMIT) begin
        req_copy_index = host_queue.pop_front();
        req_beat = 0;
        req_beats = 2 + (copy_count[req_copy_index] + 1) / 2;
      end
    end
    if (next_reset) begin
      if (!req_presented) begin
        req_valid <= 1'b0;
      end
    end else if (!req_presented) begin
      if (req_copy_index >= 0 && (wake === 1'b1 || gate_probe) && beat_gap == 0) begin
        req_presented = 1'b1;
        req_valid <= 1'b1;
        req_data <= copy_beat(req_copy_index, req_beat);
        req_copy <= copy_id[req_copy_index];
        req_qid <= copy_qid[req_copy_index];
        req_first <= req_beat == 0;
      end else begin
        req_valid <= 1'b0;
      end
    end
    if (beat_gap > 0) begin
      beat_gap--;
    end

    // completions of die operations
    if (next_reset) begin
      opc_valid <= 1'b0;
    end else if (gate_probe) begin
      opc_valid <= 1'b1;
      opc_data <= {17'd0, 1'b1, 3'd2, 7'd5, 4'd0, 1'b1, 7'd0, 8'd0, 16'd0};
    end else if (opc_current < 0) begin
      int best;
      best = -1;
      for (int i = 0; i < opc_due.size(); i++) begin
        if (opc_due[i] <= cycle && (best < 0 || opc_due[i] < opc_due[best])) begin
          best = i;
        end
      end
      if (best >= 0 && wake === 1'b1) begin
        int c;
        int index;
        int die;
        int status;
        c = opc_copy[best];
        index = opc_index[best];
        opc_current = best;
        opc_current_copy = c;
        opc_current_index = index;
        opc_current_op = opc_op[best];
        if (opc_op[best] == 1) begin
          die = entry_die[c][index];
          status = index == decode_page[c] ? 2 : 0;
        end else begin
          die = dest_die[c];
          status = index == program_fail_page[c] ? 1 : 0;
        end
        opc_current_data = '0;
        opc_current_data[31:0] = {1'b1, 7'd0, copy_id[c], 8'd0, 8'(index)};
        opc_current_data[RSP_STATUS_LSB +: 4] = 4'(status);
        opc_current_data[RSP_DIE_LSB +: 7] = 7'(die);
        opc_current_data[RSP_OP_LSB +: 3] = 3'(opc_op[best]);
        opc_current_data[RSP_COPY_BIT] = 1'b1;
        opc_copy.delete(best);
        opc_index.delete(best);
        opc_op.delete(best);
        opc_due.delete(best);
        opc_valid <= 1'b1;
        opc_data <= opc_current_data;
      end else begin
        opc_valid <= 1'b0;
      end
    end
    wake <= !gate_probe && (wake_force || host_queue.size() > 0 || req_copy_index >= 0 || opc_current >= 0 || opc_due.size() > 0);

    // source pages in issue order, but a page marked for a swap waits for the next read of its
    // copy and follows that page, as pages of dies in different slices may
    if (!next_reset && !cpi_presented && cpi_word == 0 && read_fifo_copy.size() > 0
        && swap_index[read_fifo_copy[0]] == read_fifo_index[0]) begin
      if (read_fifo_copy.size() >= 2 && read_fifo_copy[1] == read_fifo_copy[0] && read_fifo_index[1] == read_fifo_index[0] + 1) begin
        int held_copy;
        int held_index;
        longint held_ready;
        held_copy = read_fifo_copy[0];
        held_index = read_fifo_index[0];
        held_ready = read_fifo_ready[0];
        read_fifo_copy[0] = read_fifo_copy[1];
        read_fifo_index[0] = read_fifo_index[1];
        read_fifo_ready[0] = read_fifo_ready[1];
        read_fifo_copy[1] = held_copy;
        read_fifo_index[1] = held_index;
        read_fifo_ready[1] = held_ready;
        swap_index[held_copy] = -1;
        swap_done[held_copy] = 1'b1;
        swap_wait = 0;
      end else begin
        swap_wait++;
        if (swap_wait > 6000) begin
          $display("note: copy %0d read %0d never followed by the next read, pages sent in order", read_fifo_copy[0], read_fifo_index[0] + 1);
          swap_index[read_fifo_copy[0]] = -1;
          swap_wait = 0;
        end
      end
    end
    if (next_reset) begin
      cpi_valid <= 1'b0;
    end else if (!cpi_presented) begin
      if (read_fifo_copy.size() > 0 && read_fifo_ready[0] <= cycle && cpi_gap == 0
          && swap_index[read_fifo_copy[0]] != read_fifo_index[0]) begin
        int c;
        int index;
        logic [127:0] data;
        bit sector_end;
        logic [31:0] crc;
        c = read_fifo_copy[0];
        index = read_fifo_index[0];
        data = page_word(entry_die[c][index], entry_block[c][index], entry_page[c][index], cpi_word);
        cpi_crc_next = crc_word(cpi_crc_running, data);
        sector_end = cpi_word % SECTOR_WORDS == SECTOR_WORDS - 1;
        crc = ~cpi_crc_next;
        if (index == crc_page[c] && cpi_word / SECTOR_WORDS == crc_sector[c]) begin
          if (crc_in_data[c]) begin
            if (cpi_word % SECTOR_WORDS == 17) begin
              data[5] = !data[5];
            end
          end else begin
            crc = crc ^ 32'h00010000;
          end
        end
        cpi_presented = 1'b1;
        cpi_valid <= 1'b1;
        cpi_data <= data;
        cpi_tag <= {copy_id[c], 8'(index)};
        cpi_sector_end <= sector_end;
        cpi_crc <= sector_end ? crc : random_word();
        cpi_page_end <= cpi_word == PAGE_WORDS - 1;
        cpi_dec_status <= index == decode_page[c] ? 2'(decode_status[c]) : 2'(entry_status[c][index]);
      end else begin
        cpi_valid <= 1'b0;
      end
    end
    if (cpi_gap > 0) begin
      cpi_gap--;
    end

    // readiness
    if (cpo_gap > 0) begin
      cpo_gap--;
    end else if (cpo_gap_percent > 0 && chance(cpo_gap_percent)) begin
      cpo_gap = random_range(1, 16);
    end
    cpo_ready <= cpo_gap == 0;
    op_ready <= chance(op_ready_percent);
    rsp_ready <= chance(rsp_ready_percent);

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

  function automatic bit all_retired();
    if (host_queue.size() > 0 || req_copy_index >= 0) begin
      return 1'b0;
    end
    for (int c = 0; c < copy_total; c++) begin
      if (copy_state[c] == 0 || copy_state[c] == 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_retired(int limit);
    int waited;
    waited = 0;
    while (!all_retired() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    for (int c = 0; c < copy_total; c++) begin
      if (copy_state[c] == 0 || copy_state[c] == 1) begin
        fail($sformatf("copy %0d of %0d pages not retired after %0d cycles: %0d reads, %0d pages in, %0d pages out, %0d programs issued, %0d done",
                       c, copy_count[c], limit, reads_issued[c], pages_in[c], drained_good[c], programs_issued[c], programs_done[c]));
        copy_state[c] = 3;
      end
    end
    wait_cycles(8);
  endtask

  task automatic check_pulses();
    if (crc_pulses < crc_expected_min || crc_pulses > crc_expected_max) begin
      fail($sformatf("%0d crc_err pulses, expected %0d to %0d", crc_pulses, crc_expected_min, crc_expected_max));
    end
    if (decode_pulses < decode_expected_min || decode_pulses > decode_expected_max) begin
      fail($sformatf("%0d dec_err pulses, expected %0d to %0d", decode_pulses, decode_expected_min, decode_expected_max));
    end
  endtask

  task automatic print_rate(string name, longint words, longint first, longint last);
    longint figure;
    figure = (last > first) ? (1000 * (words - 1)) / (last - first) : 0;
    $display("FIGURE %s %0d", name, figure);
    if (figure < 1000) begin
      fail($sformatf("%s is %0d over %0d words, below 1000", name, figure, words));
    end
  endtask

  // tests

  task automatic test_workload();
    int measured;
    int follower;
    read_latency = 24;
    program_delay_min = 10;
    program_delay_max = 40;
    measured = make_copy(16);
    host_queue.push_back(measured);
    follower = make_copy(8);
    host_queue.push_back(follower);
    wait_retired(60000);
    if (words_in[measured] != 16 * PAGE_WORDS || words_out[measured] != 16 * PAGE_WORDS) begin
      fail($sformatf("measured copy moved %0d words in and %0d out", words_in[measured], words_out[measured]));
    end
    print_rate("copy_in_words_per_kcycle", words_in[measured], first_in[measured], last_in[measured]);
    print_rate("copy_out_words_per_kcycle", words_out[measured], first_out[measured], last_out[measured]);
  endtask

  task automatic test_stalls();
    cpi_gap_percent = 2;
    cpo_gap_percent = 2;
    op_ready_percent = 70;
    rsp_ready_percent = 60;
    beat_gap_percent = 30;
    early_read_percent = 50;
    program_delay_min = 5;
    program_delay_max = 120;
    read_latency = 40;
    for (int k = 0; k < 3; k++) begin
      host_queue.push_back(make_copy(8));
    end
    wait_retired(120000);
  endtask

  task automatic test_errors();
    int c;
    op_ready_percent = 90;
    cpi_gap_percent = 1;
    cpo_gap_percent = 1;
    early_read_percent = 30;

    // crc of one sector wrong as sent
    c = make_copy(4);
    crc_page[c] = 1;
    crc_sector[c] = 2;
    host_queue.push_back(c);

    // one word changed under a correct crc
    c = make_copy(4);
    crc_page[c] = 2;
    crc_sector[c] = 0;
    crc_in_data[c] = 1'b1;
    host_queue.push_back(c);

    // uncorrectable pages
    c = make_copy(4);
    decode_page[c] = 1;
    decode_status[c] = 2;
    host_queue.push_back(c);
    c = make_copy(3);
    decode_page[c] = 0;
    decode_status[c] = 3;
    host_queue.push_back(c);

    // destination program fails
    c = make_copy(4);
    program_fail_page[c] = 2;
    host_queue.push_back(c);

    // list entry outside the declared ranges
    c = make_copy(5);
    make_range_error(c, 3);
    host_queue.push_back(c);

    // range error ranks above a crc error
    c = make_copy(4);
    make_range_error(c, 2);
    crc_page[c] = 0;
    crc_sector[c] = 3;
    host_queue.push_back(c);

    // pages 1 and 2 on dies of different slices return swapped. Page 2 fails its crc first,
    // then page 1 turns out uncorrectable, and page 1 decides the status as the first in list order
    c = make_copy(5);
    set_sources(c, random_range(0, 31), random_range(32, 63));
    swap_index[c] = 1;
    decode_page[c] = 1;
    decode_status[c] = 2;
    crc_page[c] = 2;
    crc_sector[c] = 1;
    host_queue.push_back(c);

    // the same order with a clean page 1, which still drains and programs after page 2 failed
    c = make_copy(4);
    set_sources(c, random_range(64, 95), random_range(96, 127));
    swap_index[c] = 1;
    decode_page[c] = 2;
    decode_status[c] = 3;
    host_queue.push_back(c);

    // a clean copy after the errors, with corrected pages
    c = make_copy(3);
    for (int i = 0; i < 3; i++) begin
      entry_status[c][i] = 1;
    end
    host_queue.push_back(c);

    wait_retired(100000);
    check_pulses();
  endtask

  // sources on dies of two slices in turn, so neighbouring pages may return swapped
  task automatic plan_order(int c, int swap, int crc, int decode, int program_page);
    set_sources(c, random_range(0, 63), random_range(64, 127));
    swap_index[c] = swap;
    crc_page[c] = crc;
    crc_sector[c] = random_range(0, 3);
    crc_in_data[c] = chance(50);
    decode_page[c] = decode;
    decode_status[c] = random_range(2, 3);
    program_fail_page[c] = program_page;
  endtask

  // failures that arrive behind a failure later in the list, around list index 32 and at
  // indices with bit 1 set, with failed destination programs before and after them. In the
  // last three copies a clean page overtakes a page that fails or passes, and it must wait
  task automatic test_order();
    // count, page overtaken by the next one on cpi, crc page, uncorrectable page, failed program
    int plan [13][5] = '{
      '{36, 31, 32, 31, 4},
      '{40, 33, 34, 33, 2},
      '{36, 31, 31, 32, 30},
      '{40, 34, 35, -1, 34},
      '{38, -1, 35, 34, 37},
      '{35, 33, -1, -1, 34},
      '{8, 2, 2, 3, 6},
      '{12, 1, 2, 1, 10},
      '{6, 2, 3, 2, 1},
      '{5, 1, 1, 2, 0},
      '{4, 0, -1, 0, -1},
      '{6, 2, 2, -1, 4},
      '{5, 1, -1, -1, -1}
    };
    int planned [13];
    op_ready_percent = 90;
    cpi_gap_percent = 1;
    cpo_gap_percent = 1;
    early_read_percent = 30;
    program_delay_min = 10;
    program_delay_max = 50;
    for (int k = 0; k < 13; k++) begin
      planned[k] = make_copy(plan[k][0]);
      plan_order(planned[k], plan[k][1], plan[k][2], plan[k][3], plan[k][4]);
      host_queue.push_back(planned[k]);

      // the first alone in the partition, the rest in flight together, the long ones first
      // and then short ones that wait on slow destination programs while the next is admitted
      if (k == 0) begin
        wait_retired(80000);
        program_delay_min = 8000;
        program_delay_max = 12000;
      end
    end
    wait_retired(300000);

    for (int k = 0; k < 13; k++) begin
      if (plan[k][1] >= 0 && !swap_done[planned[k]]) begin
        fail($sformatf("copy %0d page %0d was never overtaken by page %0d on cpi", planned[k], plan[k][1], plan[k][1] + 1));
      end
    end
    check_pulses();
  endtask

  task automatic test_list();
    int walking;
    int full;
    walking = make_copy(8);
    host_queue.push_back(walking);
    full = make_copy(128);
    host_queue.push_back(full);
    program_delay_min = 10;
    program_delay_max = 40;
    while (copy_state[full] == 0 && copy_state[walking] != 2 && cycle < watchdog_limit) begin
      wait_cycles(1);
    end
    if (copy_state[walking] == 2) begin
      $display("note: the 128-entry list was admitted after the first copy retired");
    end else begin
      $display("note: the 128-entry list was admitted while the first copy walked, %0d of its pages in", pages_in[walking]);
    end
    wait_retired(200000);
  endtask

  // copies in flight together retire on their own. The first waits long for its pages, a copy
  // whose first entry is outside its ranges retires at once meanwhile, and a third copy reads
  // the first one's destination die and writes its source die
  task automatic test_retire();
    int first;
    int crossed;
    int marked;
    int die_a;
    int die_b;
    read_latency = 60;
    program_delay_min = 30;
    program_delay_max = 90;
    die_a = random_range(0, 63);
    die_b = die_a + 64;
    first = make_copy(2);
    set_sources(first, die_a, die_a);
    dest_die[first] = die_b;
    page_delay[first] = 2500;
    marked = make_copy(3);
    make_range_error(marked, 0);
    crossed = make_copy(4);
    set_sources(crossed, die_b, die_b);
    dest_die[crossed] = die_a;
    host_queue.push_back(first);
    host_queue.push_back(marked);
    host_queue.push_back(crossed);
    wait_retired(60000);
    if (copy_admitted[marked] > copy_retired[first] || copy_admitted[crossed] > copy_retired[first]) begin
      fail($sformatf("copies not in flight together: admitted at %0d and %0d, first copy retired at %0d",
                     copy_admitted[crossed], copy_admitted[marked], copy_retired[first]));
    end
    if (copy_retired[marked] > copy_retired[first] || copy_retired[marked] > copy_retired[crossed]) begin
      fail($sformatf("copy with a marked first entry retired at %0d, after copies still moving pages (%0d, %0d)",
                     copy_retired[marked], copy_retired[first], copy_retired[crossed]));
    end
    if (reads_issued[marked] != 0) begin
      fail($sformatf("copy with a marked first entry issued %0d reads", reads_issued[marked]));
    end
  endtask

  task automatic test_gate();
    int c;
    wait_cycles(30);
    expect_gated = 1'b1;
    wait_cycles(20);
    expect_gated = 1'b0;

    // beat 0 and a stray completion while the partition sleeps
    c = make_copy(2);
    page_delay[c] = 600;
    host_queue.push_back(c);
    gate_probe = 1'b1;
    wait_cycles(20);
    gate_probe = 1'b0;

    // the first source page returns long after every input went quiet; the partition
    // stays busy meanwhile and must not sleep with its reads out
    while ((copy_state[c] != 1 || req_copy_index >= 0) && cycle < watchdog_limit) begin
      wait_cycles(1);
    end
    wait_cycles(4);
    expect_open = 1'b1;
    while (first_in[c] == NEVER && copy_state[c] == 1 && cycle < watchdog_limit) begin
      wait_cycles(1);
    end
    expect_open = 1'b0;
    wait_retired(10000);
    if (copy_state[c] != 2) begin
      fail("copy with a delayed source page did not retire");
    end
    wait_cycles(40);
    expect_gated = 1'b1;
    wait_cycles(40);
    expect_gated = 1'b0;
  endtask

  task automatic test_idle();
    expect_gated = 1'b1;
    wait_cycles(5000);
    expect_gated = 1'b0;
  endtask

  task automatic test_reset();
    cpi_gap_percent = 1;
    cpo_gap_percent = 1;
    op_ready_percent = 90;
    for (int round = 0; round < 2; round++) begin
      int c;
      host_queue.push_back(make_copy(6));
      host_queue.push_back(make_copy(3));
      wait_cycles(random_range(1500, 4000));

      // reset with pages and operations in flight, which the channel side drops
      wake_force = 1'b1;
      reset_hold = random_range(3, 6);
      wait_cycles(1);
      while (rst_n !== 1'b0) begin
        wait_cycles(1);
      end
      wait_cycles(1);
      c = make_copy(3);
      host_queue.push_back(c);
      while (rst_n !== 1'b1) begin
        wait_cycles(1);
      end
      wake_force = 1'b0;
      wait_retired(30000);
      if (copy_admitted[c] == NEVER) begin
        fail("copy sent in the first cycle after reset never taken");
      end
    end
  endtask

  initial begin
    init_bench();
    build_crc_table();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = {32'h2545f491, 32'(seed)} ^ 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
    data_key[31:0] = random_word();
    data_key[63:32] = random_word();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // bench crc against zlib.crc32 of bytes 0..255 repeated to 4 KiB
    begin
      logic [31:0] crc;
      logic [127:0] word;
      crc = 32'hffffffff;
      for (int k = 0; k < SECTOR_WORDS; k++) begin
        for (int j = 0; j < 16; j++) begin
          word[8*j +: 8] = 8'(16 * k + j);
        end
        crc = crc_word(crc, word);
      end
      if (~crc != 32'ha2912082) begin
        fail($sformatf("bench crc-32 gives %h, zlib gives a2912082", ~crc));
      end
    end

    // reset from time zero
    while (reset_hold > 0 || rst_n !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "errors": test_errors();
      "order": test_order();
      "list": test_list();
      "gate": test_gate();
      "retire": test_retire();
      "idle": test_idle();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_retired(20000);
    finished = 1'b1;
    for (int c = 0; c < copy_total; c++) begin
      if (copy_state[c] == 2) begin
        $display("copy %0d: %0d pages, status %0d, in %0d..%0d, out %0d..%0d", c, copy_count[c], expected_status(c),
                 first_in[c], last_in[c], first_out[c], last_out[c]);
      end
    end
    $display("test %s: %0d cycles, %0d copies", test_name, cycle, copy_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
