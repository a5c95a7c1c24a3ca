package sqe_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int DIES_PER_SLICE = 32;
  localparam int DIES = SLICES * DIES_PER_SLICE;
  localparam int SLOTS = 8;
  localparam int WRITE_SLOTS = 6;
  localparam int HOLD_ENTRIES = 4;
  localparam int LIST_ENTRIES = 128;
  localparam int SCAN_SLICE = 5;
  localparam int SCAN_COPY = 4;
  localparam int SCAN_TOP_OWN = 8;
  localparam int SCAN_TOP = SLICES * SCAN_SLICE + SCAN_COPY + SCAN_TOP_OWN;

  // host opcodes, cmd_data[7:0]
  localparam logic [7:0] OPC_READ = 8'h01;
  localparam logic [7:0] OPC_PROGRAM = 8'h02;
  localparam logic [7:0] OPC_ERASE = 8'h03;
  localparam logic [7:0] OPC_COPY = 8'h10;

  // die operation codes, dop_data[3:0]
  localparam logic [3:0] DOP_READ = 4'd1;
  localparam logic [3:0] DOP_PROGRAM = 4'd2;
  localparam logic [3:0] DOP_ERASE = 4'd3;

  // host completion status, cmd_cpl_data[27:24]
  localparam logic [3:0] ST_SUCCESS = 4'd0;
  localparam logic [3:0] ST_DIE_FAIL = 4'd1;
  localparam logic [3:0] ST_INVALID = 4'd2;
  localparam logic [3:0] ST_COPY_RANGE = 4'd3;
  localparam logic [3:0] ST_COPY_DECODE = 4'd4;
  localparam logic [3:0] ST_COPY_CRC = 4'd5;
  localparam logic [3:0] ST_COPY_PROGRAM = 4'd6;

  // host command fields
  localparam int CMD_CID_LSB = 8;
  localparam int CMD_BLOCK_LSB = 24;
  localparam int CMD_PAGE_LSB = 36;
  localparam int CMD_ADDR_LSB = 64;

  // copy header beat 0 fields
  localparam int CPH_COUNT_LSB = 24;
  localparam int CPH_NSRC_LSB = 32;
  localparam int CPH_DIE_LSB = 36;
  localparam int CPH_LO_LSB = 43;
  localparam int CPH_HI_LSB = 55;
  localparam int CPH_PAGE_LSB = 67;

  // range slot (copy beat 1) and list entry fields
  localparam int RNG_DIE_LSB = 0;
  localparam int RNG_LO_LSB = 7;
  localparam int RNG_HI_LSB = 19;
  localparam int ENT_DIE_LSB = 0;
  localparam int ENT_BLOCK_LSB = 7;
  localparam int ENT_PAGE_LSB = 19;

  // die operation image fields
  localparam int DOP_COPY_BIT = 4;
  localparam int DOP_DIE_LSB = 5;
  localparam int DOP_BLOCK_LSB = 12;
  localparam int DOP_PAGE_LSB = 24;
  localparam int DOP_SLOT_LSB = 32;
  localparam int DOP_TAG0_LSB = 40;
  localparam int DOP_TAG1_LSB = 48;
  localparam int DOP_ADDR_LSB = 64;

  // context word
  localparam int CTX_COPY_BIT = 31;

  // slice completion, rsp_data
  localparam int RSP_STATUS_LSB = 32;
  localparam int RSP_DIE_LSB = 36;
  localparam int RSP_OP_LSB = 43;
  localparam int RSP_COPY_BIT = 46;

  // host completion, cmd_cpl_data
  localparam int CPL_QID_LSB = 16;
  localparam int CPL_STATUS_LSB = 24;
  localparam int CPL_DIESTAT_LSB = 28;
  localparam int CPL_DIE_LSB = 32;

  // die completion, cpl_data
  localparam int DCPL_STATUS_LSB = 8;

  // copy page geometry
  localparam int PAGE_WORDS = 1024;
  localparam int SECTOR_WORDS = 256;
  localparam int BANKS = 8;

  // sensor
  localparam int CODE_BITS = 10;
  localparam int TRIM_BITS = 6;
  localparam int CONVERSION_CYCLES = 64;
  localparam int WATCHDOG_CLK_CYCLES = 9216;

endpackage
