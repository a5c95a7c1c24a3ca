module sqe_inbuf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the pins go straight into flops: a transfer is known one cycle after it
  // happens, so in_ready is given on credit from three entries
  logic             seen_valid;
  logic             seen_ready;
  logic [WIDTH-1:0] seen_data;
  logic             push;
  logic             pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_ready <= 1'b0;
    end else begin
      seen_valid <= in_valid;
      seen_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    seen_data <= in_data;
  end

  assign push = seen_valid && seen_ready;
  assign pop = out_valid && out_ready;

  logic [WIDTH-1:0] entry [3];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [2:0]       room_after_push;

  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign room_after_push = {1'b0, count} + {2'd0, push} + {2'd0, in_ready};
  assign out_valid = (count != 2'd0);
  always_comb begin
    case (head)
      2'd0: out_data = entry[0];
      2'd1: out_data = entry[1];
      default: out_data = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      // room for the transfer in flight and one more; the late pop only selects
      in_ready <= pop ? (room_after_push <= 3'd3) : (room_after_push <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= seen_data;
    end
  end

endmodule
