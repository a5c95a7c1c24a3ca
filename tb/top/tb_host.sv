`timescale 1ns/1ps

module tb_host (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  output logic [7:0]   cmd_qid,
  input  logic         cmd_copy_ready,
  input  logic         cmd_wr_ready,
  output logic         cmd_cpl_ready
);

  import tb_sqe_pkg::*;
  import tb_sqe_scoreboard_pkg::*;

  command_t current;
  bit presenting = 0;
  bit in_body = 0;
  logic [127:0] body [$];

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_qid = '0;
    cmd_cpl_ready = 1'b0;
  end

  function automatic logic [127:0] first_beat(command_t c);
    logic [127:0] beat;
    if (c.kind == KIND_COPY) begin
      beat = copy_beat0[c.copy];
    end else begin
      beat = '0;
      beat[7:0] = c.opcode;
      beat[35:24] = c.block;
      beat[43:36] = c.page;
      beat[127:64] = c.addr;
    end
    beat[23:8] = c.cid;
    return beat;
  endfunction

  function automatic void load_body(int n);
    int beats;
    logic [127:0] beat;
    body.delete();
    body.push_back(copy_beat1[n]);
    beats = (copy_count[n] + 1) / 2;
    for (int j = 0; j < beats; j++) begin
      beat = '0;
      beat[26:0] = copy_entry[n][(2 * j) % 128];
      if (2 * j + 1 < copy_count[n]) begin
        beat[90:64] = copy_entry[n][(2 * j + 1) % 128];
      end else begin
        // the unused half of an odd list carries junk, which must be ignored
        beat[127:64] = {rand32(), rand32()};
      end
      body.push_back(beat);
    end
  endfunction

  // a gated command goes out only in a cycle in which its gate and cmd_ready
  // are both high, so it is taken at the end of that cycle
  function automatic bit gate_open(command_t c);
    if (cycle < c.not_before) begin
      return 1'b0;
    end
    case (c.gate)
      GATE_WR: return cmd_wr_ready === 1'b1 && cmd_ready === 1'b1;
      GATE_COPY: return cmd_copy_ready === 1'b1 && cmd_ready === 1'b1;
      GATE_PROBE: return probe_ok(c.qid) && cmd_ready === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.1);

    // reset: drop the stream, or keep the first beat when told to
    if (rst_n !== 1'b1) begin
      cmd_cpl_ready = 1'b0;
      body.delete();
      if (!(host_hold_in_reset && presenting && !in_body)) begin
        presenting = 0;
        in_body = 0;
        cmd_valid = 1'b0;
      end
      host_busy = presenting;
      continue;
    end

    cmd_cpl_ready = chance(cpl_ready_percent);

    // next beat
    if (!presenting) begin
      if (body.size() > 0) begin
        cmd_data = body.pop_front();
        presenting = 1;
        in_body = 1;
      end else if (!chance(host_gap_percent)) begin
        if (side_queue.size() > 0 && gate_open(side_queue[0])) begin
          current = side_queue.pop_front();
          presenting = 1;
        end else if (main_queue.size() > 0 && gate_open(main_queue[0])) begin
          current = main_queue.pop_front();
          presenting = 1;
        end
        if (presenting) begin
          in_body = 0;
          cmd_data = first_beat(current);
          cmd_qid = current.qid;
        end
      end
    end
    cmd_valid = presenting;
    host_busy = presenting || body.size() > 0;

    // handshake at the end of this cycle
    if (presenting && cmd_ready === 1'b1) begin
      if (!in_body) begin
        sent_wr_ready[key_of(current.qid, current.cid)] = cmd_wr_ready === 1'b1;
        sent_copy_ready[key_of(current.qid, current.cid)] = cmd_copy_ready === 1'b1;
        note_sent(current, cycle);
        if (current.kind == KIND_COPY) begin
          load_body(current.copy);
        end
      end else begin
        host_last_body = cycle;
      end
      presenting = 0;
      host_busy = body.size() > 0;
    end
  end

endmodule
