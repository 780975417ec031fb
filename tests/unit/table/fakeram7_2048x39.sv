// Behavioural model of the 2048x39 table SRAM for unit tests
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [0:2047];

  // power-up contents with the valid bit set, so that a missing clear shows up
  initial begin
    for (int row = 0; row < 2048; row++) begin
      mem[row] = {7'h7f, 32'hdead_0000 ^ 32'(row)};
    end
  end

  // Read data outside an access are poisoned, so that a late sample shows up in the test.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 39'h5a_a55a_a55a;
    end
  end

endmodule
