`timescale 1ns/1ps

module tb_copy_channel (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cpi_valid,
  input  logic         cpi_ready,
  output logic [127:0] cpi_data,
  output logic [15:0]  cpi_tag,
  output logic         cpi_sector_end,
  output logic [31:0]  cpi_crc,
  output logic         cpi_page_end,
  output logic [1:0]   cpi_dec_status,
  input  logic         cpo_valid,
  output logic         cpo_ready,
  input  logic [127:0] cpo_data,
  input  logic [15:0]  cpo_tag,
  input  logic         cpo_page_end,
  input  logic         cpo_page_good
);

  import tb_sqe_pkg::*;
  import tb_sqe_scoreboard_pkg::*;

  page_request_t page;
  bit active = 0;
  bit presenting = 0;
  int word = 0;
  logic [31:0] crc_state = 32'hFFFF_FFFF;
  logic [1:0] page_status = 2'd0;

  initial begin
    cpi_valid = 1'b0;
    cpi_data = '0;
    cpi_tag = '0;
    cpi_sector_end = 1'b0;
    cpi_crc = '0;
    cpi_page_end = 1'b0;
    cpi_dec_status = '0;
    cpo_ready = 1'b0;
  end

  function automatic void next_word();
    logic [127:0] data;
    int sector;
    data = page_word(page.source, word);
    crc_state = crc_word(crc_state, data);
    cpi_data = data;
    cpi_tag = page.tag;
    cpi_sector_end = (word % SECTOR_WORDS) == SECTOR_WORDS - 1;
    cpi_page_end = word == PAGE_WORDS - 1;
    cpi_crc = '0;
    cpi_dec_status = '0;
    if (cpi_sector_end) begin
      sector = word / SECTOR_WORDS;
      cpi_crc = crc_state ^ 32'hFFFF_FFFF;
      if (fault_crc_sector.exists(int'(page.source)) && fault_crc_sector[int'(page.source)] == sector) begin
        cpi_crc = cpi_crc ^ 32'h0000_0100;
      end
      crc_state = 32'hFFFF_FFFF;
    end
    if (cpi_page_end) begin
      cpi_dec_status = page_status;
    end
  endfunction

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.1);

    if (rst_n !== 1'b1) begin
      cpi_valid = 1'b0;
      cpo_ready = 1'b0;
      active = 0;
      presenting = 0;
      page_queue.delete();
      continue;
    end

    // copy data out
    cpo_ready = chance(cpo_ready_percent);
    if (cpo_valid === 1'b1 && cpo_ready) begin
      note_copy_out(cpo_data, cpo_tag, cpo_page_end, cpo_page_good, cycle);
    end

    // source pages in the order of their reads
    if (!presenting) begin
      if (!active && page_queue.size() > 0 && page_queue[0].ready_cycle <= cycle) begin
        page = page_queue.pop_front();
        active = 1;
        word = 0;
        crc_state = 32'hFFFF_FFFF;
        page_status = 2'd0;
        if (fault_decode.exists(int'(page.source))) begin
          page_status = 2'(fault_decode[int'(page.source)]);
        end else if (chance(corrected_percent)) begin
          page_status = 2'd1;
        end
      end
      if (active && !chance(cpi_gap_percent)) begin
        next_word();
        presenting = 1;
      end
    end
    cpi_valid = presenting;
    if (presenting && cpi_ready === 1'b1) begin
      note_copy_in(cpi_tag, cycle);
      presenting = 0;
      word++;
      if (word == PAGE_WORDS) begin
        active = 0;
      end
    end
  end

endmodule
