// the memories and the sensor hold no scan flops, so their outputs only need to be known

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  assign rd_out = '0;
endmodule

module tsense (
  input  logic       clk,
  input  logic       en,
  input  logic [5:0] trim,
  output logic [9:0] code,
  output logic       strobe
);
  assign code = '0;
  assign strobe = 1'b0;
endmodule
