module sqe_copy_staging (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fill_request,
  output logic                fill_grant,
  input  logic [10:0]         fill_address,
  input  logic [127:0]        fill_data,
  input  logic                drain_request,
  input  logic [10:0]         drain_address,
  output logic [7:0]          bank_ce,
  output logic [7:0]          bank_we,
  output logic [7:0][7:0]     bank_address,
  output logic [3:0][127:0]   bank_wdata
);

  logic [7:0] fill_hit;
  logic [7:0] drain_hit;

  // the drain owns a clashing bank, the fill retries next cycle
  assign fill_grant = fill_request && !(drain_request && (drain_address[2:0] == fill_address[2:0]));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_hit[b] = fill_grant && (fill_address[2:0] == 3'(b));
      drain_hit[b] = drain_request && (drain_address[2:0] == 3'(b));
    end
  end

  // bank pins leave flops, one cycle after the choice, because the row of banks is wide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 8'h00;
      bank_we <= 8'h00;
    end else begin
      bank_ce <= fill_hit | drain_hit;
      bank_we <= fill_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (fill_hit[b] || drain_hit[b]) begin
        bank_address[b] <= drain_hit[b] ? drain_address[10:3] : fill_address[10:3];
      end
    end
  end

  // one write data copy for each mirrored pair of banks
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (fill_grant && (fill_address[2:1] == 2'(pair))) begin
        bank_wdata[pair] <= fill_data;
      end
    end
  end

  // one access per bank per cycle
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_hit[b] && drain_hit[b]));
  end

endmodule
