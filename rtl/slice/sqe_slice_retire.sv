module sqe_slice_retire
  import sqe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          completion_valid,
  output logic                          completion_ready,
  input  logic [10:0]                   completion_data,
  input  logic                          completion_hold,
  input  logic                          context_full,
  output logic                          completion_able,
  input  logic [DIES_PER_SLICE-1:0]     outstanding,
  input  logic [DIES_PER_SLICE*3-1:0]   retire_slot,
  input  logic [DIES_PER_SLICE*2-1:0]   retire_op,
  output logic [DIES_PER_SLICE-1:0]     retire_die_valid,
  output logic                          retire_valid,
  output logic                          read_valid,
  output logic [7:0]                    read_addr,
  input  logic [31:0]                   read_data,
  output logic                          result_valid,
  output logic [46:0]                   result_data,
  input  logic                          result_pop,
  output logic                          free_valid,
  output logic [4:0]                    free_die
);

  localparam int DEPTH = 3;

  logic [4:0] die;
  logic       expected;
  logic       room;
  logic       take;
  logic       go;
  logic [1:0] in_flight;
  logic [6:0] result_die;
  logic [3:0] result_status;
  logic [1:0] result_op;

  assign die = completion_data[4:0];
  assign expected = outstanding[die];
  assign room = in_flight != 2'(DEPTH);

  // the die names its outstanding slot; the context memory read goes ahead
  // of buffered writes, unless their buffer is full. A completion for a die
  // with nothing outstanding is dropped; the memory read is made without
  // that check, which keeps the die lookup off the memory pins.
  assign completion_able = completion_valid && room && !context_full;
  assign take = completion_able && !completion_hold;
  assign go = take && expected;
  assign completion_ready = take || (completion_valid && !expected);

  always_comb begin
    retire_die_valid = '0;
    retire_die_valid[die] = go;
  end

  assign retire_valid = go;
  assign read_valid = take;
  assign read_addr = {die, retire_slot[3*die +: 3]};

  // result stage, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      free_valid <= 1'b0;
      free_die <= '0;
    end else begin
      result_valid <= go;
      free_valid <= go;
      free_die <= die;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      result_die <= completion_data[6:0];
      result_status <= completion_data[10:7];
      result_op <= retire_op[2*die +: 2];
    end
  end

  assign result_data = {read_data[CTX_COPY_BIT], 1'b0, result_op, result_die, result_status, read_data};

  // completions between the read and the output handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(go) - 2'(result_pop);
    end
  end

  // checks
  completion_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    completion_valid |-> expected);

endmodule
