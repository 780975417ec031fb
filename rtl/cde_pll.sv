(* blackbox *)
module cde_pll (
  input  logic       ref_clk,
  input  logic       test_clk,
  input  logic       bypass,
  input  logic [6:0] fb_div,
  input  logic [1:0] post_div,
  output logic       clk_out,
  output logic       lock
);
endmodule
