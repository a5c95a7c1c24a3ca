module sqe_copy_crc_fold (
  input  logic [31:0]      state,
  input  logic [3:0][31:0] lanes,
  output logic [31:0]      next
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // row k holds the state bits that reach crc bit k after 128 zero bits
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0] column;
    logic feedback;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'h1 << i;
      for (int j = 0; j < 128; j++) begin
        feedback = column[0];
        column = (column >> 1) ^ (feedback ? POLY : 32'h0);
      end
      for (int k = 0; k < 32; k++) begin
        rows[k][i] = column[k];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] STATE_ROWS = state_rows();

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      next[k] = ^(state & STATE_ROWS[k]) ^ lanes[0][k] ^ lanes[1][k] ^ lanes[2][k] ^ lanes[3][k];
    end
  end

endmodule
