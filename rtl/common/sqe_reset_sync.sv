module sqe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // the pin is sampled as data: every flop of the design resets synchronously
  sqe_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_out)
  );

endmodule
