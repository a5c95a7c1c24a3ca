module tb_xcheck_sqe_copy;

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
  logic [7:0]   req_copy;
  logic [7:0]   req_qid;
  logic         req_first;
  logic [7:0]   list_free;
  logic         op_valid;
  logic         op_ready;
  logic [127:0] op_data;
  logic         opc_valid;
  logic         opc_ready;
  logic [63:0]  opc_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic [7:0]   rsp_copy;
  logic         crc_err;
  logic         dec_err;
  logic         cpi_valid;
  logic         cpi_ready;
  logic [127:0] cpi_data;
  logic [15:0]  cpi_tag;
  logic         cpi_sector_end;
  logic [31:0]  cpi_crc;
  logic         cpi_page_end;
  logic [1:0]   cpi_dec_status;
  logic         cpo_valid;
  logic         cpo_ready;
  logic [127:0] cpo_data;
  logic [15:0]  cpo_tag;
  logic         cpo_page_end;
  logic         cpo_page_good;
  logic [3:0]   scan_out;

  sqe_copy dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .wake(wake),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_copy(req_copy),
    .req_qid(req_qid),
    .req_first(req_first),
    .list_free(list_free),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .opc_valid(opc_valid),
    .opc_ready(opc_ready),
    .opc_data(opc_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_copy(rsp_copy),
    .crc_err(crc_err),
    .dec_err(dec_err),
    .cpi_valid(cpi_valid),
    .cpi_ready(cpi_ready),
    .cpi_data(cpi_data),
    .cpi_tag(cpi_tag),
    .cpi_sector_end(cpi_sector_end),
    .cpi_crc(cpi_crc),
    .cpi_page_end(cpi_page_end),
    .cpi_dec_status(cpi_dec_status),
    .cpo_valid(cpo_valid),
    .cpo_ready(cpo_ready),
    .cpo_data(cpo_data),
    .cpo_tag(cpo_tag),
    .cpo_page_end(cpo_page_end),
    .cpo_page_good(cpo_page_good)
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
    req_copy = 8'($urandom);
    req_qid = 8'($urandom);
    req_first = 1'($urandom);
    op_ready = 1'($urandom);
    opc_data = {$urandom, $urandom};
    rsp_ready = 1'($urandom);
    cpi_data = {$urandom, $urandom, $urandom, $urandom};
    cpi_tag = 16'($urandom);
    cpi_sector_end = 1'($urandom);
    cpi_crc = $urandom;
    cpi_page_end = 1'($urandom);
    cpi_dec_status = 2'($urandom);
    cpo_ready = 1'($urandom);
  endtask

  initial begin
    u_log.level = "sqe_copy";
    rst_n = 1'b0;
    req_valid = 1'b0;
    opc_valid = 1'b0;
    cpi_valid = 1'b0;
`ifdef XCHECK_UNKNOWN_VALID
    req_valid = 1'bx;
`endif
    drive();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      u_log.control("req_ready", req_ready);
      u_log.control("op_valid", op_valid);
      u_log.control("opc_ready", opc_ready);
      u_log.control("rsp_valid", rsp_valid);
      u_log.control("crc_err", crc_err);
      u_log.control("dec_err", dec_err);
      u_log.control("cpi_ready", cpi_ready);
      u_log.control("cpo_valid", cpo_valid);
      u_log.data("list_free", 128'(list_free));
      u_log.data("op_data", op_data);
      u_log.data("rsp_data", 128'(rsp_data));
      u_log.data("rsp_copy", 128'(rsp_copy));
      u_log.data("cpo_data", cpo_data);
      u_log.data("cpo_tag", 128'(cpo_tag));
      u_log.data("cpo_page_end", 128'(cpo_page_end));
      u_log.data("cpo_page_good", 128'(cpo_page_good));
      u_log.data("scan_out", 128'(scan_out));
      u_log.next_cycle();
      drive();
    end
    if (u_log.report() != 0) begin
      $error("xcheck sqe_copy: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
