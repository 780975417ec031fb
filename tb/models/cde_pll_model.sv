`timescale 1ns / 1ps

// Behavioural PLL: clk_out = ref_clk x fb_div / 2^post_div once locked
module cde_pll (
  input  logic       ref_clk,
  input  logic       test_clk,
  input  logic       bypass,
  input  logic [6:0] fb_div,
  input  logic [1:0] post_div,
  output logic       clk_out,
  output logic       lock
);

  realtime reference_period = 0;
  realtime last_reference = 0;
  realtime half_period = 0;
  realtime next_edge = 0;
  logic [9:0] settings_seen = '0;
  int stable_cycles = 0;
  logic oscillator = 1'b0;

  wire [9:0] settings = {bypass, fb_div, post_div};

  // The reference period is measured, and lock needs 16 reference cycles
  // with the same settings.
  always @(posedge ref_clk) begin
    if (last_reference > 0) begin
      reference_period = $realtime - last_reference;
    end
    last_reference = $realtime;
    if (settings != settings_seen) begin
      settings_seen = settings;
      stable_cycles = 0;
    end else if (stable_cycles < 16) begin
      stable_cycles++;
    end
  end

  wire locked = settings == settings_seen && stable_cycles >= 16 && reference_period > 0 && fb_div != 7'd0;

  // The output stays low until lock. Edges are placed on an absolute grid so
  // that rounding to the time precision does not accumulate.
  initial begin
    forever begin
      oscillator = 1'b0;
      wait (locked);
      half_period = reference_period * (1 << post_div) / (2.0 * fb_div);
      next_edge = $realtime;
      while (locked) begin
        next_edge += half_period;
        #(next_edge - $realtime);
        oscillator = locked ? !oscillator : 1'b0;
      end
    end
  end

  assign clk_out = bypass ? test_clk : oscillator;
  assign lock = bypass || locked;

endmodule
