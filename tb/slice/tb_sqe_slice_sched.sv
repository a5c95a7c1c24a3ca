module tb_sqe_slice_sched;

  import sqe_pkg::*;

  // the limit of the specification, which the bench holds the scheduler to
  localparam int FRESH_PASSES = 31;
  parameter int DUT_FRESH_PASSES = 31;

  logic                          clk;
  logic                          rst_n;
  logic [DIES_PER_SLICE-1:0]     pick_ready;
  logic [DIES_PER_SLICE-1:0]     pick_read;
  logic [DIES_PER_SLICE-1:0]     pick_program;
  logic [DIES_PER_SLICE*3-1:0]   pick_slot;
  logic                          pick_enable;
  logic                          memory_free;
  logic [DIES_PER_SLICE-1:0]     bypass_ready;
  logic [DIES_PER_SLICE-1:0]     bypass_fresh;
  logic                          prog_grant;
  logic                          prog_stop;
  logic [DIES_PER_SLICE-1:0]     issue_die_valid;
  logic                          issue_valid;
  logic [4:0]                    issue_die;
  logic [2:0]                    issue_slot;
  logic                          issue_memory;
  logic                          prog_wait;

  sqe_slice_sched #(.FRESH_PASSES(DUT_FRESH_PASSES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .pick_ready(pick_ready),
    .pick_read(pick_read),
    .pick_program(pick_program),
    .pick_slot(pick_slot),
    .pick_enable(pick_enable),
    .memory_free(memory_free),
    .bypass_ready(bypass_ready),
    .bypass_fresh(bypass_fresh),
    .prog_grant(prog_grant),
    .prog_stop(prog_stop),
    .issue_die_valid(issue_die_valid),
    .issue_valid(issue_valid),
    .issue_die(issue_die),
    .issue_slot(issue_slot),
    .issue_memory(issue_memory),
    .prog_wait(prog_wait)
  );

  int errors = 0;
  int cycle = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic quiet();
    pick_ready = '0;
    pick_read = '0;
    pick_program = '0;
    pick_slot = '0;
    bypass_ready = '0;
    bypass_fresh = '0;
  endtask

  task automatic start();
    quiet();
    pick_enable = 1'b1;
    memory_free = 1'b1;
    prog_grant = 1'b1;
    prog_stop = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // a read (or an erase) on die d, held in the last loaded bypass entry when fresh is set
  task automatic ask(int die, bit read, bit fresh);
    pick_ready[die] = 1'b1;
    pick_read[die] = read;
    pick_program[die] = 1'b0;
    if (fresh) begin
      bypass_ready[die] = 1'b1;
      bypass_fresh[die] = 1'b1;
    end
  endtask

  // the die picked in this cycle, or -1
  function automatic int picked();
    for (int d = 0; d < DIES_PER_SLICE; d++) begin
      if (issue_die_valid[d] === 1'b1) begin
        return d;
      end
    end
    return -1;
  endfunction

  // die 0 keeps a read eligible while a fresh command of dies 1 to 31 arrives every cycle: exactly
  // FRESH_PASSES fresh picks go first, then the round robin picks die 0. The fresh command is a read,
  // or an erase, which passes the read as well.
  task automatic run_passes(int phase, bit fresh_read = 1'b1);
    int die;
    int fresh_picks;
    fresh_picks = 0;
    for (int k = 0; k < 200; k++) begin
      quiet();
      ask(0, 1'b1, 1'b0);
      ask(1 + (k + phase) % 31, fresh_read, 1'b1);
      #0.1;
      die = picked();
      @(negedge clk);
      if (die == 0) begin
        break;
      end
      if (die != 1 + (k + phase) % 31) begin
        fail($sformatf("pick %0d went to die %0d, not to the fresh read of die %0d", k, die, 1 + (k + phase) % 31));
        return;
      end
      fresh_picks++;
    end
    $display("passes: die 0 picked after %0d fresh %s", fresh_picks, fresh_read ? "reads" : "erases");
    if (fresh_picks != FRESH_PASSES) begin
      fail($sformatf("die 0 picked after %0d fresh %s, expected %0d", fresh_picks, fresh_read ? "reads" : "erases",
                     FRESH_PASSES));
    end
  endtask

  // fresh picks that pass nobody do not count towards the limit, nor does a fresh read beside an
  // erase, which reads first serves after it anyway
  task automatic run_alone(bit beside_erase);
    int die;
    for (int k = 0; k < 100; k++) begin
      quiet();
      if (beside_erase) begin
        ask(0, 1'b0, 1'b0);
      end
      ask(1 + k % 31, 1'b1, 1'b1);
      #0.1;
      die = picked();
      @(negedge clk);
      if (die != 1 + k % 31) begin
        fail($sformatf("a fresh read %s, pick %0d went to die %0d", beside_erase ? "beside an erase" : "alone", k, die));
        return;
      end
    end
    $display("alone: 100 fresh reads %s", beside_erase ? "beside an erase of die 0" : "with nothing else eligible");
  endtask

  // a fresh pick leaves the round robin pointer where it was
  task automatic run_pointer();
    int order [3];
    int die;
    for (int k = 0; k < 3; k++) begin
      quiet();
      ask(3, 1'b1, 1'b0);
      ask(7, 1'b1, 1'b0);
      if (k == 1) begin
        ask(20, 1'b1, 1'b1);
      end
      #0.1;
      order[k] = picked();
      @(negedge clk);
    end
    $display("pointer: picks %0d %0d %0d", order[0], order[1], order[2]);
    if (order[0] != 3 || order[1] != 20 || order[2] != 7) begin
      fail($sformatf("picks %0d %0d %0d, expected 3, the fresh 20, then 7", order[0], order[1], order[2]));
    end
  endtask

  // a fresh erase goes ahead of an older erase and of a read, and both pointers stay: then the read,
  // and then the older erase
  task automatic run_erase();
    int order [3];
    for (int k = 0; k < 3; k++) begin
      quiet();
      if (k < 2) begin
        ask(12, 1'b1, 1'b0);
      end
      ask(5, 1'b0, 1'b0);
      if (k == 0) begin
        ask(9, 1'b0, 1'b1);
      end
      #0.1;
      order[k] = picked();
      @(negedge clk);
    end
    $display("erase: picks %0d %0d %0d", order[0], order[1], order[2]);
    if (order[0] != 9 || order[1] != 12 || order[2] != 5) begin
      fail($sformatf("picks %0d %0d %0d, expected the fresh erase of die 9, the read of 12, then the erase of 5",
                     order[0], order[1], order[2]));
    end
  endtask

  // a fresh program goes first only with the credit, and its issue takes the credit
  task automatic fresh_program(bit erase);
    quiet();
    if (erase) begin
      ask(5, 1'b0, 1'b0);
    end
    pick_ready[9] = 1'b1;
    pick_program[9] = 1'b1;
    bypass_ready[9] = 1'b1;
    bypass_fresh[9] = 1'b1;
  endtask

  task automatic run_program();
    int order [3];
    prog_grant = 1'b0;
    prog_stop = 1'b1;
    @(negedge clk);
    prog_stop = 1'b0;
    fresh_program(1'b1);
    #0.1;
    order[0] = picked();
    @(negedge clk);

    quiet();
    prog_grant = 1'b1;
    @(negedge clk);
    prog_grant = 1'b0;
    fresh_program(1'b1);
    #0.1;
    order[1] = picked();
    @(negedge clk);

    fresh_program(1'b0);
    #0.1;
    order[2] = picked();
    @(negedge clk);
    $display("program: picks %0d %0d %0d, prog_wait %b", order[0], order[1], order[2], prog_wait);
    if (order[0] != 5 || order[1] != 9 || order[2] != -1 || prog_wait !== 1'b1) begin
      fail($sformatf("picks %0d %0d %0d, prog_wait %b: expected the erase of die 5 without the credit, the fresh program of 9 with it, then none and prog_wait",
                     order[0], order[1], order[2], prog_wait));
    end
  endtask

  initial begin
    start();
    run_passes(0);
    start();
    run_passes(7);
    start();
    run_passes(3, 1'b0);
    start();
    run_alone(1'b0);
    run_passes(0);
    start();
    run_alone(1'b1);
    run_passes(0, 1'b0);
    start();
    run_pointer();
    start();
    run_erase();
    start();
    run_program();
    quiet();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
