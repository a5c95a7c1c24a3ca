module tb_xcheck_sqe_slice;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  logic         clk;
  logic         rst_n;
  logic         wake;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic [31:0]  req_ctx;
  logic         prog_grant;
  logic         prog_stop;
  logic         prog_wait;
  logic         free_valid;
  logic [4:0]   free_die;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic         dop_valid;
  logic         dop_ready;
  logic [127:0] dop_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic [4:0]   scan_out;

  sqe_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .wake(wake),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_ctx(req_ctx),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .prog_wait(prog_wait),
    .free_valid(free_valid),
    .free_die(free_die),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .dop_data(dop_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  xcheck_log u_log ();

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // valids stay low, every other input takes a known random value each cycle
  task automatic drive();
    wake = 1'($urandom);
    req_data = {$urandom, $urandom, $urandom, $urandom};
    req_ctx = $urandom;
    prog_grant = 1'($urandom);
    prog_stop = ($urandom % 8) == 0;
    rsp_ready = 1'($urandom);
    dop_ready = 1'($urandom);
    cpl_data = $urandom;
  endtask

  initial begin
    u_log.level = "sqe_slice";
    rst_n = 1'b0;
    req_valid = 1'b0;
    cpl_valid = 1'b0;
`ifdef XCHECK_UNKNOWN_VALID
    req_valid = 1'bx;
`endif
    drive();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      u_log.control("req_ready", req_ready);
      u_log.control("prog_wait", prog_wait);
      u_log.control("free_valid", free_valid);
      u_log.control("rsp_valid", rsp_valid);
      u_log.control("dop_valid", dop_valid);
      u_log.control("cpl_ready", cpl_ready);
      u_log.data("free_die", 128'(free_die));
      u_log.data("rsp_data", 128'(rsp_data));
      u_log.data("dop_data", dop_data);
      u_log.data("scan_out", 128'(scan_out));
      u_log.next_cycle();
      drive();
    end
    if (u_log.report() != 0) begin
      $error("xcheck sqe_slice: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
