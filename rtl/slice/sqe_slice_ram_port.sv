module sqe_slice_ram_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [7:0]       read_addr,
  output logic [WIDTH-1:0] read_data,
  input  logic             push_valid,
  input  logic [7:0]       push_addr,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             pending,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [WIDTH-1:0] ram_wdata,
  input  logic [WIDTH-1:0] ram_rdata
);

  logic [1:0]       entry_valid;
  logic [7:0]       entry_addr [2];
  logic [WIDTH-1:0] entry_data [2];
  logic             head;
  logic             tail;
  logic [1:0]       match;
  logic             forward;
  logic             forward_index;
  logic             ram_read;
  logic             ram_write;
  logic             pop;
  logic             last_forward;
  logic             last_index;

  // forwarding from the write buffer
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      match[i] = entry_valid[i] && (entry_addr[i] == read_addr);
    end
  end

  // with two writes to one slot pending, the younger one holds the current command
  assign forward = read_valid && (match != 2'b00);
  assign forward_index = (match == 2'b11) ? !head : match[1];

  // reads first, then the oldest pending write
  assign ram_read = read_valid && !forward;
  assign ram_write = !ram_read && entry_valid[head] && !(forward && (forward_index == head));
  assign pop = ram_write;

  assign ram_ce = ram_read || ram_write;
  assign ram_we = ram_write;
  assign ram_addr = ram_read ? read_addr : entry_addr[head];
  assign ram_wdata = entry_data[head];

  // a write that arrives while the buffer is full takes the entry that the head leaves
  assign tail = (entry_valid[head] && !(full && pop)) ? !head : head;
  assign full = entry_valid == 2'b11;
  assign pending = entry_valid != 2'b00;

  // buffer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push_valid && (tail == i[0])) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (head == i[0])) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push_valid && (tail == i[0])) begin
        entry_addr[i] <= push_addr;
        entry_data[i] <= push_data;
      end
    end
  end

  // read data source, taken in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_forward <= 1'b0;
      last_index <= 1'b0;
    end else begin
      last_forward <= forward;
      last_index <= forward_index;
    end
  end

  assign read_data = last_forward ? entry_data[last_index] : ram_rdata;

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push_valid && full && !pop));
  one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ram_read && ram_write));

endmodule
