package tsense_env;

  // temperature code the model reports
  logic [9:0] code = 10'h200;

  // set to stop conversions, as a stuck sensor would
  bit stop = 1'b0;

endpackage
