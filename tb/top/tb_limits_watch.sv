// bound into the top bench for run limits. It reads the router and slice 1 through hierarchical names
// into the RTL, which the top's gate simulation lacks, so the sign-off file lists leave it out.
module tb_limits_watch;

  import tb_sqe_pkg::*;
  import tb_sqe_scoreboard_pkg::*;

  wire [3:0]  router_pick_stream;
  wire [31:0] router_empty [4];

  for (genvar s = 0; s < 4; s++) begin : g_router_lane
    assign router_pick_stream[s] = dut.u_router.g_lane[s].pick_stream;
    for (genvar d = 0; d < 32; d++) begin : g_die
      assign router_empty[s][d] = dut.u_router.g_lane[s].die_state[d] == 2'd0;
    end
  end

  initial begin
    limits_watching = 1;
  end

  function automatic bit limits_matches(logic [127:0] image, int key);
    return key >= 0 && int'(key_of(image[sqe_pkg::DOP_TAG0_LSB +: 8], image[sqe_pkg::DOP_TAG1_LSB +: 16])) == key;
  endfunction

  // why the command at C2 did not leave in this cycle; a lost merge is no stop
  function automatic string router_stop();
    logic [1:0] lane;
    if (dut.u_router.c2_valid !== 1'b1 || dut.u_router.c2_take === 1'b1) begin
      return "";
    end
    lane = dut.u_router.c2_die[6:5];
    if (dut.u_router.c2_host === 1'b1) begin
      if (dut.u_router.direct[lane] !== 1'b1) begin
        return "a full hold queue";
      end
      if (router_pick_stream[lane] === 1'b1) begin
        return "a full C3 skid";
      end
      return "";
    end
    if (dut.u_router.copy_head === 1'b1) begin
      return "a copy waiting for admission";
    end
    if (dut.u_router.c2_beat === 1'b1) begin
      return "copy list beats";
    end
    return "an own completion waiting";
  endfunction

  function automatic void limits_note(int key, string broken);
    if (limits_broken[key] == "") begin
      limits_broken[key] = broken;
    end
  endfunction

  // the read of case C3 between the slice's port and its pick
  bit buffer_inside = 0;
  bit buffer_queued = 0;
  int buffer_die = 0;
  bit stop_last = 0;

  function automatic void limits_step();
    command_t c;
    string stop;
    bit at_c2;
    int slice;
    stop = router_stop();
    foreach (limits_watch[key]) begin
      if (!rec_state.exists(key) || rec_state[key] != REC_SENT) begin
        continue;
      end
      c = rec_command[key];
      slice = int'(c.die[6:5]);
      if (!limits_sent.exists(key)) begin
        limits_sent[key] = rec_sent[key];
        if (!router_empty[slice][c.die[4:0]]) begin
          limits_note(key, $sformatf("its die %0d was not empty when it was taken", c.die));
        end
      end
      if (cycle > limits_sent[key] && tb_tarazed_sqe.dop_ready[slice] !== 1'b1) begin
        limits_note(key, $sformatf("dop%0d_ready low in cycle %0d", slice, cycle));
      end
      if (c.opcode == OPC_PROGRAM && dut.level !== 2'd0) begin
        limits_note(key, $sformatf("a PROGRAM at throttle level %0d in cycle %0d", dut.level, cycle));
      end
      if (!limits_beyond_c2[key]) begin
        at_c2 = dut.u_router.c2_valid === 1'b1 && dut.u_router.c2_kind == 2'd0 &&
                int'(key_of(dut.u_router.c2_qid, dut.u_router.c2_data[sqe_pkg::CMD_CID_LSB +: 16])) == key;
        if (stop != "") begin
          limits_note(key, $sformatf("%s stopped C2 in cycle %0d", stop, cycle));
        end
        if (at_c2 && dut.u_router.push[slice] === 1'b1) begin
          limits_note(key, $sformatf("held in the hold queue of slice %0d in cycle %0d", slice, cycle));
        end
        if (at_c2 && dut.u_router.c2_take === 1'b1) begin
          limits_beyond_c2[key] = 1;
        end
      end
    end

    // throttle
    limits_level = int'(dut.level);
    if (dut.prog_stop === 1'b0 && stop_last) begin
      limits_fall = cycle;
    end
    stop_last = dut.prog_stop === 1'b1;
    if (dut.prog_grant === 1'b1) begin
      limits_grant = cycle;
    end

    // case C3, from the slice's port to the pick
    if (dut.u_slice1.req_valid === 1'b1 && dut.u_slice1.req_ready === 1'b1 &&
        limits_matches(dut.u_slice1.req_data, limits_buffer_key)) begin
      buffer_inside = 1;
    end
    if (buffer_inside && dut.u_slice1.command_write_full === 1'b1) begin
      if (buffer_queued) begin
        limits_buffer_pick_stops++;
      end else begin
        limits_buffer_entry_stops++;
      end
    end
    if (dut.u_slice1.u_queue.entry === 1'b1 && limits_matches(dut.u_slice1.command_data, limits_buffer_key)) begin
      buffer_queued = 1;
      buffer_die = int'(dut.u_slice1.command_data[sqe_pkg::DOP_DIE_LSB +: 5]);
    end
    if (buffer_queued && dut.u_slice1.u_sched.go === 1'b1 &&
        dut.u_slice1.u_sched.grant[buffer_die] === 1'b1) begin
      buffer_inside = 0;
      buffer_queued = 0;
    end

    // case C4
    if (limits_pick_key >= 0 && rec_state.exists(limits_pick_key) && rec_state[limits_pick_key] == REC_SENT) begin
      int index;
      bit asks;
      index = int'(rec_command[limits_pick_key].die[4:0]);
      asks = rec_command[limits_pick_key].opcode == OPC_READ ? dut.u_slice1.u_sched.read_request[index] :
                                                             dut.u_slice1.u_sched.other_request[index];
      if (asks && dut.u_slice1.u_sched.go === 1'b1 && dut.u_slice1.u_sched.grant[index] !== 1'b1) begin
        limits_pick_lost++;
        if (dut.u_slice1.u_sched.grant_program === 1'b1) begin
          limits_pick_lost_to_program++;
        end
      end
      // picked while another die was eligible that reads first would serve beside or ahead of it
      if (asks && dut.u_slice1.u_sched.go === 1'b1 && dut.u_slice1.u_sched.grant[index] === 1'b1 &&
          (((rec_command[limits_pick_key].opcode == OPC_READ ? dut.u_slice1.u_sched.read_asks :
             dut.u_slice1.u_sched.read_asks | dut.u_slice1.u_sched.other_asks) & ~dut.u_slice1.u_sched.grant) != '0)) begin
        limits_pick_passed++;
      end
    end

    // completions of slice 1
    if (tb_tarazed_sqe.cpl_valid[1] === 1'b1 && tb_tarazed_sqe.cpl_ready[1] === 1'b1 &&
        limits_cpl_at.exists(int'(tb_tarazed_sqe.cpl_data[1][6:0])) && limits_cpl_at[int'(tb_tarazed_sqe.cpl_data[1][6:0])] < 0) begin
      limits_cpl_at[int'(tb_tarazed_sqe.cpl_data[1][6:0])] = cycle;
    end

    // case F7
    if (limits_release_key >= 0) begin
      if (limits_release_ready < 0 && dut.u_router.g_lane[1].head_ready === 1'b1 &&
          limits_matches(dut.u_router.g_lane[1].head_image, limits_release_key)) begin
        limits_release_ready = cycle;
      end
      // the first cycle in which the erase stands as a rival against an on-time stream command
      if (limits_release_met < 0 && dut.u_router.g_lane[1].rival === 1'b1 && dut.u_router.g_lane[1].head_valid === 1'b1 &&
          limits_matches(dut.u_router.g_lane[1].head_image, limits_release_key) &&
          dut.u_router.direct[1] === 1'b1 && dut.u_router.c2_late !== 1'b1) begin
        limits_release_met = cycle;
        limits_release_met_busy = !router_empty[1][limits_release_die % 32];
      end
      if (dut.u_router.g_lane[1].pick_hold === 1'b1 && dut.u_router.g_lane[1].skid_ready === 1'b1 &&
          limits_matches(dut.u_router.g_lane[1].head_image, limits_release_key)) begin
        limits_release_win = cycle;
        limits_release_busy = !router_empty[1][limits_release_die % 32];
        limits_release_beat_stream = dut.u_router.direct[1] === 1'b1 && dut.u_router.c2_late !== 1'b1;
      end
      if (dut.u_slice1.u_queue.entry === 1'b1 && limits_matches(dut.u_slice1.command_data, limits_release_key)) begin
        limits_release_c5 = cycle;
        limits_release_bypass = dut.u_slice1.bypass_load === 1'b1;
      end
      if (limits_release_emptied < 0 && tb_tarazed_sqe.cpl_valid[1] === 1'b1 && tb_tarazed_sqe.cpl_ready[1] === 1'b1 &&
          int'(tb_tarazed_sqe.cpl_data[1][6:0]) == limits_release_die && rec_state.exists(limits_release_busy_key) &&
          rec_state[limits_release_busy_key] == REC_DIE_DONE) begin
        limits_release_emptied = cycle;
      end
    end

    if (trace && limits_trace) begin
      $display("cycle %0d: c2 %b cid %0d late %b take %b | lane1 rival %b stream %b hold %b copy %b | s1 c4 %b cid %0d die %0d ready %b | c5 entry %b bypass %b completion %b die %0d | buffer %b | pick %b die %0d class %s | issue %b die %0d memory %b",
               cycle, dut.u_router.c2_valid, dut.u_router.c2_data[sqe_pkg::CMD_CID_LSB +: 16], dut.u_router.c2_late,
               dut.u_router.c2_take, dut.u_router.g_lane[1].rival,
               dut.u_router.g_lane[1].pick_stream, dut.u_router.g_lane[1].pick_hold, dut.u_router.g_lane[1].pick_copy,
               dut.u_slice1.command_valid, dut.u_slice1.command_data[sqe_pkg::DOP_TAG1_LSB +: 16],
               dut.u_slice1.command_data[sqe_pkg::DOP_DIE_LSB +: 5], dut.u_slice1.command_ready, dut.u_slice1.u_queue.entry,
               dut.u_slice1.bypass_load, dut.u_slice1.retire_valid, dut.u_slice1.completion_data[4:0],
               dut.u_slice1.u_command_port.entry_valid, dut.u_slice1.u_sched.go, dut.u_slice1.u_sched.grant_die,
               dut.u_slice1.u_sched.any_read ? "read" : (dut.u_slice1.u_sched.grant_program ? "program" : "other"),
               dut.u_slice1.issue_valid, dut.u_slice1.issue_die, dut.u_slice1.u_command_port.ram_read);
    end
  endfunction

  initial forever begin
    @(posedge tb_tarazed_sqe.clk);
    #(period_ns * 0.3);
    if (tb_tarazed_sqe.rst_n === 1'b1 && !tb_tarazed_sqe.reset_low) begin
      limits_step();
    end
  end

endmodule

bind tb_tarazed_sqe tb_limits_watch u_limits_watch ();
