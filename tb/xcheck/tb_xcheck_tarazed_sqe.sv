module tb_xcheck_tarazed_sqe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 800;

  logic         clk;
  logic         axi_clk;
  logic         sens_clk;
  logic         rst_n;
  logic [31:0]  scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic [7:0]   cmd_qid;
  logic         cmd_copy_ready;
  logic         cmd_wr_ready;
  logic         cmd_cpl_valid;
  logic         cmd_cpl_ready;
  logic [63:0]  cmd_cpl_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [3:0]   dop_valid;
  logic [3:0]   dop_ready;
  logic [127:0] dop_data [4];
  logic [3:0]   cpl_valid;
  logic [3:0]   cpl_ready;
  logic [31:0]  cpl_data [4];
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

  tarazed_sqe dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .sens_clk(sens_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_qid(cmd_qid),
    .cmd_copy_ready(cmd_copy_ready),
    .cmd_wr_ready(cmd_wr_ready),
    .cmd_cpl_valid(cmd_cpl_valid),
    .cmd_cpl_ready(cmd_cpl_ready),
    .cmd_cpl_data(cmd_cpl_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .dop0_valid(dop_valid[0]),
    .dop0_ready(dop_ready[0]),
    .dop0_data(dop_data[0]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(cpl_ready[0]),
    .cpl0_data(cpl_data[0]),
    .dop1_valid(dop_valid[1]),
    .dop1_ready(dop_ready[1]),
    .dop1_data(dop_data[1]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(cpl_ready[1]),
    .cpl1_data(cpl_data[1]),
    .dop2_valid(dop_valid[2]),
    .dop2_ready(dop_ready[2]),
    .dop2_data(dop_data[2]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_ready(cpl_ready[2]),
    .cpl2_data(cpl_data[2]),
    .dop3_valid(dop_valid[3]),
    .dop3_ready(dop_ready[3]),
    .dop3_data(dop_data[3]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_ready(cpl_ready[3]),
    .cpl3_data(cpl_data[3]),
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

  // axi_clk rises on every other rising edge of clk; sens_clk is the 25 MHz reference, unrelated
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5555 clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5555 clk = 1'b0;
    end
  end

  initial begin
    sens_clk = 1'b0;
    #3.7;
    forever #20 sens_clk = !sens_clk;
  end

  // valids stay low, every other input takes a known random value each cycle
  task automatic drive();
    cmd_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_qid = 8'($urandom);
    cmd_cpl_ready = 1'($urandom);
    axil_awaddr = 12'($urandom);
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
    axil_bready = 1'($urandom);
    axil_araddr = 12'($urandom);
    axil_rready = 1'($urandom);
    dop_ready = 4'($urandom);
    for (int slice = 0; slice < 4; slice++) begin
      cpl_data[slice] = $urandom;
    end
    cpi_data = {$urandom, $urandom, $urandom, $urandom};
    cpi_tag = 16'($urandom);
    cpi_sector_end = 1'($urandom);
    cpi_crc = $urandom;
    cpi_page_end = 1'($urandom);
    cpi_dec_status = 2'($urandom);
    cpo_ready = 1'($urandom);
  endtask

  initial begin
    u_log.level = "tarazed_sqe";
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    cpl_valid = 4'd0;
    cpi_valid = 1'b0;
`ifdef XCHECK_UNKNOWN_VALID
    cmd_valid = 1'bx;
`endif
    drive();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      u_log.control("cmd_ready", cmd_ready);
      u_log.control("cmd_copy_ready", cmd_copy_ready);
      u_log.control("cmd_wr_ready", cmd_wr_ready);
      u_log.control("cmd_cpl_valid", cmd_cpl_valid);
      u_log.control("axil_awready", axil_awready);
      u_log.control("axil_wready", axil_wready);
      u_log.control("axil_bvalid", axil_bvalid);
      u_log.control("axil_arready", axil_arready);
      u_log.control("axil_rvalid", axil_rvalid);
      u_log.control("dop0_valid", dop_valid[0]);
      u_log.control("dop1_valid", dop_valid[1]);
      u_log.control("dop2_valid", dop_valid[2]);
      u_log.control("dop3_valid", dop_valid[3]);
      u_log.control("cpl0_ready", cpl_ready[0]);
      u_log.control("cpl1_ready", cpl_ready[1]);
      u_log.control("cpl2_ready", cpl_ready[2]);
      u_log.control("cpl3_ready", cpl_ready[3]);
      u_log.control("cpi_ready", cpi_ready);
      u_log.control("cpo_valid", cpo_valid);
      u_log.data("cmd_cpl_data", 128'(cmd_cpl_data));
      u_log.data("axil_bresp", 128'(axil_bresp));
      u_log.data("axil_rdata", 128'(axil_rdata));
      u_log.data("axil_rresp", 128'(axil_rresp));
      u_log.data("dop0_data", dop_data[0]);
      u_log.data("dop1_data", dop_data[1]);
      u_log.data("dop2_data", dop_data[2]);
      u_log.data("dop3_data", dop_data[3]);
      u_log.data("cpo_data", cpo_data);
      u_log.data("cpo_tag", 128'(cpo_tag));
      u_log.data("cpo_page_end", 128'(cpo_page_end));
      u_log.data("cpo_page_good", 128'(cpo_page_good));
      u_log.data("scan_out", 128'(scan_out));
      u_log.next_cycle();
      drive();
    end
    if (u_log.report() != 0) begin
      $error("xcheck tarazed_sqe: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
