module sqe_copy_crc_lanes (
  input  logic [127:0]     data,
  output logic [3:0][31:0] lanes
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // row k holds the data bits that reach crc bit k over one 128-bit word
  function automatic logic [31:0][127:0] data_rows();
    logic [31:0][127:0] rows;
    logic [31:0] column;
    logic feedback;
    rows = '0;
    for (int i = 0; i < 128; i++) begin
      column = 32'h0;
      for (int j = 0; j < 128; j++) begin
        feedback = column[0] ^ (j == i);
        column = (column >> 1) ^ (feedback ? POLY : 32'h0);
      end
      for (int k = 0; k < 32; k++) begin
        rows[k][i] = column[k];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][127:0] DATA_ROWS = data_rows();

  // one partial per 32-bit lane, combined later
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 32; k++) begin
        lanes[lane][k] = ^(data[32*lane +: 32] & DATA_ROWS[k][32*lane +: 32]);
      end
    end
  end

endmodule
