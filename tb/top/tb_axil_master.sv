`timescale 1ns/1ps

module tb_axil_master #(
  parameter int LATENCY_LIMIT = 32
) (
  input  logic        axi_clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import tb_sqe_pkg::*;

  axi_request_t request;
  bit busy = 0;
  bit address_done = 0;
  bit data_done = 0;
  longint start = 0;
  bit restart = 0;

  // a write may carry a read of its own, on the read channel at the same time
  int edges = 0;
  bit read_address_done = 0;
  bit write_answered = 0;
  bit read_answered = 0;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  logic [1:0] write_resp;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = 4'hF;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic void finish(int how, logic [31:0] data, logic [1:0] resp);
    int latency;
    latency = int'(cycle - start);
    axi_done[request.id] = how;
    axi_rdata[request.id] = data;
    axi_resp[request.id] = resp;
    axi_latency[request.id] = latency;
    if (how == 1) begin
      if (latency > axi_latency_max) begin
        axi_latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("axi access to %h answered after %0d clk cycles (limit %0d)", request.addr, latency,
                       LATENCY_LIMIT));
      end
    end
    busy = 0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endfunction

  initial forever begin
    @(posedge axi_clk);
    #(period_ns * 0.1);

    // reset: a transaction already taken gets no answer; one not yet taken
    // may wait through reset for the first cycle after it
    if (rst_n !== 1'b1) begin
      bready = 1'b0;
      rready = 1'b0;
      if (busy && (address_done || data_done || read_address_done || !axi_hold_in_reset)) begin
        finish(2, '0, 2'd0);
        axi_aborted++;
      end
      restart = busy;
      axi_busy = busy;
      continue;
    end

    bready = 1'b1;
    rready = 1'b1;
    if (restart) begin
      start = cycle;
      restart = 0;
    end

    if (!busy && (bvalid === 1'b1 || rvalid === 1'b1)) begin
      fail("axi response with no request outstanding");
    end

    if (!busy && axi_queue.size() > 0) begin
      request = axi_queue.pop_front();
      if (trace) begin
        $display("cycle %0d: axi %s %h", cycle, request.write ? "write" : "read", request.addr);
      end
      busy = 1;
      address_done = 0;
      data_done = 0;
      read_address_done = 0;
      write_answered = 0;
      read_answered = 0;
      edges = 0;
      start = cycle;
      awaddr = request.addr;
      araddr = request.write && request.with_read ? request.read_addr : request.addr;
      wdata = request.data;
      wstrb = ~request.skip_bytes;
    end
    axi_busy = busy;

    // one transaction at a time, address and data together unless a request
    // delays one of them, and a read along with a write when asked
    if (busy && request.write) begin
      if (rvalid === 1'b1 && !(request.with_read && read_address_done && !read_answered)) begin
        fail("axi read data during a write");
      end
      if (!write_answered) begin
        if (bvalid === 1'b1) begin
          if (!address_done || !data_done) begin
            fail("axi write response before its address and data were taken");
          end
          write_answered = 1;
          write_resp = bresp;
        end else begin
          awvalid = !address_done && edges >= request.address_delay;
          wvalid = !data_done && edges >= request.data_delay;
          if (awvalid && awready === 1'b1) begin
            address_done = 1;
          end
          if (wvalid && wready === 1'b1) begin
            data_done = 1;
          end
        end
      end
      if (request.with_read && !read_answered) begin
        if (rvalid === 1'b1) begin
          if (!read_address_done) begin
            fail("axi read data before its address was taken");
          end
          read_answered = 1;
          read_data = rdata;
          read_resp = rresp;
        end else begin
          arvalid = !read_address_done && edges >= request.read_delay;
          if (arvalid && arready === 1'b1) begin
            read_address_done = 1;
          end
        end
      end
      edges++;
      if (write_answered && !request.with_read) begin
        finish(1, '0, write_resp);
      end else if (write_answered && read_answered) begin
        finish(1, read_data, write_resp | read_resp);
      end
    end else if (busy) begin
      if (bvalid === 1'b1) begin
        fail("axi write response during a read");
      end
      if (rvalid === 1'b1) begin
        if (!address_done) begin
          fail("axi read data before its address was taken");
        end
        finish(1, rdata, rresp);
      end else begin
        arvalid = !address_done;
        if (arvalid && arready === 1'b1) begin
          address_done = 1;
        end
      end
    end
  end

endmodule
