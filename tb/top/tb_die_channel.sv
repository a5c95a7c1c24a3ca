`timescale 1ns/1ps

module tb_die_channel #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dop_valid,
  output logic         dop_ready,
  input  logic [127:0] dop_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data
);

  import tb_sqe_pkg::*;
  import tb_sqe_scoreboard_pkg::*;

  typedef struct {
    longint      due;
    logic [31:0] data;
  } completion_t;

  completion_t waiting [$];
  bit presenting = 0;

  initial begin
    dop_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
  end

  function automatic logic [3:0] die_status(logic [127:0] d);
    logic [26:0] target;
    target = source_address(d[11:5], d[23:12], d[31:24]);
    if (d[3:0] == 4'd2 && fault_program.exists(int'(target))) begin
      return 4'(fault_program[int'(target)]);
    end
    if (!d[4] && fail_percent > 0 && chance(fail_percent)) begin
      return d[3:0] == 4'd1 ? 4'd2 : 4'd1;
    end
    return 4'd0;
  endfunction

  function automatic void accept(logic [127:0] d);
    completion_t c;
    int latency;
    logic [6:0] die;
    page_request_t page;
    die = d[11:5];
    latency = die_latency[die] > 0 ? die_latency[die] : rand_range(latency_min, latency_max);
    c.due = cycle + latency;
    c.data = {20'd0, die_status(d), 1'b0, die};
    waiting.push_back(c);
    if (d[4] && d[3:0] == 4'd1) begin
      page.source = source_address(die, d[23:12], d[31:24]);
      page.tag = {d[47:40], d[55:48]};
      page.ready_cycle = cycle + page_latency;
      page_queue.push_back(page);
    end
  endfunction

  initial forever begin
    @(posedge clk);
    #(period_ns * 0.1);

    // the channel side discards everything while reset is asserted
    if (rst_n !== 1'b1) begin
      dop_ready = 1'b0;
      cpl_valid = 1'b0;
      presenting = 0;
      waiting.delete();
      continue;
    end

    // die operations
    dop_ready = chance(dop_ready_percent) && !dop_blocked[SLICE];
    if (dop_valid === 1'b1 && dop_ready) begin
      note_dop(SLICE, dop_data, cycle);
      accept(dop_data);
    end

    // completions, earliest due first
    if (!presenting) begin
      int pick;
      pick = -1;
      for (int i = 0; i < waiting.size(); i++) begin
        if (waiting[i].due <= cycle && (pick < 0 || waiting[i].due < waiting[pick].due)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        cpl_data = waiting[pick].data;
        waiting.delete(pick);
        presenting = 1;
      end
    end
    cpl_valid = presenting;
    if (presenting && cpl_ready === 1'b1) begin
      note_die_completion(SLICE, cpl_data, cycle);
      presenting = 0;
    end
  end

endmodule
