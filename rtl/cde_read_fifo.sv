// Four-beat read FIFO of a head, popped by zero, one or two beats a cycle
module cde_read_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 R channel
  input  logic         read_rvalid,
  output logic         read_rready,
  input  logic [255:0] read_rdata,

  // compose side, the two oldest beats as even and odd entries
  output logic [2:0]   count,
  output logic [255:0] even,
  output logic [255:0] odd,
  output logic         odd_first,
  input  logic [1:0]   pop
);

  logic [3:0][255:0] entry;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic              ready_q;
  logic              push;
  logic [2:0]        count_next;

  // from the flop alone, so no path runs from rst_n to the head's port
  assign read_rready = ready_q;
  assign push = read_rvalid & read_rready;

  // The oldest beat is odd when the read pointer is odd, and compose then swaps the two.
  assign even = entry[{read_pointer[1] ^ read_pointer[0], 1'b0}];
  assign odd = entry[{read_pointer[1], 1'b1}];
  assign odd_first = read_pointer[0];

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= read_rdata;
    end
  end

  // pointers and count
  assign count_next = count + {2'b00, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer + pop;
      count <= count_next;
      ready_q <= ~count_next[2];
    end
  end

endmodule
