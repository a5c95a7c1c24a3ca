module tsense (
  input  logic       clk,
  input  logic       en,
  input  logic [5:0] trim,
  output logic [9:0] code,
  output logic       strobe
);

  logic [5:0] phase;
  logic       was_enabled;
  logic [5:0] trim_seen;

  initial begin
    phase = 6'd0;
    was_enabled = 1'b0;
    trim_seen = 6'd0;
    code = 10'd0;
    strobe = 1'b0;
  end

  // one conversion every 64 clock cycles while enabled
  always @(posedge clk) begin
    if (en) begin
      phase <= phase + 6'd1;
    end else begin
      phase <= 6'd0;
    end
    if (en && (phase == 6'd63) && !tsense_env::stop) begin
      strobe <= 1'b1;
      code <= tsense_env::code;
    end else begin
      strobe <= 1'b0;
    end
  end

  // accuracy rests on a trim that holds while enabled
  always @(posedge clk) begin
    if (en && was_enabled && (trim !== trim_seen)) begin
      $error("tsense: trim changed from %h to %h while enabled", trim_seen, trim);
    end
    was_enabled <= en;
    trim_seen <= trim;
  end

endmodule
