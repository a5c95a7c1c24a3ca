module sqe_copy_ingest
  import sqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_open,
  input  logic                  cpi_valid,
  output logic                  cpi_ready,
  input  logic [127:0]          cpi_data,
  input  logic [15:0]           cpi_tag,
  input  logic [31:0]           cpi_crc,
  input  logic                  cpi_uncorrectable,
  input  logic [3:0]            slot_valid,
  input  logic [3:0][7:0]       slot_copy,
  output logic                  fill_request,
  input  logic                  fill_grant,
  output logic [10:0]           fill_address,
  output logic [127:0]          fill_data,
  input  logic                  drain_active,
  input  logic                  drain_buffer,
  input  logic [9:0]            drain_word,
  input  logic                  release_valid,
  output logic [1:0]            page_loaded,
  output logic [1:0]            page_checked,
  output logic [1:0]            page_good,
  output logic [1:0]            page_known,
  output logic [1:0][15:0]      page_tag,
  output logic [1:0][1:0]       page_slot,
  output logic [1:0][6:0]       page_index,
  output logic [1:0][3:0][31:0] page_crc,
  output logic                  sector_fail,
  output logic                  decode_fail,
  output logic                  page_fail,
  output logic                  page_fail_decode,
  output logic [1:0]            fail_slot,
  output logic [6:0]            fail_index,
  output logic                  busy
);

  localparam int WORD_BITS = 128 + 16 + 32 + 1;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  logic         word_valid;
  logic [127:0] word_data;
  logic [15:0]  word_tag;
  logic [31:0]  word_crc;
  logic         word_uncorrectable;
  logic         skid_ready;

  logic [3:0] tag_hit;
  logic       tag_known;
  logic [1:0] tag_slot;

  logic [9:0] fill_word;
  logic       fill_buffer;
  logic       page_start;
  logic       blocked;
  logic       sector_last;
  logic       page_last;

  logic            check_valid;
  logic [3:0][31:0] check_lanes;
  logic            check_first;
  logic            check_last;
  logic            check_page_first;
  logic            check_page_last;
  logic [31:0]     check_crc;
  logic            check_decode_bad;
  logic            check_buffer;
  logic [1:0]      check_slot;
  logic            check_known;
  logic [6:0]      check_index;

  logic [3:0][31:0] word_lanes;
  logic [31:0]      crc_state;
  logic [31:0]      crc_next;
  logic             sector_match;
  logic             page_ok;
  logic             page_ok_next;

  // input skid, registered ready
  sqe_skid #(.WIDTH(WORD_BITS)) u_word_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cpi_valid && port_open),
    .in_ready(skid_ready),
    .in_data({cpi_uncorrectable, cpi_crc, cpi_tag, cpi_data}),
    .out_valid(word_valid),
    .out_ready(fill_grant),
    .out_data({word_uncorrectable, word_crc, word_tag, word_data})
  );

  assign cpi_ready = skid_ready && port_open;

  // copy of each page from its tag, because pages of different dies may return out of request order
  always_comb begin
    tag_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      tag_hit[s] = slot_valid[s] && (slot_copy[s] == word_tag[15:8]);
      if (tag_hit[s]) begin
        tag_slot = 2'(s);
      end
    end
  end

  assign tag_known = |tag_hit;

  // fill request, never ahead of the drain in one buffer
  assign page_start = fill_word == 10'd0;
  assign sector_last = fill_word[7:0] == 8'hFF;
  assign page_last = fill_word == 10'h3FF;
  assign blocked = page_loaded[fill_buffer]
                   || (drain_active && (drain_buffer == fill_buffer) && (fill_word >= drain_word));
  assign fill_request = word_valid && !blocked;
  assign fill_address = {fill_buffer, fill_word};
  assign fill_data = word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= 10'd0;
      fill_buffer <= 1'b0;
    end else if (fill_grant) begin
      fill_word <= fill_word + 10'd1;
      if (page_last) begin
        fill_buffer <= !fill_buffer;
      end
    end
  end

  // page records per buffer
  always_ff @(posedge clk) begin
    if (fill_grant && page_start) begin
      page_tag[fill_buffer] <= word_tag;
      page_slot[fill_buffer] <= tag_slot;
      page_index[fill_buffer] <= word_tag[6:0];
    end
    if (fill_grant && sector_last) begin
      page_crc[fill_buffer][fill_word[9:8]] <= word_crc;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        page_loaded[b] <= 1'b0;
        page_checked[b] <= 1'b0;
        page_good[b] <= 1'b0;
        page_known[b] <= 1'b0;
      end else begin
        if (fill_grant && page_start && (fill_buffer == 1'(b))) begin
          page_known[b] <= tag_known;
        end
        if (fill_grant && page_last && (fill_buffer == 1'(b))) begin
          page_loaded[b] <= 1'b1;
        end
        if (check_valid && check_page_last && (check_buffer == 1'(b))) begin
          page_checked[b] <= 1'b1;
          page_good[b] <= page_ok_next && !check_decode_bad && check_known;
        end
        if (release_valid && (drain_buffer == 1'(b))) begin
          page_loaded[b] <= 1'b0;
          page_checked[b] <= 1'b0;
        end
      end
    end
  end

  // crc lane partials
  sqe_copy_crc_lanes u_lanes (
    .data(word_data),
    .lanes(word_lanes)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      check_lanes <= word_lanes;
      check_first <= fill_word[7:0] == 8'h00;
      check_last <= sector_last;
      check_page_first <= page_start;
      check_page_last <= page_last;
      check_crc <= word_crc;
      check_decode_bad <= word_uncorrectable;
      check_buffer <= fill_buffer;
      check_slot <= page_start ? tag_slot : page_slot[fill_buffer];
      check_known <= page_start ? tag_known : page_known[fill_buffer];
      check_index <= page_start ? word_tag[6:0] : page_index[fill_buffer];
    end
  end

  // sector crc and page verdict
  sqe_copy_crc_fold u_fold (
    .state(check_first ? CRC_INIT : crc_state),
    .lanes(check_lanes),
    .next(crc_next)
  );

  assign sector_match = crc_next == ~check_crc;
  assign page_ok_next = (check_page_first || page_ok) && (!check_last || sector_match);

  always_ff @(posedge clk) begin
    if (check_valid) begin
      crc_state <= crc_next;
      page_ok <= page_ok_next;
    end
  end

  // counts take every arriving page, the copy only its own failed pages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_fail <= 1'b0;
      decode_fail <= 1'b0;
      page_fail <= 1'b0;
    end else begin
      sector_fail <= check_valid && check_last && !sector_match;
      decode_fail <= check_valid && check_page_last && check_decode_bad;
      page_fail <= check_valid && check_page_last && check_known && (check_decode_bad || !page_ok_next);
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      page_fail_decode <= check_decode_bad;
      fail_slot <= check_slot;
      fail_index <= check_index;
    end
  end

  assign busy = word_valid || (fill_word != 10'd0) || check_valid || sector_fail || decode_fail || page_fail;

endmodule
