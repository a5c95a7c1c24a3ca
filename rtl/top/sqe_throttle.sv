module sqe_throttle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        throttle_enable,
  input  logic        sens_enable,
  input  logic        enable_seen,
  input  logic        fault,
  input  logic        code_valid,
  input  logic        code_new,
  input  logic [9:0]  code,
  input  logic [9:0]  threshold1,
  input  logic [9:0]  threshold2,
  input  logic [9:0]  hysteresis,
  input  logic [15:0] rate,
  input  logic        read_held,
  input  logic        c2_held,
  output logic [1:0]  level,
  output logic        prog_grant,
  output logic        prog_stop
);

  // level from the codes, with hysteresis
  logic [1:0]  thermal;
  logic [10:0] code_up;
  logic        above1;
  logic        above2;
  logic        below1;
  logic        below2;

  assign code_up = {1'b0, code} + {1'b0, hysteresis};
  assign above1 = (code >= threshold1);
  assign above2 = (code >= threshold2);
  assign below1 = (code_up < {1'b0, threshold1});
  assign below2 = (code_up < {1'b0, threshold2});

  // rows of the level table in order
  logic [1:0] thermal_next;

  always_comb begin
    if (above2 || ((thermal == 2'd2) && !below2)) begin
      thermal_next = 2'd2;
    end else if (above1 || ((thermal != 2'd0) && !below1)) begin
      thermal_next = 2'd1;
    end else begin
      thermal_next = 2'd0;
    end
  end

  // held at 1 while no code applies, so that the first code is taken from
  // level 1. sens_en written 0 counts at once, ahead of its synchronized copy.
  logic no_code;

  assign no_code = !sens_enable || !enable_seen || fault || !code_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || no_code) begin
      thermal <= 2'd1;
    end else if (code_new) begin
      thermal <= thermal_next;
    end
  end

  // level in force
  logic [1:0] level_next;

  always_comb begin
    if (!throttle_enable) begin
      level_next = 2'd0;
    end else if (no_code) begin
      level_next = 2'd1;
    end else begin
      level_next = thermal;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
    end else begin
      level <= level_next;
    end
  end

  // grants every rate cycles at level 1, and at level 2 while a READ is held
  // or C2 waits on a program; held at level 0. The count restarts with each
  // new level and no pulse comes in the cycle of a change, so the first grant
  // of a level comes rate cycles after it begins.
  logic [15:0] interval;
  logic        held;
  logic        granting;

  assign held = read_held || c2_held;
  assign granting = (level == 2'd1) || ((level == 2'd2) && held);

  always_ff @(posedge clk) begin
    if (!rst_n || !granting || (level_next != level)) begin
      interval <= 16'd1;
    end else if (interval >= rate) begin
      interval <= 16'd1;
    end else begin
      interval <= interval + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_grant <= 1'b0;
      prog_stop <= 1'b0;
    end else begin
      prog_grant <= (level == 2'd0) || (granting && (interval >= rate) && (level_next == level));
      prog_stop <= (level == 2'd2) && !held;
    end
  end

endmodule
