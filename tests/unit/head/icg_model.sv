// Behavioural model of the ASAP7 integrated clock gate for simulation
`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // blocking assignment keeps the gated edge in the same step as CLK
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
