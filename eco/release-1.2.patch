diff --git a/rtl/top/sqe_router.sv b/rtl/top/sqe_router.sv
index 4142a20..3e19087 100644
--- a/rtl/top/sqe_router.sv
+++ b/rtl/top/sqe_router.sv
@@ -75,7 +75,10 @@ module sqe_router #(
 
   // counter events
   output logic                   command_event,
-  output logic                   hold_event
+  output logic                   hold_event,
+
+  // a READ in a hold queue, or at C2 for a slice whose hold queue is full, for the throttle's level 2
+  output logic                   read_held
 );
 
   import sqe_pkg::*;
@@ -311,6 +314,7 @@ module sqe_router #(
   logic [3:0] stream_lane;
   logic [3:0] direct;
   logic [3:0] lane_writes;
+  logic [3:0] lane_reads;
   logic [2:0] hold_count [4];
   logic       hazard;
 
@@ -457,6 +461,8 @@ module sqe_router #(
       .has_write(lane_writes[s])
     );
 
+    assign lane_reads[s] = |(held_valid & ~held_write) || (stream && c2_read && full);
+
     sqe_occupancy u_occupancy (
       .clk(clk),
       .rst_n(rst_n),
@@ -484,6 +490,7 @@ module sqe_router #(
   end
 
   assign hold_writes = |lane_writes;
+  assign read_held = |lane_reads;
 
   // C2 outcome
   always_comb begin
diff --git a/rtl/top/sqe_throttle.sv b/rtl/top/sqe_throttle.sv
index 54ac21d..9c7ce38 100644
--- a/rtl/top/sqe_throttle.sv
+++ b/rtl/top/sqe_throttle.sv
@@ -11,6 +11,7 @@ module sqe_throttle (
   input  logic [9:0]  threshold2,
   input  logic [9:0]  hysteresis,
   input  logic [15:0] rate,
+  input  logic        read_held,
   output logic [1:0]  level,
   output logic        prog_grant,
   output logic        prog_stop
@@ -61,21 +62,37 @@ module sqe_throttle (
   end
 
   // level in force
+  logic [1:0] level_next;
+
+  always_comb begin
+    if (!throttle_enable) begin
+      level_next = 2'd0;
+    end else if (!enable_seen || fault || !code_valid) begin
+      level_next = 2'd1;
+    end else begin
+      level_next = thermal;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst_n || !throttle_enable) begin
+    if (!rst_n) begin
       level <= 2'd0;
-    end else if (!enable_seen || fault || !code_valid) begin
-      level <= 2'd1;
     end else begin
-      level <= thermal;
+      level <= level_next;
     end
   end
 
-  // grants every rate cycles at level 1; held at level 0
+  // grants every rate cycles at level 1, and at level 2 while a READ is held;
+  // held at level 0. The count restarts with each new level and no pulse
+  // comes in the cycle of a change, so the first grant of a level comes rate
+  // cycles after it begins.
   logic [15:0] interval;
+  logic        granting;
+
+  assign granting = (level == 2'd1) || ((level == 2'd2) && read_held);
 
   always_ff @(posedge clk) begin
-    if (!rst_n || (level != 2'd1)) begin
+    if (!rst_n || !granting || (level_next != level)) begin
       interval <= 16'd1;
     end else if (interval >= rate) begin
       interval <= 16'd1;
@@ -89,8 +106,8 @@ module sqe_throttle (
       prog_grant <= 1'b0;
       prog_stop <= 1'b0;
     end else begin
-      prog_grant <= (level == 2'd0) || ((level == 2'd1) && (interval >= rate));
-      prog_stop <= (level == 2'd2);
+      prog_grant <= (level == 2'd0) || (granting && (interval >= rate) && (level_next == level));
+      prog_stop <= (level == 2'd2) && !read_held;
     end
   end
 
diff --git a/rtl/top/tarazed_sqe.sv b/rtl/top/tarazed_sqe.sv
index 486788c..162b6a9 100644
--- a/rtl/top/tarazed_sqe.sv
+++ b/rtl/top/tarazed_sqe.sv
@@ -282,6 +282,7 @@ module tarazed_sqe #(
   logic [38:0]  own_data;
   logic         command_event;
   logic         hold_event;
+  logic         read_held;
 
   sqe_router #(.HAZ_ENTRIES(HAZ_ENTRIES)) u_router (
     .clk(clk),
@@ -342,7 +343,8 @@ module tarazed_sqe #(
     .cmd_copy_ready(cmd_copy_ready),
     .cmd_wr_ready(cmd_wr_ready),
     .command_event(command_event),
-    .hold_event(hold_event)
+    .hold_event(hold_event),
+    .read_held(read_held)
   );
 
   // completions
@@ -528,6 +530,7 @@ module tarazed_sqe #(
     .threshold2(threshold2),
     .hysteresis(hysteresis),
     .rate(rate),
+    .read_held(read_held),
     .level(level),
     .prog_grant(prog_grant),
     .prog_stop(prog_stop)
diff --git a/tb/top/tb_sqe_scoreboard_pkg.sv b/tb/top/tb_sqe_scoreboard_pkg.sv
index 56b1c59..0132c20 100644
--- a/tb/top/tb_sqe_scoreboard_pkg.sv
+++ b/tb/top/tb_sqe_scoreboard_pkg.sv
@@ -51,6 +51,11 @@ package tb_sqe_scoreboard_pkg;
   int program_count [4];
   int program_total = 0;
   int read_total = 0;
+  int level2_programs [4];
+
+  // host reads taken and not yet issued, and the last cycle in which one issued
+  int reads_waiting = 0;
+  longint last_read_issue = -1000;
 
   // copies
   int copy_total = 0;
@@ -99,6 +104,7 @@ package tb_sqe_scoreboard_pkg;
     rec_sent.delete();
     rec_die_status.delete();
     outstanding = 0;
+    reads_waiting = 0;
     for (int d = 0; d < 128; d++) begin
       die_busy[d] = 0;
       die_order[d].delete();
@@ -135,6 +141,7 @@ package tb_sqe_scoreboard_pkg;
     for (int s = 0; s < 4; s++) begin
       probe_count[s] = 0;
       program_count[s] = 0;
+      level2_programs[s] = 0;
     end
     copy_total = 0;
     scoreboard_clear();
@@ -377,6 +384,9 @@ package tb_sqe_scoreboard_pkg;
       if (c.opcode != OPC_PROGRAM) begin
         slice_pending_other[c.die[6:5]]++;
       end
+      if (c.opcode == OPC_READ) begin
+        reads_waiting++;
+      end
     end
     if (c.kind == KIND_COPY) begin
       copy_sent[c.copy] = at;
@@ -407,12 +417,18 @@ package tb_sqe_scoreboard_pkg;
     program_times[slice].push_back(at);
     program_count[slice]++;
     program_total++;
+    // at level 2 a program needs a held read, seen here as a host read not yet issued. One issued in the
+    // previous cycle still counts, for the cycle of slack that the rule allows.
     if (throttle_mode == 2) begin
-      fail($sformatf("slice %0d issued a program at throttle level 2", slice));
+      level2_programs[slice]++;
+      if (reads_waiting == 0 && at - last_read_issue > 1) begin
+        fail($sformatf("slice %0d issued a program at throttle level 2 with no host read waiting", slice));
+      end
     end
-    if (throttle_mode == 1 && program_history[slice][0] >= 0 && at - program_history[slice][0] < throttle_rate) begin
-      fail($sformatf("slice %0d issued three programs within %0d cycles at level 1 (cycles %0d, %0d, %0d)",
-                     slice, throttle_rate, program_history[slice][0], program_history[slice][1], at));
+    if ((throttle_mode == 1 || throttle_mode == 2) && program_history[slice][0] >= 0 &&
+        at - program_history[slice][0] < throttle_rate) begin
+      fail($sformatf("slice %0d issued three programs within %0d cycles at level %0d (cycles %0d, %0d, %0d)",
+                     slice, throttle_rate, throttle_mode, program_history[slice][0], program_history[slice][1], at));
     end
     program_history[slice][0] = program_history[slice][1];
     program_history[slice][1] = at;
@@ -534,6 +550,10 @@ package tb_sqe_scoreboard_pkg;
       if (c.opcode != OPC_PROGRAM) begin
         slice_pending_other[c.die[6:5]]--;
       end
+      if (c.opcode == OPC_READ) begin
+        reads_waiting--;
+        last_read_issue = at;
+      end
       latency = int'(at - rec_sent[key]);
       if (c.probe) begin
         probe_count[slice]++;
diff --git a/tb/top/tb_tarazed_sqe.sv b/tb/top/tb_tarazed_sqe.sv
index 7ddc934..6e89633 100644
--- a/tb/top/tb_tarazed_sqe.sv
+++ b/tb/top/tb_tarazed_sqe.sv
@@ -379,6 +379,25 @@ module tb_tarazed_sqe;
     end
   end
 
+  // longest stretch of cmd_ready low while the host has a command to send
+  bit stop_watch = 0;
+  int stop_stretch = 0;
+  int stop_longest = 0;
+
+  initial forever begin
+    @(posedge clk);
+    #(period_ns * 0.2);
+    if (stop_watch && rst_n === 1'b1 && cmd_ready !== 1'b1 &&
+        (cmd_valid === 1'b1 || host_busy || main_queue.size() > 0 || side_queue.size() > 0)) begin
+      stop_stretch++;
+    end else begin
+      stop_stretch = 0;
+    end
+    if (stop_stretch > stop_longest) begin
+      stop_longest = stop_stretch;
+    end
+  end
+
   // with nothing in flight for a while every partition's clock gate is
   // closed, and the readies at its pins fall with it
   int quiet_cycles = 0;
@@ -1457,6 +1476,584 @@ module tb_tarazed_sqe;
     expect_level(0, "throttle disabled");
   endtask
 
+  // reads and programs to the unreserved dies of queues 0 to 63. The limits on a die's taken commands
+  // keep every command of this traffic out of the hold queues.
+  bit light_stop = 0;
+  bit light_pause = 0;
+
+  task automatic light_traffic();
+    int qid;
+    logic [6:0] die;
+    logic [7:0] opcode;
+    while (!light_stop) begin
+      wait_cycles(rand_range(1, 8));
+      while (main_queue.size() > 0 || host_busy || light_pause) begin
+        @(posedge clk);
+      end
+      qid = rand_range(0, 63);
+      die = bind_model[qid][6:0];
+      if (!die_reserved[die] && die_pending[die] <= 6) begin
+        opcode = die_pending[die] <= 4 && chance(40) ? OPC_PROGRAM : OPC_READ;
+        send(host_command(opcode, qid, rand_range(0, 4095), rand_range(0, 255), GATE_NONE));
+      end
+    end
+  endtask
+
+  function automatic bit finished(command_t c);
+    return dop_cycle_of.exists(int'(c.cid)) && !rec_state.exists(key_of(c.qid, c.cid));
+  endfunction
+
+  function automatic int unfinished(command_t list [$]);
+    int count;
+    count = 0;
+    foreach (list[k]) begin
+      if (!finished(list[k])) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int issued(command_t list [$]);
+    int count;
+    count = 0;
+    foreach (list[k]) begin
+      if (dop_cycle_of.exists(int'(list[k].cid))) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic wait_taken(command_t c, int limit);
+    longint start;
+    start = cycle;
+    while (rec_sent_cycle(c) < 0 && !finished(c) && cycle - start < limit) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // case 5 of the second review. Queues 64 to 127 reach dies 16 to 31 of each slice, which the light
+  // traffic leaves alone.
+  localparam int CASE5_RATE = 16;
+  localparam int CASE5_DIE_TIME = 200;
+  localparam int CASE5_HOLD = 30000;
+  localparam int CASE5_HOT = 10'h3A0;
+  localparam int CASE5_WARM = 10'h320;
+  localparam int CASE5_STEP_RATE = 64;
+  localparam int CASE5_STEP_READ_TIME = 7000;
+  localparam int CASE5_COPY_WAIT = 8000;
+
+  // a grant reaches the dop port as a program 4 cycles later, taken with margin
+  localparam int CASE5_GRANT_DELAY = 8;
+
+  int case5_programs [4];
+
+  function automatic int case5_bound(int rate);
+    return 3 * (32 * (rate > 0 ? rate : 1) + CASE5_DIE_TIME) + 40;
+  endfunction
+
+  task automatic case5_rate(int rate);
+    reg_write(REG_RATE, 32'(rate));
+    throttle_rate = rate > 0 ? rate : 1;
+  endtask
+
+  task automatic case5_rise();
+    reg_write(REG_CTRL, 32'h3);
+    wait_cycles(8);
+    expect_level(2, "case 5: throttle on with a hot code");
+    set_throttle_mode(2);
+    for (int s = 0; s < 4; s++) begin
+      case5_programs[s] = level2_programs[s];
+    end
+    stop_longest = 0;
+  endtask
+
+  // level 2 until the reads are done or the hold has passed
+  task automatic case5_hold(command_t reads [$], output int left);
+    longint start;
+    start = cycle;
+    while (unfinished(reads) > 0 && cycle - start < CASE5_HOLD) begin
+      @(posedge clk);
+    end
+    left = unfinished(reads);
+    wait_cycles(1000);
+    expect_level(2, "case 5: end of the hold");
+  endtask
+
+  task automatic case5_judge(string figure, string what, int die, int rate);
+    int bound;
+    bound = case5_bound(rate);
+    $display("FIGURE %s %0d", figure, stop_longest);
+    $display("%s: programs issued at level 2 per slice: %0d %0d %0d %0d", what,
+             level2_programs[0] - case5_programs[0], level2_programs[1] - case5_programs[1],
+             level2_programs[2] - case5_programs[2], level2_programs[3] - case5_programs[3]);
+    if (stop_longest > bound) begin
+      fail($sformatf("%s: C2 stopped for %0d cycles, over the bound of %0d for N = %0d and t_op = %0d", what,
+                     stop_longest, bound, rate > 0 ? rate : 1, CASE5_DIE_TIME));
+    end else if (stop_longest < CASE5_DIE_TIME / 2) begin
+      fail($sformatf("%s: C2 stopped for %0d cycles at most, so the hold queue of die %0d's slice never filled", what,
+                     stop_longest, die));
+    end
+  endtask
+
+  task automatic wait_die_done(int die, int limit, string what);
+    longint start;
+    start = cycle;
+    while ((die_pending[die] > 0 || side_queue.size() > 0) && cycle - start < limit) begin
+      @(posedge clk);
+    end
+    if (die_pending[die] > 0) begin
+      fail($sformatf("%s: %0d commands of die %0d not done %0d cycles after the level fell", what, die_pending[die],
+                     die, limit));
+    end
+  endtask
+
+  // die 0: six stopped programs, a program of block 200 held for room and eight reads of block 200.
+  // Three reads fill the hold queue of slice 0 and the fourth stops C2.
+  task automatic case5_held_program(int rate, string figure, string what);
+    command_t filler [$];
+    command_t held;
+    command_t reads [$];
+    logic [31:0] holds [3];
+    int left;
+    case5_rate(rate);
+    case5_rise();
+    wait_cycles(300);
+    for (int k = 0; k < 6; k++) begin
+      filler.push_back(host_command(OPC_PROGRAM, 0, 100 + k, 0, GATE_NONE));
+      send_side(filler[k]);
+    end
+    wait_taken(filler[5], 400);
+    wait_cycles(3 * CASE5_RATE);
+    reg_read(REG_CNT_HOLD, holds[0]);
+    held = host_command(OPC_PROGRAM, 0, 200, 0, GATE_WR);
+    send_side(held);
+    wait_taken(held, 400);
+    wait_cycles(20);
+    reg_read(REG_CNT_HOLD, holds[1]);
+    if (issued(filler) > 0) begin
+      fail($sformatf("%s: %0d programs of die 0 issued at level 2 with no read held", what, issued(filler)));
+    end
+    if (holds[1] - holds[0] != 1 || dop_cycle_of.exists(int'(held.cid))) begin
+      fail($sformatf("%s: program to die 0 block 200 not held for room (CNT_HOLD grew by %0d)", what,
+                     holds[1] - holds[0]));
+    end
+
+    for (int k = 0; k < 8; k++) begin
+      reads.push_back(host_command(OPC_READ, 0, 200, k, GATE_NONE));
+      send_side(reads[k]);
+    end
+    case5_hold(reads, left);
+    reg_read(REG_CNT_HOLD, holds[2]);
+    set_throttle_mode(-1);
+    reg_write(REG_CTRL, 32'h1);
+    wait_die_done(0, 4000, what);
+    case5_judge(figure, what, 0, rate);
+    if (left > 0) begin
+      fail($sformatf("%s: %0d of 8 reads of die 0 block 200 not done at level 2", what, left));
+    end
+    if (holds[2] - holds[1] < 3) begin
+      fail($sformatf("%s: CNT_HOLD grew by %0d for the reads of die 0 block 200, expected at least 3", what,
+                     holds[2] - holds[1]));
+    end
+    foreach (reads[k]) begin
+      check_issue_order(held, reads[k], {what, " read behind the held program"});
+    end
+  endtask
+
+  // die 17: six stopped programs, then four programs sent under cmd_wr_ready that are held for room and fill
+  // the hold queue of slice 0. A READ of the last one's block then stops C2.
+  task automatic case5_full_queue();
+    command_t filler [$];
+    command_t writes [$];
+    command_t read;
+    logic [31:0] holds [3];
+    longint start;
+    int issued_level2;
+    int done_level2;
+    bit wr_ready_seen;
+    case5_rate(CASE5_RATE);
+    case5_rise();
+    wait_cycles(300);
+    for (int k = 0; k < 6; k++) begin
+      filler.push_back(host_command(OPC_PROGRAM, 68, 700 + k, 0, GATE_NONE));
+      send_side(filler[k]);
+    end
+    wait_taken(filler[5], 400);
+    wait_cycles(3 * CASE5_RATE);
+    reg_read(REG_CNT_HOLD, holds[0]);
+    for (int k = 0; k < 4; k++) begin
+      writes.push_back(host_command(OPC_PROGRAM, 68, 710 + k, 0, GATE_WR));
+      send_side(writes[k]);
+    end
+    wait_taken(writes[3], 400);
+    wait_cycles(20);
+    reg_read(REG_CNT_HOLD, holds[1]);
+    @(posedge clk);
+    #(period_ns * 0.2);
+    wr_ready_seen = cmd_wr_ready;
+    if (issued(filler) + issued(writes) > 0 || holds[1] - holds[0] != 4) begin
+      fail($sformatf("case 5, full queue: %0d programs of die 17 issued and CNT_HOLD grew by %0d, expected none and 4",
+                     issued(filler) + issued(writes), holds[1] - holds[0]));
+    end
+    foreach (writes[k]) begin
+      if (sent_wr_ready[key_of(writes[k].qid, writes[k].cid)] !== 1'b1) begin
+        fail($sformatf("case 5, full queue: program cid %0d was taken with cmd_wr_ready low", writes[k].cid));
+      end
+    end
+    if (wr_ready_seen !== 1'b0) begin
+      fail("case 5, full queue: cmd_wr_ready high with the hold queue of slice 0 full");
+    end
+
+    read = host_command(OPC_READ, 68, 713, 0, GATE_NONE);
+    send_side(read);
+
+    // four programs of die 17 must complete before the last held program and the read can leave
+    start = cycle;
+    while (issued(filler) < 4 && cycle - start < 2 * case5_bound(CASE5_RATE)) begin
+      @(posedge clk);
+    end
+    wait_cycles(CASE5_DIE_TIME + 100);
+    expect_level(2, "case 5, full queue: end of the hold");
+    reg_read(REG_CNT_HOLD, holds[2]);
+    issued_level2 = issued(filler);
+    done_level2 = 11 - unfinished(filler) - unfinished(writes) - (finished(read) ? 0 : 1);
+    $display("case 5, full queue: %0d programs of die 17 issued and %0d of 11 commands done at level 2",
+             issued(filler) + issued(writes), done_level2);
+    set_throttle_mode(-1);
+    reg_write(REG_CTRL, 32'h1);
+    wait_die_done(17, 4000, "case 5, full queue");
+    case5_judge("case5_full_queue_c2_stop_cycles", "case 5, full queue", 17, CASE5_RATE);
+    if (issued_level2 < 4) begin
+      fail($sformatf("case 5, full queue: %0d programs of die 17 issued at level 2, at least 4 needed for the read to pass",
+                     issued_level2));
+    end
+    if (holds[2] - holds[1] != 1) begin
+      fail($sformatf("case 5, full queue: CNT_HOLD grew by %0d for the read of die 17 block 713, expected 1",
+                     holds[2] - holds[1]));
+    end
+    check_issue_order(writes[3], read, "case 5, full queue: read behind the held program");
+  endtask
+
+  // die 18: a copy to die 82 in slice 2 whose programs are stopped, an ERASE of its source block held on the
+  // copy, and a READ of that block behind the ERASE. The ERASE keeps every step at level 2, because a held
+  // PROGRAM would keep the READ in the slice until the level falls.
+  task automatic case5_copy_hold();
+    int n;
+    command_t erase;
+    command_t read;
+    logic [31:0] holds [2];
+    longint start;
+    longint quiet_from;
+    int copy_programs;
+    case5_rate(CASE5_RATE);
+    case5_rise();
+    wait_cycles(300);
+    quiet_from = cycle;
+    n = copy_new(7'd18, 12'd500, 8'd0, 4, 7'd82, 12'd600, 8'd0);
+    copy_finish(n);
+    send_copy(n, 72, GATE_COPY);
+    start = cycle;
+    while (copy_reads[n] < 2 && cycle - start < 2000) begin
+      @(posedge clk);
+    end
+    wait_cycles(CASE5_DIE_TIME + 100);
+    reg_read(REG_CNT_HOLD, holds[0]);
+    erase = host_command(OPC_ERASE, 72, 500, 0, GATE_WR);
+    send_side(erase);
+    wait_taken(erase, 400);
+    wait_cycles(20);
+    reg_read(REG_CNT_HOLD, holds[1]);
+    copy_programs = 0;
+    for (int i = 0; i < copy_count[n]; i++) begin
+      copy_programs += copy_program_seen[n][i];
+    end
+    if (copy_reads[n] < 2 || copy_programs > 0) begin
+      fail($sformatf("case 5, copy: %0d reads and %0d programs of copy %0d issued before the read was sent, expected two reads and no program",
+                     copy_reads[n], copy_programs, n));
+    end
+    if (holds[1] - holds[0] != 1 || dop_cycle_of.exists(int'(erase.cid))) begin
+      fail($sformatf("case 5, copy: erase of die 18 block 500 not held on the copy (CNT_HOLD grew by %0d)",
+                     holds[1] - holds[0]));
+    end
+
+    read = host_command(OPC_READ, 72, 500, 3, GATE_NONE);
+    send_side(read);
+    wait_taken(read, 400);
+    start = rec_sent_cycle(read);
+    while (!(copy_retired[n] && finished(erase) && finished(read)) && cycle - start < CASE5_COPY_WAIT) begin
+      @(posedge clk);
+    end
+    $display("FIGURE case5_copy_hold_cycles %0d", cycle - start);
+    expect_level(2, "case 5, copy: end of the hold");
+    if (!copy_retired[n] || !finished(erase) || !finished(read)) begin
+      fail($sformatf("case 5, copy: %0d cycles after the read was taken at level 2: copy %0d %s with %0d of %0d pages programmed, erase %s, read %s",
+                     CASE5_COPY_WAIT, n, copy_retired[n] ? "retired" : "running", copy_programs_done[n],
+                     copy_count[n], finished(erase) ? "done" : "waiting", finished(read) ? "done" : "waiting"));
+    end else begin
+      check_issue_order(erase, read, "case 5, copy: read behind the held erase");
+    end
+    if (program_after(2, quiet_from) >= 0 && program_after(2, quiet_from) <= start) begin
+      fail($sformatf("case 5, copy: slice 2 issued a program at cycle %0d at level 2 before the read was taken at %0d",
+                     program_after(2, quiet_from), start));
+    end
+    set_throttle_mode(-1);
+    reg_write(REG_CTRL, 32'h1);
+    wait_copy(n, 4000);
+    wait_die_done(18, 4000, "case 5, copy");
+    wait_die_done(82, 4000, "case 5, copy");
+  endtask
+
+  // die 33: five stopped programs, a program of block 310 and two reads of block 310 fill its slots, the
+  // reads waiting in the slice behind the program. Six reads of other blocks are held for room, and the
+  // fifth stops C2.
+  task automatic case5_reads_behind_reads();
+    command_t filler [$];
+    command_t stopped;
+    command_t waiting [$];
+    command_t reads [$];
+    logic [31:0] holds [3];
+    int left;
+    case5_rate(CASE5_RATE);
+    case5_rise();
+    wait_cycles(300);
+    reg_read(REG_CNT_HOLD, holds[0]);
+    for (int k = 0; k < 5; k++) begin
+      filler.push_back(host_command(OPC_PROGRAM, 5, 300 + k, 0, GATE_NONE));
+      send_side(filler[k]);
+    end
+    stopped = host_command(OPC_PROGRAM, 5, 310, 0, GATE_NONE);
+    filler.push_back(stopped);
+    send_side(stopped);
+    for (int k = 0; k < 2; k++) begin
+      waiting.push_back(host_command(OPC_READ, 5, 310, k, GATE_NONE));
+      send_side(waiting[k]);
+    end
+    wait_taken(waiting[1], 400);
+    wait_cycles(2 * CASE5_DIE_TIME);
+    reg_read(REG_CNT_HOLD, holds[1]);
+    if (issued(filler) + issued(waiting) > 0 || holds[1] != holds[0]) begin
+      fail($sformatf("case 5, reads behind reads: %0d programs and %0d reads of die 33 issued and CNT_HOLD grew by %0d before any read was held",
+                     issued(filler), issued(waiting), holds[1] - holds[0]));
+    end
+
+    for (int k = 0; k < 6; k++) begin
+      reads.push_back(host_command(OPC_READ, 5, 320 + k, 0, GATE_NONE));
+      send_side(reads[k]);
+    end
+    foreach (reads[k]) begin
+      waiting.push_back(reads[k]);
+    end
+    case5_hold(waiting, left);
+    reg_read(REG_CNT_HOLD, holds[2]);
+    set_throttle_mode(-1);
+    sensor_code(10'h100);
+    wait_temp(10'h100, 2 * CONVERSION);
+    expect_level(0, "case 5: cool code");
+    wait_die_done(33, 4000, "case 5, reads behind reads");
+    case5_judge("case5_residual_c2_stop_cycles", "case 5, reads behind reads", 33, CASE5_RATE);
+    if (left > 0) begin
+      fail($sformatf("case 5, reads behind reads: %0d of 8 reads of die 33 not done at level 2", left));
+    end
+    if (holds[2] - holds[1] < 4) begin
+      fail($sformatf("case 5, reads behind reads: CNT_HOLD grew by %0d for the reads of die 33, expected at least 4",
+                     holds[2] - holds[1]));
+    end
+    for (int k = 0; k < 2; k++) begin
+      check_issue_order(stopped, waiting[k], "case 5 read behind a program in the slice");
+    end
+  endtask
+
+  // poll STATUS until it shows the level. The change came after the start of the last read that showed the
+  // old level and no later than the end of the first that shows the new one.
+  task automatic wait_level(int level, int limit, string what, output longint after, output longint by);
+    logic en_sync;
+    logic fault;
+    logic [1:0] got;
+    logic code_valid;
+    longint start;
+    longint read_start;
+    start = cycle;
+    after = cycle;
+    forever begin
+      read_start = cycle;
+      status_read(en_sync, fault, got, code_valid);
+      by = cycle;
+      if (got == 2'(level)) begin
+        return;
+      end
+      after = read_start;
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: level %0d not reached within %0d cycles", what, level, limit));
+        return;
+      end
+    end
+  endtask
+
+  // programs waiting on dies 17 to 31 of every slice
+  bit feed_stop = 0;
+
+  task automatic case5_feed();
+    int qid;
+    qid = 68;
+    while (!feed_stop) begin
+      @(posedge clk);
+      if (main_queue.size() == 0 && !host_busy && die_pending[spread_die(qid)] < 5) begin
+        send(host_command(OPC_PROGRAM, qid, rand_range(1000, 1999), 0, GATE_NONE));
+      end
+      qid = qid == 127 ? 68 : qid + 1;
+    end
+  endtask
+
+  function automatic longint program_after(int slice, longint at);
+    for (int i = 0; i < program_times[slice].size(); i++) begin
+      if (program_times[slice][i] > at) begin
+        return program_times[slice][i];
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic longint program_before(int slice, longint at);
+    for (int i = program_times[slice].size() - 1; i >= 0; i--) begin
+      if (program_times[slice][i] <= at) begin
+        return program_times[slice][i];
+      end
+    end
+    return -1;
+  endfunction
+
+  // the first grant of a level comes N cycles after it begins. A program seen up to CASE5_GRANT_DELAY
+  // cycles after the change can use a grant of the old level. Every slice has programs waiting and nothing
+  // else to issue, so each program follows its grant by the same delay, and the gap across the change must
+  // be longer than N.
+  int step_gap_least = 0;
+
+  function automatic void case5_step_check(string what, int level, longint after, longint by);
+    longint first;
+    longint last;
+    longint quiet_end;
+    quiet_end = after + CASE5_STEP_RATE;
+    for (int s = 0; s < 4; s++) begin
+      last = program_before(s, by + CASE5_GRANT_DELAY);
+      first = program_after(s, by + CASE5_GRANT_DELAY);
+      $display("%s, slice %0d: level %0d began in cycles %0d to %0d, programs at %0d and %0d", what, s, level,
+               after + 1, by, last, first);
+      if (first >= 0 && first <= quiet_end) begin
+        fail($sformatf("%s: slice %0d issued a program at cycle %0d, within %0d cycles of the start of level %0d (after cycle %0d)",
+                       what, s, first, CASE5_STEP_RATE, level, after));
+      end else if (first < 0 || first > by + CASE5_STEP_RATE + CASE5_GRANT_DELAY) begin
+        fail($sformatf("%s: slice %0d issued no program by cycle %0d, with programs waiting and a read held",
+                       what, s, by + CASE5_STEP_RATE + CASE5_GRANT_DELAY));
+      end
+      if (last < 0 || first < 0) begin
+        continue;
+      end
+      if (first - last <= CASE5_STEP_RATE) begin
+        fail($sformatf("%s: slice %0d issued programs at cycles %0d and %0d across the change, so the grant count did not start again",
+                       what, s, last, first));
+      end
+      if (step_gap_least == 0 || first - last < step_gap_least) begin
+        step_gap_least = int'(first - last);
+      end
+    end
+  endfunction
+
+  // die 16: a slow READ, then seven reads fill its slots and a ninth is held for room, so a read stays
+  // held while the level goes from 2 to 1 and back
+  task automatic case5_level_steps();
+    command_t reads [$];
+    longint after [2];
+    longint by [2];
+    longint start;
+    light_pause = 1;
+    reg_write(REG_CTRL, 32'h1);
+    sensor_code(CASE5_HOT);
+    wait_temp(CASE5_HOT, 3 * CONVERSION);
+    case5_rate(CASE5_STEP_RATE);
+    case5_rise();
+    feed_stop = 0;
+    fork
+      case5_feed();
+      begin
+        wait_cycles(1200);
+        die_latency[16] = CASE5_STEP_READ_TIME;
+        reads.push_back(host_command(OPC_READ, 64, 1100, 0, GATE_NONE));
+        send_side(reads[0]);
+        start = cycle;
+        while (!dop_cycle_of.exists(int'(reads[0].cid)) && cycle - start < 400) begin
+          @(posedge clk);
+        end
+        die_latency[16] = CASE5_DIE_TIME;
+        for (int k = 1; k < 9; k++) begin
+          reads.push_back(host_command(OPC_READ, 64, 1100 + k, 0, GATE_NONE));
+          send_side(reads[k]);
+        end
+        wait_taken(reads[8], 400);
+        wait_cycles(4 * CASE5_STEP_RATE);
+
+        sensor_code(CASE5_WARM);
+        wait_level(1, 3 * CONVERSION, "case 5, level steps", after[0], by[0]);
+        set_throttle_mode(1);
+        wait_cycles(3 * CASE5_STEP_RATE);
+        sensor_code(CASE5_HOT);
+        wait_level(2, 3 * CONVERSION, "case 5, level steps", after[1], by[1]);
+        set_throttle_mode(2);
+        wait_cycles(3 * CASE5_STEP_RATE);
+        if (dop_cycle_of.exists(int'(reads[1].cid))) begin
+          fail("case 5, level steps: the read of die 16 left its hold queue before the level steps were over");
+        end
+        feed_stop = 1;
+      end
+    join
+    case5_step_check("case 5, level 2 to 1", 1, after[0], by[0]);
+    case5_step_check("case 5, level 1 to 2", 2, after[1], by[1]);
+    $display("FIGURE case5_level_step_gap_cycles %0d", step_gap_least);
+
+    set_throttle_mode(-1);
+    reg_write(REG_CTRL, 32'h1);
+    for (int d = 16; d < 32; d++) begin
+      for (int s = 0; s < 4; s++) begin
+        wait_die_done(32 * s + d, CASE5_STEP_READ_TIME, "case 5, level steps");
+      end
+    end
+    light_pause = 0;
+  endtask
+
+  task automatic test_case5();
+    watchdog_cycles = cycle + 4 * CASE5_HOLD + 60000;
+    bind_spread(128);
+    die_reserved[0] = 1;
+    die_reserved[33] = 1;
+    for (int d = 0; d < 128; d++) begin
+      die_latency[d] = CASE5_DIE_TIME;
+    end
+    reg_write(REG_THRESH1, 32'h300);
+    reg_write(REG_THRESH2, 32'h380);
+    reg_write(REG_HYST, 32'h10);
+    sensor_code(CASE5_HOT);
+    reg_write(REG_CTRL, 32'h1);
+    stop_watch = 1;
+    fork
+      light_traffic();
+      begin
+        wait_temp(CASE5_HOT, 3 * CONVERSION);
+        case5_held_program(CASE5_RATE, "case5_c2_stop_cycles", "case 5");
+        case5_full_queue();
+        case5_held_program(0, "case5_rate0_c2_stop_cycles", "case 5, rate 0");
+        case5_copy_hold();
+        case5_reads_behind_reads();
+        case5_level_steps();
+        wait_cycles(1000);
+        light_stop = 1;
+      end
+    join
+    stop_watch = 0;
+    $display("case 5: programs issued at level 2 per slice: %0d %0d %0d %0d", level2_programs[0], level2_programs[1],
+             level2_programs[2], level2_programs[3]);
+  endtask
+
   // sensor: trim, first code, stopped clock and the watchdog
   task automatic test_sensor();
     logic en_sync;
@@ -3319,7 +3916,12 @@ module tb_tarazed_sqe;
         test_hazards();
         hazards_held_writes();
       end
-      "throttle": test_throttle();
+      "throttle": begin
+        test_throttle();
+        wait_quiet(4000, "throttle");
+        test_case5();
+      end
+      "case5": test_case5();
       "sensor": test_sensor();
       "axi": test_axi();
       "resets": test_resets();
