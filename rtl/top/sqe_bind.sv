module sqe_bind (
  input  logic         clk,
  input  logic         rst_n,

  // from ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_qid,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_stamp,

  // binding table window, toggle handshake with the register file
  input  logic         table_req,
  input  logic         table_open,
  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [31:0]  table_wdata,
  output logic         table_ack,
  output logic [31:0]  table_rdata,

  // binding ram
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [31:0]  ram_wdata,
  input  logic [31:0]  ram_rdata,

  // C1 stage
  output logic         c1_valid,
  input  logic         c1_advance,
  output logic [127:0] c1_data,
  output logic [7:0]   c1_qid,
  output logic [1:0]   c1_kind,
  output logic [3:0]   c1_stamp,
  output logic [6:0]   c1_die,
  output logic         c1_read,
  output logic         c1_write,
  output logic         c1_copy,
  output logic         c1_invalid,
  output logic         c1_header_ok,
  output logic [2:0]   c1_slot_ok,

  // host commands leaving C0, and the slices of those at C1 with a known binding
  output logic         host_load,
  output logic [3:0]   c1_host_slices,
  output logic [3:0]   spare_host_slices
);

  import sqe_pkg::*;

  logic       table_take;
  logic       table_busy;
  logic       load;
  logic       ready_held;

  // table access takes the next cycle of the port
  assign table_take = table_open && (table_req != table_ack) && !table_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !table_open) begin
      table_busy <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      table_busy <= table_take;
      if (table_busy) begin
        table_ack <= !table_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_busy) begin
      table_rdata <= ram_rdata;
    end
  end

  // C0 is read every cycle, so the binding is fresh in the cycle after a load
  assign load = in_valid && in_ready;
  assign in_ready = ready_held && !table_take;

  always_comb begin
    if (table_take) begin
      ram_ce = 1'b1;
      ram_we = table_write;
      ram_addr = table_index;
      ram_wdata = table_wdata;
    end else begin
      ram_ce = in_valid;
      ram_we = 1'b0;
      ram_addr = in_qid;
      ram_wdata = table_wdata;
    end
  end

  // decoded fields
  localparam int WORD = 128 + 8 + 2 + 5 + 3 + 4;

  logic [7:0]  opcode;
  logic [7:0]  count;
  logic [3:0]  nsrc;
  logic [11:0] dest_lo;
  logic [11:0] dest_hi;
  logic [8:0]  page_end;
  logic        head;
  logic [2:0]  slot_ok;
  logic [4:0]  flags;
  logic [WORD-1:0] in_word;
  logic [WORD-1:0] main_word;
  logic [WORD-1:0] spare_word;

  assign head = (in_kind == 2'd0);
  assign opcode = in_data[7:0];
  assign count = in_data[CPH_COUNT_LSB +: 8];
  assign nsrc = in_data[CPH_NSRC_LSB +: 4];
  assign dest_lo = in_data[CPH_LO_LSB +: 12];
  assign dest_hi = in_data[CPH_HI_LSB +: 12];
  assign page_end = {1'b0, in_data[CPH_PAGE_LSB +: 8]} + {1'b0, count};

  // range slots of a copy's second beat
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_ok[k] = in_data[32*k+RNG_LO_LSB +: 12] <= in_data[32*k+RNG_HI_LSB +: 12];
    end
  end

  always_comb begin
    flags[0] = head && (opcode == OPC_READ);
    flags[1] = head && ((opcode == OPC_PROGRAM) || (opcode == OPC_ERASE));
    flags[2] = head && (opcode == OPC_COPY);
    flags[3] = head && (opcode != OPC_READ) && (opcode != OPC_PROGRAM) && (opcode != OPC_ERASE) && (opcode != OPC_COPY);
    flags[4] = (count != 8'd0) && (count <= 8'd128) && (nsrc != 4'd0) && (nsrc <= 4'd3) && (dest_lo <= dest_hi) && ((page_end <= 9'd256) || (dest_lo < dest_hi));
  end

  assign in_word = {in_stamp, slot_ok, flags, in_kind, in_qid, in_data};

  // C1 holds two commands, so that a stop at C2 reaches C0 a cycle later
  logic       spare_valid;
  logic       main_fresh;
  logic       spare_fresh;
  logic [6:0] main_die;
  logic [6:0] spare_die;
  logic [6:0] spare_die_now;
  logic       main_open;

  assign main_open = !c1_valid || c1_advance;
  assign c1_die = main_fresh ? ram_rdata[6:0] : main_die;
  assign spare_die_now = spare_fresh ? ram_rdata[6:0] : spare_die;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_held <= 1'b0;
      main_fresh <= 1'b0;
      spare_fresh <= 1'b0;
    end else if (main_open) begin
      c1_valid <= spare_valid || load;
      spare_valid <= 1'b0;
      ready_held <= 1'b1;
      main_fresh <= !spare_valid && load;
      spare_fresh <= 1'b0;
    end else begin
      spare_valid <= spare_valid || load;
      ready_held <= !(spare_valid || load);
      main_fresh <= 1'b0;
      spare_fresh <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      main_word <= spare_valid ? spare_word : in_word;
      main_die <= spare_die_now;
    end else begin
      main_die <= c1_die;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_open && load) begin
      spare_word <= in_word;
    end
    spare_die <= spare_die_now;
  end

  assign host_load = load && (flags[0] || flags[1]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      c1_host_slices[s] = c1_valid && (c1_read || c1_write) && (c1_die[6:5] == 2'(s));
      spare_host_slices[s] = spare_valid && (spare_word[138] || spare_word[139]) && (spare_die_now[6:5] == 2'(s));
    end
  end

  assign c1_data = main_word[127:0];
  assign c1_qid = main_word[135:128];
  assign c1_kind = main_word[137:136];
  assign c1_read = main_word[138];
  assign c1_write = main_word[139];
  assign c1_copy = main_word[140];
  assign c1_invalid = main_word[141];
  assign c1_header_ok = main_word[142];
  assign c1_slot_ok = main_word[145:143];
  assign c1_stamp = main_word[149:146];

endmodule
