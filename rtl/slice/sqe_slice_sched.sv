module sqe_slice_sched
  import sqe_pkg::*;
#(
  parameter int MEMORY_WAIT = 3,
  parameter int FRESH_PASSES = 31
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [DIES_PER_SLICE-1:0]     pick_ready,
  input  logic [DIES_PER_SLICE-1:0]     pick_read,
  input  logic [DIES_PER_SLICE-1:0]     pick_program,
  input  logic [DIES_PER_SLICE*3-1:0]   pick_slot,
  input  logic                          pick_enable,
  input  logic                          memory_free,
  input  logic [DIES_PER_SLICE-1:0]     bypass_ready,
  input  logic [DIES_PER_SLICE-1:0]     bypass_fresh,
  input  logic                          prog_grant,
  input  logic                          prog_stop,
  output logic [DIES_PER_SLICE-1:0]     issue_die_valid,
  output logic                          issue_valid,
  output logic [4:0]                    issue_die,
  output logic [2:0]                    issue_slot,
  output logic                          issue_memory,
  output logic                          prog_wait
);

  logic                      credit;
  logic [DIES_PER_SLICE-1:0] allowed;
  logic                      held_back;
  logic                      memory_turn;
  logic [2:0]                wait_count;
  logic [DIES_PER_SLICE-1:0] read_asks;
  logic [DIES_PER_SLICE-1:0] other_asks;
  logic [DIES_PER_SLICE-1:0] read_request;
  logic [DIES_PER_SLICE-1:0] other_request;
  logic [DIES_PER_SLICE-1:0] waiting_program;
  logic [DIES_PER_SLICE-1:0] read_grant;
  logic [DIES_PER_SLICE-1:0] other_grant;
  logic [DIES_PER_SLICE-1:0] class_grant;
  logic [DIES_PER_SLICE-1:0] fresh;
  logic                      fresh_other;
  logic                      take_fresh;
  logic                      passed;
  logic [4:0]                pass_count;
  logic [DIES_PER_SLICE-1:0] grant;
  logic                      any_read;
  logic                      any_other;
  logic                      go;
  logic [4:0]                grant_die;
  logic [2:0]                grant_slot;
  logic                      grant_program;

  // requests by class; programs only with the credit
  assign read_asks = pick_ready & pick_read;
  assign waiting_program = pick_ready & ~pick_read & pick_program;
  assign other_asks = pick_ready & ~pick_read & ~(waiting_program & {DIES_PER_SLICE{!credit}});

  // a pick read from u_cmd_ram must leave the command write buffer room for
  // the C5 write of its C7 read, while a pick from a bypass entry reads no
  // memory. A die held back MEMORY_WAIT cycles in a row gets its read at the
  // cost of a C5 cycle, so that a long run of C5 writes never stops the pick.
  assign held_back = !memory_free && (((read_asks | other_asks) & ~bypass_ready) != '0);
  assign memory_turn = wait_count == 3'(MEMORY_WAIT);
  assign allowed = (memory_free || memory_turn) ? '1 : bypass_ready;
  assign read_request = read_asks & allowed;
  assign other_request = other_asks & allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (held_back && !memory_turn) begin
      wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= '0;
    end
  end

  sqe_slice_arbiter #(.WIDTH(DIES_PER_SLICE)) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(read_request),
    .advance(go && any_read && !take_fresh),
    .grant(read_grant),
    .any_request(any_read)
  );

  sqe_slice_arbiter #(.WIDTH(DIES_PER_SLICE)) u_other_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(other_request),
    .advance(go && !any_read && !take_fresh),
    .grant(other_grant),
    .any_request(any_other)
  );

  // reads before programs and erases
  assign class_grant = any_read ? read_grant : other_grant;
  assign go = pick_enable && (any_read || any_other);

  // The command last loaded into a bypass entry goes ahead of both round
  // robins, which keep their pointers, so that a command for an idle, empty
  // die meets the 10-cycle bound behind older work. A fresh READ passes the
  // other READs, a fresh PROGRAM or ERASE every other die. After FRESH_PASSES
  // such picks in a row that passed another die, the round robin picks once,
  // so older commands are not starved while dies keep emptying. A fresh die
  // always has its candidate in a bypass entry, so the asks need no memory
  // term.
  assign fresh = (read_asks | other_asks) & bypass_fresh;
  assign fresh_other = (other_asks & bypass_fresh) != '0;
  assign take_fresh = (fresh != '0) && (pass_count != 5'(FRESH_PASSES));
  assign passed = take_fresh && (((read_request & ~fresh) != '0) || (fresh_other && ((other_request & ~fresh) != '0)));
  assign grant = take_fresh ? fresh : class_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (go && passed) begin
      pass_count <= pass_count + 5'd1;
    end else if (go && !take_fresh) begin
      pass_count <= '0;
    end
  end

  assign issue_die_valid = grant & {DIES_PER_SLICE{go}};

  always_comb begin
    grant_die = '0;
    grant_slot = '0;
    for (int d = 0; d < DIES_PER_SLICE; d++) begin
      grant_die = grant_die | ({5{grant[d]}} & 5'(d));
      grant_slot = grant_slot | ({3{grant[d]}} & pick_slot[3*d +: 3]);
    end
  end

  assign grant_program = (grant & pick_program) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_memory <= 1'b0;
      issue_die <= '0;
      issue_slot <= '0;
    end else begin
      issue_valid <= go;
      issue_memory <= go && (memory_free || memory_turn);
      issue_die <= grant_die;
      issue_slot <= grant_slot;
    end
  end

  // program credit; a grant held high keeps it set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else if (prog_stop) begin
      credit <= 1'b0;
    end else if (prog_grant) begin
      credit <= 1'b1;
    end else if (go && grant_program) begin
      credit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_wait <= 1'b0;
    end else begin
      prog_wait <= !credit && (waiting_program != '0) && (read_asks == '0) && (other_asks == '0);
    end
  end

  // checks
  program_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (go && grant_program) |-> credit);
  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    go |-> $onehot(grant));
  fresh_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pass_count <= 5'(FRESH_PASSES));

endmodule
