package tb_sqe_pkg;

  // opcodes and codes as the specification gives them
  localparam logic [7:0] OPC_READ = 8'h01;
  localparam logic [7:0] OPC_PROGRAM = 8'h02;
  localparam logic [7:0] OPC_ERASE = 8'h03;
  localparam logic [7:0] OPC_COPY = 8'h10;

  localparam logic [3:0] ST_SUCCESS = 4'd0;
  localparam logic [3:0] ST_DIE_FAIL = 4'd1;
  localparam logic [3:0] ST_INVALID = 4'd2;
  localparam logic [3:0] ST_COPY_RANGE = 4'd3;
  localparam logic [3:0] ST_COPY_DECODE = 4'd4;
  localparam logic [3:0] ST_COPY_CRC = 4'd5;
  localparam logic [3:0] ST_COPY_PROGRAM = 4'd6;

  localparam int PAGE_WORDS = 1024;
  localparam int SECTOR_WORDS = 256;
  localparam int MAX_COPIES = 320;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TRIM = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_TEMP = 12'h010;
  localparam logic [11:0] REG_THRESH1 = 12'h014;
  localparam logic [11:0] REG_THRESH2 = 12'h018;
  localparam logic [11:0] REG_HYST = 12'h01C;
  localparam logic [11:0] REG_RATE = 12'h020;
  localparam logic [11:0] REG_CNT_CMD = 12'h030;
  localparam logic [11:0] REG_CNT_HOLD = 12'h034;
  localparam logic [11:0] REG_CNT_THROTTLE = 12'h038;
  localparam logic [11:0] REG_CNT_CRC_ERR = 12'h03C;
  localparam logic [11:0] REG_CNT_DEC_ERR = 12'h040;
  localparam logic [11:0] REG_BIND = 12'h400;

  // command gates of the host model
  localparam int GATE_NONE = 0;
  localparam int GATE_WR = 1;
  localparam int GATE_COPY = 2;
  localparam int GATE_PROBE = 3;

  // kinds of host commands
  localparam int KIND_HOST = 0;
  localparam int KIND_COPY = 1;
  localparam int KIND_INVALID = 2;

  typedef struct {
    int          kind;
    logic [7:0]  opcode;
    logic [15:0] cid;
    logic [7:0]  qid;
    logic [6:0]  die;
    logic [11:0] block;
    logic [7:0]  page;
    logic [63:0] addr;
    int          copy;
    int          gate;
    bit          probe;
    longint      not_before;
  } command_t;

  typedef struct {
    logic [26:0] source;
    logic [15:0] tag;
    longint      ready_cycle;
  } page_request_t;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit   [3:0]  skip_bytes;
    bit          with_read;
    logic [11:0] read_addr;
    int          address_delay;
    int          data_delay;
    int          read_delay;
  } axi_request_t;

  // run state
  longint cycle = 0;
  int errors = 0;
  real period_ns = 1.111;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // random numbers, own generator so that both simulators draw the same
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
  endfunction

  function automatic int unsigned rand32();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // crc-32 as zlib.crc32
  logic [31:0] crc_table [256];

  function automatic void crc_init();
    logic [31:0] c;
    for (int i = 0; i < 256; i++) begin
      c = i;
      for (int b = 0; b < 8; b++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      end
      crc_table[i] = c;
    end
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] data);
    return crc_table[state[7:0] ^ data] ^ (state >> 8);
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] state, logic [127:0] word);
    logic [31:0] s;
    s = state;
    for (int j = 0; j < 16; j++) begin
      s = crc_byte(s, word[8*j +: 8]);
    end
    return s;
  endfunction

  function automatic bit crc_self_check();
    string text;
    logic [31:0] s;
    text = "123456789";
    s = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      s = crc_byte(s, text[i]);
    end
    return (s ^ 32'hFFFF_FFFF) == 32'hCBF4_3926;
  endfunction

  // page contents from the source address
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] page_word(logic [26:0] source, int k);
    logic [127:0] word;
    logic [31:0] seed;
    seed = mix32({5'd0, source} ^ 32'h5EED_0001);
    for (int j = 0; j < 4; j++) begin
      word[32*j +: 32] = mix32(seed ^ (k * 4 + j));
    end
    return word;
  endfunction

  function automatic logic [26:0] source_address(logic [6:0] die, logic [11:0] block, logic [7:0] page);
    return {page, block, die};
  endfunction

  // channel side settings
  int latency_min = 4;
  int latency_max = 30;
  int die_latency [128];
  int dop_ready_percent = 100;
  bit dop_blocked [4];
  int fail_percent = 0;
  int page_latency = 6;
  int cpi_gap_percent = 0;
  int cpo_ready_percent = 100;
  int cpl_ready_percent = 100;
  int corrected_percent = 0;

  // injected faults, keyed by source address
  int fault_decode [int];
  int fault_crc_sector [int];
  int fault_program [int];

  // copy source pages in the order of their reads
  page_request_t page_queue [$];

  // host model queues
  command_t main_queue [$];
  command_t side_queue [$];
  int host_gap_percent = 0;
  bit host_busy = 0;
  bit host_hold_in_reset = 0;
  longint host_last_body = -1000;

  // axi requests and answers
  axi_request_t axi_queue [$];
  int axi_next_id = 0;
  int axi_done [int];
  logic [31:0] axi_rdata [int];
  logic [1:0] axi_resp [int];
  int axi_latency [int];
  int axi_latency_max = 0;
  bit axi_hold_in_reset = 0;
  int axi_aborted = 0;
  bit axi_busy = 0;

  function automatic void settings_reset();
    latency_min = 4;
    latency_max = 30;
    for (int d = 0; d < 128; d++) begin
      die_latency[d] = 0;
    end
    dop_ready_percent = 100;
    for (int s = 0; s < 4; s++) begin
      dop_blocked[s] = 0;
    end
    fail_percent = 0;
    page_latency = 6;
    cpi_gap_percent = 0;
    cpo_ready_percent = 100;
    cpl_ready_percent = 100;
    corrected_percent = 0;
    host_gap_percent = 0;
  endfunction

endpackage
