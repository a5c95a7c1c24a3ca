module sqe_copy_context
  import sqe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_open,
  input  logic            alloc_valid,
  input  logic [15:0]     alloc_cid,
  input  logic [7:0]      alloc_count,
  input  logic [6:0]      alloc_die,
  input  logic [11:0]     alloc_block,
  input  logic [7:0]      alloc_page,
  input  logic [7:0]      alloc_copy,
  input  logic [7:0]      alloc_qid,
  output logic            slot_available,
  output logic [1:0]      slot_next,
  input  logic            range_fail,
  input  logic [1:0]      range_slot,
  input  logic            bad_entry,
  input  logic            walk_done,
  input  logic [1:0]      walk_slot,
  input  logic            read_issue,
  input  logic            ingest_fail,
  input  logic            ingest_fail_decode,
  input  logic [1:0]      ingest_fail_slot,
  input  logic [6:0]      ingest_fail_index,
  input  logic            drain_fail,
  input  logic [1:0]      drain_fail_slot,
  input  logic [6:0]      drain_fail_index,
  input  logic            ingest_sector_fail,
  input  logic            ingest_decode_fail,
  input  logic            drain_sector_fail,
  input  logic            drop_valid,
  input  logic [1:0]      drop_slot,
  input  logic            page_done,
  input  logic            page_good,
  input  logic [1:0]      page_slot,
  input  logic            opc_valid,
  output logic            opc_ready,
  input  logic [7:0]      opc_copy,
  input  logic [3:0]      opc_status,
  input  logic [2:0]      opc_op,
  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic [63:0]     rsp_data,
  output logic [7:0]      rsp_copy,
  output logic            crc_err,
  output logic            dec_err,
  output logic [3:0]      slot_valid,
  output logic [3:0]      slot_stop,
  output logic [3:0][7:0] slot_count,
  output logic [3:0][7:0] slot_copy,
  output logic [3:0][6:0] slot_die,
  output logic [3:0][11:0] slot_block,
  output logic [3:0][7:0] slot_page,
  output logic [3:0][7:0] slot_fail_index,
  output logic            active,
  output logic            busy
);

  // fail index of a copy with no failed page
  localparam logic [7:0] NO_FAIL = 8'd128;

  logic [3:0][7:0]  qid;
  logic [3:0][15:0] cid;
  logic [3:0]       walked;
  logic [3:0][8:0]  outstanding;
  logic [3:0][2:0]  pages;
  logic [3:0]       range_error;
  logic [3:0]       fail_decode;
  logic [3:0]       program_error;

  logic       completion_valid;
  logic [7:0] completion_copy;
  logic [3:0] completion_status;
  logic [2:0] completion_op;
  logic [3:0] completion_hit;

  logic [3:0] ingest_hit;
  logic [3:0] drain_hit;

  logic [3:0] done;
  logic       retire;
  logic [1:0] retire_slot;
  logic [3:0] retire_status;
  logic [1:0] crc_backlog;
  logic [2:0] crc_events;

  // free slot
  always_comb begin
    slot_available = 1'b0;
    slot_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        slot_available = 1'b1;
        slot_next = 2'(s);
      end
    end
  end

  // completion input flops
  assign opc_ready = port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= opc_valid && port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (opc_valid && port_open) begin
      completion_copy <= opc_copy;
      completion_status <= opc_status;
      completion_op <= opc_op;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      completion_hit[s] = completion_valid && slot_valid[s] && (slot_copy[s] == completion_copy);
    end
  end

  // page failures that come before the copy's earlier first failure in list order
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ingest_hit[s] = ingest_fail && (ingest_fail_slot == 2'(s)) && ({1'b0, ingest_fail_index} < slot_fail_index[s]);
      drain_hit[s] = drain_fail && (drain_fail_slot == 2'(s)) && ({1'b0, drain_fail_index} < slot_fail_index[s])
                     && !(ingest_hit[s] && (ingest_fail_index < drain_fail_index));
    end
  end

  // copy state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (alloc_valid && (slot_next == 2'(s))) begin
        slot_copy[s] <= alloc_copy;
        qid[s] <= alloc_qid;
        cid[s] <= alloc_cid;
        slot_count[s] <= alloc_count;
        slot_die[s] <= alloc_die;
        slot_block[s] <= alloc_block;
        slot_page[s] <= alloc_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        walked[s] <= 1'b0;
        outstanding[s] <= 9'd0;
        pages[s] <= 3'd0;
        range_error[s] <= 1'b0;
        slot_fail_index[s] <= NO_FAIL;
        fail_decode[s] <= 1'b0;
        program_error[s] <= 1'b0;
        slot_stop[s] <= 1'b0;
      end else if (alloc_valid && (slot_next == 2'(s))) begin
        slot_valid[s] <= 1'b1;
        walked[s] <= 1'b0;
        outstanding[s] <= 9'd0;
        pages[s] <= 3'd0;
        range_error[s] <= 1'b0;
        slot_fail_index[s] <= NO_FAIL;
        fail_decode[s] <= 1'b0;
        program_error[s] <= 1'b0;
        slot_stop[s] <= 1'b0;
      end else begin
        if (retire && (retire_slot == 2'(s))) begin
          slot_valid[s] <= 1'b0;
        end
        if (walk_done && (walk_slot == 2'(s))) begin
          walked[s] <= 1'b1;
        end
        outstanding[s] <= outstanding[s]
                          + ((read_issue && (walk_slot == 2'(s))) ? 9'd1 : 9'd0)
                          + ((page_done && page_good && (page_slot == 2'(s))) ? 9'd1 : 9'd0)
                          - (completion_hit[s] ? 9'd1 : 9'd0);
        pages[s] <= pages[s]
                    + ((read_issue && (walk_slot == 2'(s))) ? 3'd1 : 3'd0)
                    - ((drop_valid && (drop_slot == 2'(s))) ? 3'd1 : 3'd0)
                    - ((page_done && (page_slot == 2'(s))) ? 3'd1 : 3'd0);
        if (range_fail && (range_slot == 2'(s))) begin
          range_error[s] <= 1'b1;
        end
        if (ingest_hit[s]) begin
          slot_fail_index[s] <= {1'b0, ingest_fail_index};
          fail_decode[s] <= ingest_fail_decode;
        end
        if (drain_hit[s]) begin
          slot_fail_index[s] <= {1'b0, drain_fail_index};
          fail_decode[s] <= 1'b0;
        end
        // a failed destination program does not stop the copy, and a read's die status is not used
        if (completion_hit[s] && (completion_status != 4'd0) && (completion_op == DOP_PROGRAM[2:0])) begin
          program_error[s] <= 1'b1;
        end
        if ((bad_entry && (walk_slot == 2'(s))) || ingest_hit[s] || drain_hit[s]) begin
          slot_stop[s] <= 1'b1;
        end
      end
    end
  end

  // retire
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      done[s] = slot_valid[s] && walked[s] && (outstanding[s] == 9'd0) && (pages[s] == 3'd0);
    end
  end

  always_comb begin
    retire_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (done[s]) begin
        retire_slot = 2'(s);
      end
    end
  end

  assign retire = !rsp_valid && (|done);

  always_comb begin
    if (range_error[retire_slot]) begin
      retire_status = ST_COPY_RANGE;
    end else if (slot_fail_index[retire_slot] != NO_FAIL) begin
      retire_status = fail_decode[retire_slot] ? ST_COPY_DECODE : ST_COPY_CRC;
    end else if (program_error[retire_slot]) begin
      retire_status = ST_COPY_PROGRAM;
    end else begin
      retire_status = ST_SUCCESS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (retire) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      rsp_data <= 64'(cid[retire_slot])
                  | (64'(qid[retire_slot]) << CPL_QID_LSB)
                  | (64'(retire_status) << CPL_STATUS_LSB)
                  | (64'(slot_die[retire_slot]) << CPL_DIE_LSB);
      rsp_copy <= slot_copy[retire_slot];
    end
  end

  // error pulses, one per failed sector or uncorrectable page
  assign crc_events = {1'b0, crc_backlog}
                      + (ingest_sector_fail ? 3'd1 : 3'd0)
                      + (drain_sector_fail ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_err <= 1'b0;
      dec_err <= 1'b0;
      crc_backlog <= 2'd0;
    end else begin
      crc_err <= crc_events != 3'd0;
      dec_err <= ingest_decode_fail;
      crc_backlog <= (crc_events != 3'd0) ? 2'(crc_events - 3'd1) : 2'd0;
    end
  end

  assign active = |slot_valid;
  assign busy = completion_valid || rsp_valid;

endmodule
