// shifts a stream into every chain and expects it back after the chain's length, in phase or inverted
module scan_shift #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 2000
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // zeros, ones, then random bits, and at least this many of the random ones back
  localparam int ZEROS = 64;
  localparam int ONES = 64;
  localparam int RANDOM_MIN = 64;

  logic stream [CHAINS][CYCLES];
  int   length [CHAINS];
  int   parity [CHAINS];
  int   first_known [CHAINS];
  int   seen_parity [CHAINS];
  int   wrong [CHAINS];
  int   cycle;

  initial begin
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        parity[chain] = 0;
      end
      first_known[chain] = -1;
      seen_parity[chain] = -1;
      wrong[chain] = 0;
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        if (bit_index < ZEROS) begin
          stream[chain][bit_index] = 1'b0;
        end else if (bit_index < ZEROS + ONES) begin
          stream[chain][bit_index] = 1'b1;
        end else begin
          stream[chain][bit_index] = 1'($urandom);
        end
      end
    end
    scan_in = 'x;
  end

  // drive on the falling edge and sample there too, half a period after the shift
  always @(negedge clk) begin
    if (cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, scan_out[chain]);
        scan_in[chain] <= stream[chain][cycle];
      end
    end
    cycle <= cycle + 1;
  end

  // every flop starts unknown, so the first known bit out marks the chain's length
  task automatic check_bit(int chain, logic value);
    logic expected;
    if (first_known[chain] < 0 && !$isunknown(value)) begin
      first_known[chain] = cycle;
    end
    if (length[chain] >= 0 && cycle >= length[chain]) begin
      if (seen_parity[chain] < 0 && !$isunknown(value)) begin
        seen_parity[chain] = (value ^ stream[chain][cycle - length[chain]]) ? 1 : 0;
      end
      expected = stream[chain][cycle - length[chain]] ^ 1'(parity[chain]);
      if (value !== expected) begin
        if (wrong[chain] < 3) begin
          $display("scan_out[%0d] cycle %0d: %b, expected %b", chain, cycle, value, expected);
        end
        wrong[chain]++;
      end
    end
  endtask

  function automatic bit chain_passed(int chain);
    return length[chain] >= 0 && wrong[chain] == 0 && first_known[chain] == length[chain] &&
      CYCLES - length[chain] >= ZEROS + ONES + RANDOM_MIN;
  endfunction

  // one line a chain, and the count of failed chains
  function automatic int report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %2d  no length given  FAIL", chain);
      end else begin
        $display("chain %2d  length %4d  first known bit %4d  parity %0d (seen %0d)  %4d bits  %0d wrong  %s",
                 chain, length[chain], first_known[chain], parity[chain], seen_parity[chain],
                 CYCLES - length[chain], wrong[chain], chain_passed(chain) ? "pass" : "FAIL");
      end
      if (!chain_passed(chain)) begin
        failed++;
      end
    end
    return failed;
  endfunction

endmodule
