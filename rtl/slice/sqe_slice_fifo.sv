module sqe_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;

  logic [WIDTH-1:0]        spare_data [SPARE];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   spare_count;
  logic                    pop;
  logic                    load_output;
  logic                    from_spare;
  logic                    to_spare;

  assign pop = out_valid && out_ready;
  assign load_output = !out_valid || pop;
  assign from_spare = load_output && (spare_count != 0);
  assign to_spare = push_valid && !(load_output && (spare_count == 0));

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= from_spare || push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= from_spare ? spare_data[read_pointer] : push_data;
    end
  end

  // spare entries behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      spare_count <= '0;
    end else begin
      if (from_spare) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_spare) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      spare_count <= spare_count + (POINTER_BITS+1)'(to_spare) - (POINTER_BITS+1)'(from_spare);
    end
  end

  // every push is written behind the output register, so that out_ready
  // steers only the pointers and the output register
  always_ff @(posedge clk) begin
    if (push_valid) begin
      spare_data[write_pointer] <= push_data;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(to_spare && !from_spare && (spare_count == (POINTER_BITS+1)'(SPARE))));

endmodule
