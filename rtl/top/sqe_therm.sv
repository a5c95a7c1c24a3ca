module sqe_therm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sens_clk,
  input  logic       sens_rst_n,

  // settings from the register file
  input  logic       sens_enable,
  input  logic [5:0] trim,

  // sensor pins
  output logic       sensor_en,
  output logic [5:0] sensor_trim,
  input  logic [9:0] sensor_code,
  input  logic       sensor_strobe,

  // results in clk
  output logic       enable_seen,
  output logic       code_valid,
  output logic       code_new,
  output logic [9:0] code,
  output logic       fault
);

  import sqe_pkg::*;

  // sensor clock domain
  logic       enable_sync;
  logic       strobe_held;
  logic [9:0] code_held;

  sqe_sync #(.WIDTH(1)) u_enable_sync (
    .clk(sens_clk),
    .d(sens_enable),
    .q(enable_sync)
  );

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      sensor_en <= 1'b0;
      strobe_held <= 1'b0;
    end else begin
      sensor_en <= enable_sync;
      strobe_held <= sensor_strobe;
    end
  end

  // trim moves only while the sensor is disabled
  always_ff @(posedge sens_clk) begin
    if (!sensor_en) begin
      sensor_trim <= trim;
    end
  end

  always_ff @(posedge sens_clk) begin
    if (sensor_strobe) begin
      code_held <= sensor_code;
    end
  end

  // back into clk
  logic        strobe_sync;
  logic        strobe_last;
  logic        strobe_edge;
  logic        skip_first;
  logic [13:0] quiet;

  sqe_sync #(.WIDTH(1)) u_strobe_sync (
    .clk(clk),
    .d(strobe_held),
    .q(strobe_sync)
  );

  sqe_sync #(.WIDTH(1)) u_enable_back (
    .clk(clk),
    .d(sensor_en),
    .q(enable_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= strobe_sync;
    end
  end

  assign strobe_edge = strobe_sync && !strobe_last;

  // the first code after each enable is dropped
  always_ff @(posedge clk) begin
    if (!rst_n || !enable_seen) begin
      skip_first <= 1'b1;
      code_valid <= 1'b0;
      code_new <= 1'b0;
    end else begin
      code_new <= strobe_edge && !skip_first;
      if (strobe_edge) begin
        skip_first <= 1'b0;
        code_valid <= code_valid || !skip_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 10'd0;
    end else if (enable_seen && strobe_edge && !skip_first) begin
      code <= code_held;
    end
  end

  // watchdog over four conversion periods
  always_ff @(posedge clk) begin
    if (!rst_n || !enable_seen || strobe_edge) begin
      quiet <= 14'd0;
    end else if (quiet != 14'(WATCHDOG_CLK_CYCLES - 1)) begin
      quiet <= quiet + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sens_enable) begin
      fault <= 1'b0;
    end else if (enable_seen && (quiet == 14'(WATCHDOG_CLK_CYCLES - 1))) begin
      fault <= 1'b1;
    end
  end

endmodule
