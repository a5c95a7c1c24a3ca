module tb_scan_sqe_copy;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int CYCLES = 2000;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // every functional input held low, reset asserted
  sqe_copy dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wake(1'b0),
    .req_valid(1'b0),
    .req_ready(),
    .req_data('0),
    .req_copy('0),
    .req_qid('0),
    .req_first(1'b0),
    .list_free(),
    .op_valid(),
    .op_ready(1'b0),
    .op_data(),
    .opc_valid(1'b0),
    .opc_ready(),
    .opc_data('0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .rsp_copy(),
    .crc_err(),
    .dec_err(),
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
      $error("scan shift sqe_copy: chains failed");
    end else begin
      $display("scan shift sqe_copy: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
