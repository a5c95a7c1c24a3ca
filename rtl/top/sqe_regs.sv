module sqe_regs (
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        core_up,

  // AXI4-Lite
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // AXI domain reset, for the binding window
  output logic        axi_rst_n,

  // settings
  output logic        sens_enable,
  output logic        throttle_enable,
  output logic [5:0]  trim,
  output logic [9:0]  threshold1,
  output logic [9:0]  threshold2,
  output logic [9:0]  hysteresis,
  output logic [15:0] rate,

  // status and counters, read from clk
  input  logic        enable_seen,
  input  logic        fault,
  input  logic [1:0]  level,
  input  logic        code_valid,
  input  logic [9:0]  code,
  input  logic [31:0] commands,
  input  logic [31:0] holds,
  input  logic [31:0] throttle_cycles,
  input  logic [31:0] crc_errors,
  input  logic [31:0] decode_errors,

  // binding table window, a write and a read at a time
  output logic        table_write_req,
  output logic [7:0]  table_write_index,
  output logic [31:0] table_wdata,
  output logic [3:0]  table_strobe,
  input  logic        table_write_ack,
  output logic        table_read_req,
  output logic [7:0]  table_read_index,
  input  logic        table_read_ack,
  input  logic [31:0] table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5351_4501;

  // AXI reset follows the core reset; the core reset also holds this domain
  // directly, so that it stops accepting at the first axi_clk edge of a core reset
  logic run;

  always_ff @(posedge axi_clk) begin
    axi_rst_n <= core_rst_n && core_up;
  end

  assign run = axi_rst_n && core_rst_n;

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // write channel
  logic        aw_have;
  logic        w_have;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_table;
  logic        write_go;
  logic        write_bind;
  logic        write_local;
  logic        write_issue;
  logic        write_done;
  logic        aw_have_next;
  logic        w_have_next;

  assign write_go = aw_have && w_have && !axil_bvalid && !write_table;
  // the binding table merges partial words itself; no strobe writes nothing
  assign write_bind = (aw_addr[11:10] == 2'b01) && (aw_addr[1:0] == 2'b00) && (w_strb != 4'h0);
  assign write_local = write_go && !write_bind;
  assign write_issue = write_go && write_bind;
  assign write_done = write_local || (write_table && (table_write_req == table_write_ack));
  assign aw_have_next = (aw_have || (axil_awvalid && axil_awready)) && !write_done;
  assign w_have_next = (w_have || (axil_wvalid && axil_wready)) && !write_done;

  always_ff @(posedge axi_clk) begin
    if (!run) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      write_table <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      axil_awready <= !aw_have_next;
      axil_wready <= !w_have_next;
      if (write_done) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (write_issue) begin
        write_table <= 1'b1;
      end else if (table_write_req == table_write_ack) begin
        write_table <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_addr <= axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
  end

  // registers
  function automatic logic [15:0] merge(input logic [15:0] old, input logic [15:0] data, input logic [1:0] strobe);
    for (int b = 0; b < 2; b++) begin
      if (strobe[b]) begin
        old[8*b +: 8] = data[8*b +: 8];
      end
    end
    return old;
  endfunction

  logic [15:0] merged;

  always_comb begin
    case (aw_addr[11:2])
      10'h001: merged = merge({14'd0, throttle_enable, sens_enable}, w_data[15:0], w_strb[1:0]);
      10'h002: merged = merge({10'd0, trim}, w_data[15:0], w_strb[1:0]);
      10'h005: merged = merge({6'd0, threshold1}, w_data[15:0], w_strb[1:0]);
      10'h006: merged = merge({6'd0, threshold2}, w_data[15:0], w_strb[1:0]);
      10'h007: merged = merge({6'd0, hysteresis}, w_data[15:0], w_strb[1:0]);
      default: merged = merge(rate, w_data[15:0], w_strb[1:0]);
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!run) begin
      sens_enable <= 1'b0;
      throttle_enable <= 1'b0;
      trim <= 6'h20;
      threshold1 <= 10'h300;
      threshold2 <= 10'h380;
      hysteresis <= 10'h010;
      rate <= 16'd64;
    end else if (write_local && (aw_addr[1:0] == 2'b00)) begin
      case (aw_addr[11:2])
        10'h001: begin
          sens_enable <= merged[0];
          throttle_enable <= merged[1];
        end
        10'h002: trim <= merged[5:0];
        10'h005: threshold1 <= merged[9:0];
        10'h006: threshold2 <= merged[9:0];
        10'h007: hysteresis <= merged[9:0];
        10'h008: rate <= merged[15:0];
        default: begin
        end
      endcase
    end
  end

  // read channel
  logic        read_table;
  logic        ar_have;
  logic [11:0] ar_addr;
  logic        read_go;
  logic        read_bind;
  logic        read_local;
  logic        read_issue;
  logic        read_done;
  logic        ar_have_next;
  logic [31:0] read_value;

  assign read_go = ar_have && !axil_rvalid && !read_table;
  assign read_bind = (ar_addr[11:10] == 2'b01) && (ar_addr[1:0] == 2'b00);
  assign read_local = read_go && !read_bind;
  assign read_issue = read_go && read_bind;
  assign read_done = read_local || (read_table && (table_read_req == table_read_ack));
  assign ar_have_next = (ar_have || (axil_arvalid && axil_arready)) && !read_done;

  // unaligned addresses are unmapped
  always_comb begin
    read_value = 32'd0;
    if (ar_addr[1:0] == 2'b00) begin
      case (ar_addr[11:2])
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = {30'd0, throttle_enable, sens_enable};
        10'h002: read_value = {26'd0, trim};
        10'h003: read_value = {27'd0, code_valid, level, fault, enable_seen};
        10'h004: read_value = {22'd0, code};
        10'h005: read_value = {22'd0, threshold1};
        10'h006: read_value = {22'd0, threshold2};
        10'h007: read_value = {22'd0, hysteresis};
        10'h008: read_value = {16'd0, rate};
        10'h00C: read_value = commands;
        10'h00D: read_value = holds;
        10'h00E: read_value = throttle_cycles;
        10'h00F: read_value = crc_errors;
        10'h010: read_value = decode_errors;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!run) begin
      ar_have <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      read_table <= 1'b0;
    end else begin
      ar_have <= ar_have_next;
      axil_arready <= !ar_have_next;
      if (read_done) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
      if (read_issue) begin
        read_table <= 1'b1;
      end else if (table_read_req == table_read_ack) begin
        read_table <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_arvalid && axil_arready) begin
      ar_addr <= axil_araddr;
    end
    if (read_local) begin
      axil_rdata <= read_value;
    end else if (read_done) begin
      axil_rdata <= table_rdata;
    end
  end

  // binding table requests, a write and a read each on its own handshake
  always_ff @(posedge axi_clk) begin
    if (!run) begin
      table_write_req <= 1'b0;
      table_read_req <= 1'b0;
    end else begin
      if (write_issue) begin
        table_write_req <= !table_write_req;
      end
      if (read_issue) begin
        table_read_req <= !table_read_req;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_issue) begin
      table_write_index <= aw_addr[9:2];
      table_wdata <= w_data;
      table_strobe <= w_strb;
    end
    if (read_issue) begin
      table_read_index <= ar_addr[9:2];
    end
  end

endmodule
