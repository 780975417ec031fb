// A gated clock rises only with the clock of its gate
`timescale 1ns / 1ps
module clock_gate_check (
  input logic clk,
  input logic gated_clk
);

  always @(posedge gated_clk) begin
    if (!clk) begin
      tb_head.errors = tb_head.errors + 1;
      $display("ERROR %m: gated clock rises while the clock of its gate is low");
    end
  end

endmodule

bind cde_clock_gate clock_gate_check u_edge_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
