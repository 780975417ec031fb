// Reset synchronizers of both domains and the core reset pipeline.
// The core domain is reset by either reset port and, outside test mode, by a disabled PLL
// or a PLL without lock. Three synchronizer pairs in series hold it 6 cycles past the last
// source, and a fourth pair per consumer gives the core logic, each head and both port
// resets their own flop, all released 8 cycles after the source. Every stage is cleared
// by the source itself, so a stage whose input was low from power-up is cleared too.
module cde_reset_ctrl
  import cde_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_reg,
  input  logic             rst_core_n,
  input  logic             rst_reg_n,
  input  logic             pll_enable,
  input  logic             pll_lock,
  input  logic             test_mode,
  output logic             reg_rst_n,
  output logic             core_rst_n,
  output logic [HEADS-1:0] head_rst_n,
  output logic             axi_rst_n,
  output logic             axis_rst_n
);

  logic core_source_n;
  logic core_stage0_n;
  logic core_stage1_n;
  logic core_stage2_n;

  // register domain
  cde_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .async_rst_n (rst_reg_n),
    .release_in  (1'b1),
    .sync_rst_n  (reg_rst_n)
  );

  // core domain
  // In test mode the PLL control flops hold shifted values, so neither the enable nor the
  // lock may reset the core during capture.
  assign core_source_n = rst_core_n && rst_reg_n && ((pll_enable && pll_lock) || test_mode);

  cde_reset_sync u_core_stage0 (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (1'b1),
    .sync_rst_n  (core_stage0_n)
  );

  cde_reset_sync u_core_stage1 (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (core_stage0_n),
    .sync_rst_n  (core_stage1_n)
  );

  cde_reset_sync u_core_stage2 (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (core_stage1_n),
    .sync_rst_n  (core_stage2_n)
  );

  cde_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (core_stage2_n),
    .sync_rst_n  (core_rst_n)
  );

  for (genvar head = 0; head < HEADS; head++) begin : g_head
    cde_reset_sync u_head_reset (
      .clk         (clk_core),
      .async_rst_n (core_source_n),
      .release_in  (core_stage2_n),
      .sync_rst_n  (head_rst_n[head])
    );
  end

  // port resets, placed at the north and east edges
  cde_reset_sync u_axi_reset (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (core_stage2_n),
    .sync_rst_n  (axi_rst_n)
  );

  cde_reset_sync u_axis_reset (
    .clk         (clk_core),
    .async_rst_n (core_source_n),
    .release_in  (core_stage2_n),
    .sync_rst_n  (axis_rst_n)
  );

endmodule
