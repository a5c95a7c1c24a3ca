module tb_scan_tarazed_sqe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam int CYCLES = 2000;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // one shift clock for the core, bus and sensor domains, every functional input held low, reset asserted
  tarazed_sqe dut (
    .clk(clk),
    .axi_clk(clk),
    .sens_clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_data('0),
    .cmd_qid('0),
    .cmd_copy_ready(),
    .cmd_wr_ready(),
    .cmd_cpl_valid(),
    .cmd_cpl_ready(1'b0),
    .cmd_cpl_data(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr('0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata('0),
    .axil_wstrb('0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr('0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp(),
    .dop0_valid(),
    .dop0_ready(1'b0),
    .dop0_data(),
    .cpl0_valid(1'b0),
    .cpl0_ready(),
    .cpl0_data('0),
    .dop1_valid(),
    .dop1_ready(1'b0),
    .dop1_data(),
    .cpl1_valid(1'b0),
    .cpl1_ready(),
    .cpl1_data('0),
    .dop2_valid(),
    .dop2_ready(1'b0),
    .dop2_data(),
    .cpl2_valid(1'b0),
    .cpl2_ready(),
    .cpl2_data('0),
    .dop3_valid(),
    .dop3_ready(1'b0),
    .dop3_data(),
    .cpl3_valid(1'b0),
    .cpl3_ready(),
    .cpl3_data('0),
    .cpi_valid(1'b0),
    .cpi_ready(),
    .cpi_data('0),
    .cpi_tag('0),
    .cpi_sector_end(1'b0),
    .cpi_crc('0),
    .cpi_page_end(1'b0),
    .cpi_dec_status('0),
    .cpo_valid(),
    .cpo_ready(1'b0),
    .cpo_data(),
    .cpo_tag(),
    .cpo_page_end(),
    .cpo_page_good()
  );

  scan_shift #(.CHAINS(CHAINS), .CYCLES(CYCLES)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every clock runs at 10 ns in shift
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    repeat (CYCLES + 1) @(negedge clk);
    if (u_shift.report() != 0) begin
      $error("scan shift tarazed_sqe: chains failed");
    end else begin
      $display("scan shift tarazed_sqe: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
