// PLL control register in clk_reg, and the test-mode overrides of the PLL pins
module cde_pll_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [10:0] wdata,
  output logic        refused,
  output logic [10:0] value,
  output logic        enable,
  output logic        pll_bypass,
  output logic [6:0]  pll_fb_div,
  output logic [1:0]  pll_post_div
);

  localparam logic [6:0] FB_DIV_RESET = 7'd45;
  localparam logic [1:0] POST_DIV_RESET = 2'd2;

  logic       bypass;
  logic [6:0] fb_div;
  logic [1:0] post_div;
  logic       settings_changed;

  // dividers and bypass change only while the PLL is disabled
  assign settings_changed = (wdata[1] != bypass) || (wdata[8:2] != fb_div) || (wdata[10:9] != post_div);
  assign refused = (wdata[8:2] == 7'd0) || (enable && wdata[0] && settings_changed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      bypass <= 1'b0;
      fb_div <= FB_DIV_RESET;
      post_div <= POST_DIV_RESET;
    end else if (write && !refused) begin
      enable <= wdata[0];
      bypass <= wdata[1];
      fb_div <= wdata[8:2];
      post_div <= wdata[10:9];
    end
  end

  assign value = {post_div, fb_div, bypass, enable};

  // In test mode the control flops hold shifted values, so the pins are forced.
  assign pll_bypass = bypass || test_mode;
  assign pll_fb_div = test_mode ? FB_DIV_RESET : fb_div;
  assign pll_post_div = test_mode ? POST_DIV_RESET : post_div;

endmodule
