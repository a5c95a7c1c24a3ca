module sqe_slice_order (
  input  logic clk,
  input  logic rst_n,
  input  logic command_push,
  input  logic completion_push,
  input  logic command_pop,
  input  logic completion_pop,
  output logic command_first
);

  // kinds of the waiting commands and completions, oldest first (1 command)
  logic [3:0] kind;
  logic [3:0] valid;
  logic [3:0] first_command;
  logic [3:0] first_completion;
  logic [3:0] keep;
  logic [3:0] next_kind;
  logic [3:0] next_valid;

  function automatic logic [3:0] lowest(input logic [3:0] value);
    return value & ~{|value[2:0], |value[1:0], value[0], 1'b0};
  endfunction

  assign first_command = lowest(valid & kind);
  assign first_completion = lowest(valid & ~kind);
  assign keep = valid & ~(first_command & {4{command_pop}}) & ~(first_completion & {4{completion_pop}});

  always_comb begin
    int count;
    next_kind = '0;
    next_valid = '0;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (keep[i]) begin
        next_kind[count] = kind[i];
        next_valid[count] = 1'b1;
        count = count + 1;
      end
    end
    if (command_push && (count < 4)) begin
      next_kind[count] = 1'b1;
      next_valid[count] = 1'b1;
      count = count + 1;
    end
    if (completion_push && (count < 4)) begin
      next_kind[count] = 1'b0;
      next_valid[count] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= '0;
      valid <= '0;
    end else begin
      kind <= next_kind;
      valid <= next_valid;
    end
  end

  assign command_first = !valid[0] || kind[0];

  // checks
  order_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($countones(keep) + 32'(command_push) + 32'(completion_push)) <= 4);

endmodule
