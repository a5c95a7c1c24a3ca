module sqe_slice_dop
  import sqe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bypass_load,
  input  logic [7:0]                bypass_load_addr,
  input  logic [127:0]              bypass_load_data,
  input  logic                      issue_valid,
  input  logic [4:0]                issue_die,
  input  logic [2:0]                issue_slot,
  output logic                      read_valid,
  output logic [7:0]                read_addr,
  input  logic [127:0]              read_data,
  output logic                      fetch_valid,
  output logic                      bypass_valid,
  output logic [DIES_PER_SLICE-1:0] cancel_die_valid,
  output logic                      dop_valid,
  input  logic                      dop_ready,
  output logic [127:0]              dop_data
);

  logic [7:0]   bypass_addr;
  logic [127:0] bypass_data;
  logic         bypass_hit;
  logic [4:0]   fetch_die;
  logic         fetch_bypass;
  logic         load;
  logic         cancel;
  logic         port_valid_n;
  logic [127:0] port_data_n;
  logic         bypass_sent;
  logic         cancelled;
  logic [4:0]   cancelled_die;

  // bypass register, one command for an idle die
  assign bypass_hit = bypass_valid && (bypass_addr == {issue_die, issue_slot});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else if (bypass_load && !bypass_valid) begin
      bypass_valid <= 1'b1;
    end else if (bypass_sent) begin
      bypass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_load && !bypass_valid) begin
      bypass_addr <= bypass_load_addr;
      bypass_data <= bypass_load_data;
    end
  end

  // command memory read of the chosen slot
  assign read_valid = issue_valid && !bypass_hit;
  assign read_addr = {issue_die, issue_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_die <= '0;
      fetch_bypass <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_die <= issue_die;
      fetch_bypass <= bypass_hit;
    end
  end

  // port register; an operation that finds it still full is handed back to
  // its die and picked again, so dop_ready reaches only this stage and the
  // stages behind it stay full for a restart without a bubble
  assign load = fetch_valid && (!dop_valid || dop_ready);
  assign cancel = fetch_valid && dop_valid && !dop_ready;

  // the port flops hold the complement: the library's flops have only an
  // inverted output, which then drives the port with no gate after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_n <= 1'b1;
    end else begin
      port_valid_n <= !(load || (dop_valid && !dop_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_data_n <= ~(fetch_bypass ? bypass_data : read_data);
    end
  end

  assign dop_valid = !port_valid_n;
  assign dop_data = ~port_data_n;

  // the die and the bypass learn the outcome a cycle later, which keeps the
  // port's ready off their flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_sent <= 1'b0;
      cancelled <= 1'b0;
      cancelled_die <= '0;
    end else begin
      bypass_sent <= load && fetch_bypass;
      cancelled <= cancel;
      cancelled_die <= fetch_die;
    end
  end

  always_comb begin
    cancel_die_valid = '0;
    cancel_die_valid[cancelled_die] = cancelled;
  end

  // checks
  port_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (dop_valid && !dop_ready) |=> (dop_valid && $stable(dop_data)));
  bypass_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue_valid && bypass_hit && fetch_valid && fetch_bypass && (fetch_die == issue_die)));

endmodule
