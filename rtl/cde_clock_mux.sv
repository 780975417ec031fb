module cde_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // static select, changed only with both clocks quiet or in test set-up
  assign clk_out = select ? clk1 : clk0;

endmodule
