module tb_scan_sqe_slice;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 5;
  localparam int CYCLES = 2000;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // every functional input held low, reset asserted
  sqe_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wake(1'b0),
    .req_valid(1'b0),
    .req_ready(),
    .req_data('0),
    .req_ctx('0),
    .prog_grant(1'b0),
    .prog_stop(1'b0),
    .prog_wait(),
    .free_valid(),
    .free_die(),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .dop_valid(),
    .dop_ready(1'b0),
    .dop_data(),
    .cpl_valid(1'b0),
    .cpl_ready(),
    .cpl_data('0)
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
      $error("scan shift sqe_slice: chains failed");
    end else begin
      $display("scan shift sqe_slice: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
