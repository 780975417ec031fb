// Four-state reset simulation of the top netlist with the heads inside
`timescale 1ns / 1ps

module reset_x_tb;

  // Minimum reset length of both ports (4 clk_reg cycles), and the idle
  // stretch in core cycles after the core domain leaves reset
  localparam real RESET_NS = 20.0;
  localparam integer IDLE_CYCLES = 500;
  localparam real LOCK_TIMEOUT_NS = 2000.0;

  reg clk_reg = 1'b0;
  reg clk_ref = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  always #2.5 clk_reg = !clk_reg;
  always #5 clk_ref = !clk_ref;

  wire m_axi_aclk;
  wire m_axi_aresetn;
  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [1:0] m_axi_arid;
  wire m_axi_rready;
  wire m_axis_aclk;
  wire m_axis_aresetn;
  wire m_axis_tvalid;
  wire [255:0] m_axis_tdata;
  wire m_axis_tlast;
  wire [1:0] m_axis_tid;
  wire [21:0] m_axis_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;
  wire [19:0] scan_out;

  // Every input is known from time 0: an idle interconnect that would take a
  // burst, an encoder that is ready, and no register access.
  cde_top dut (
    .m_axi_aclk     (m_axi_aclk),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rid      (2'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axis_aclk    (m_axis_aclk),
    .m_axis_aresetn (m_axis_aresetn),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .clk_reg        (clk_reg),
    .clk_ref        (clk_ref),
    .clk_test       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       (11'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // control outputs
  localparam integer CONTROLS = 9;
  wire [CONTROLS-1:0] controls = {m_axi_aclk, m_axi_aresetn, m_axi_arvalid, m_axi_rready, m_axis_aclk,
                                  m_axis_aresetn, m_axis_tvalid, reg_ack, reg_err};
  reg [8*16-1:0] control_names [0:CONTROLS-1];

  // Valid, ready and the port resets must be low while the logic behind them
  // is in reset, before the first clock edge too.
  localparam integer HELD = 6;
  wire [HELD-1:0] held = {m_axi_aresetn, m_axi_arvalid, m_axi_rready, m_axis_aresetn, m_axis_tvalid, reg_ack};
  reg [8*16-1:0] held_names [0:HELD-1];

  integer unknown_cycles [0:CONTROLS-1];
  integer first_unknown [0:CONTROLS-1];
  integer held_faults [0:HELD-1];
  integer held_samples = 0;
  integer payload_unknown = 0;
  integer cycle;
  integer idle_cycles = 0;
  integer passes = 0;
  integer index;
  integer failures = 0;
  real release_time;
  real ready_time;

  initial begin
    control_names[8] = "m_axi_aclk";
    control_names[7] = "m_axi_aresetn";
    control_names[6] = "m_axi_arvalid";
    control_names[5] = "m_axi_rready";
    control_names[4] = "m_axis_aclk";
    control_names[3] = "m_axis_aresetn";
    control_names[2] = "m_axis_tvalid";
    control_names[1] = "reg_ack";
    control_names[0] = "reg_err";
    held_names[5] = "m_axi_aresetn";
    held_names[4] = "m_axi_arvalid";
    held_names[3] = "m_axi_rready";
    held_names[2] = "m_axis_aresetn";
    held_names[1] = "m_axis_tvalid";
    held_names[0] = "reg_ack";
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    for (index = 0; index < HELD; index = index + 1) begin
      held_faults[index] = 0;
    end
  end

  // Before the first clock edge (clk_reg rises at 2.5 ns, the PLL has no lock)
  initial begin
    #1;
    sample_held;
    if (held === {HELD{1'b0}}) begin
      passes = passes + 1;
      $display("PASS before_first_edge valid, ready and port resets low at %0.1f ns", $realtime);
    end else begin
      failures = failures + 1;
      $display("FAIL before_first_edge valid, ready and port resets are %b at %0.1f ns, not all low", held, $realtime);
    end
  end

  // Both resets at their minimum length, released together. The PLL then
  // locks on its reset settings and the core domain leaves reset once the
  // pipeline has run on the core clock.
  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    release_time = $realtime;
  end

  // In reset: sampled on every clk_reg edge until the core domain is out
  always @(posedge clk_reg) begin
    if (m_axi_aresetn !== 1'b1 || m_axis_aresetn !== 1'b1) begin
      sample_held;
    end
  end

  task sample_held;
    begin
      held_samples = held_samples + 1;
      // the port resets themselves and everything they hold
      if (m_axi_aresetn !== 1'b0 && m_axi_aresetn !== 1'b1) held_faults[5] = held_faults[5] + 1;
      if (m_axi_aresetn !== 1'b1 && m_axi_arvalid !== 1'b0) held_faults[4] = held_faults[4] + 1;
      if (m_axi_aresetn !== 1'b1 && m_axi_rready !== 1'b0) held_faults[3] = held_faults[3] + 1;
      if (m_axis_aresetn !== 1'b0 && m_axis_aresetn !== 1'b1) held_faults[2] = held_faults[2] + 1;
      if (m_axis_aresetn !== 1'b1 && m_axis_tvalid !== 1'b0) held_faults[1] = held_faults[1] + 1;
      if (!rst_reg_n && reg_ack !== 1'b0) held_faults[0] = held_faults[0] + 1;
    end
  endtask

  initial begin
    // core domain out of reset, seen at the port resets
    fork : wait_ready
      begin
        wait (m_axi_aresetn === 1'b1 && m_axis_aresetn === 1'b1);
        disable wait_ready;
      end
      begin
        #(LOCK_TIMEOUT_NS);
        disable wait_ready;
      end
    join
    ready_time = $realtime;
    if (m_axi_aresetn !== 1'b1 || m_axis_aresetn !== 1'b1) begin
      $display("FAIL core_reset_release port resets not released %0.1f ns after the resets (m_axi_aresetn %b, m_axis_aresetn %b)",
               LOCK_TIMEOUT_NS, m_axi_aresetn, m_axis_aresetn);
      failures = failures + 1;
      finish_run;
    end
    passes = passes + 1;
    $display("PASS core_reset_release port resets high %0.1f ns after the reset ports", ready_time - release_time);

    // idle operation, sampled in the middle of each core cycle
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(posedge m_axi_aclk);
      #0.2;
      idle_cycles = idle_cycles + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1 && !(index == 8 || index == 4)) begin
          unknown_cycles[index] = unknown_cycles[index] + 1;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
      if ((^{m_axi_araddr, m_axi_arlen, m_axi_arid, m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser, reg_rdata}) === 1'bx) begin
        payload_unknown = payload_unknown + 1;
      end
    end
    finish_run;
  end

  // The forwarded clocks are checked at both phases.
  always @(m_axi_aclk or m_axis_aclk) begin
    if ($realtime > ready_time && ready_time > 0.0) begin
      if (m_axi_aclk !== 1'b0 && m_axi_aclk !== 1'b1) begin
        unknown_cycles[8] = unknown_cycles[8] + 1;
      end
      if (m_axis_aclk !== 1'b0 && m_axis_aclk !== 1'b1) begin
        unknown_cycles[4] = unknown_cycles[4] + 1;
      end
    end
  end

  task finish_run;
    begin
      for (index = HELD - 1; index >= 0; index = index - 1) begin
        if (held_faults[index] == 0 && held_samples > 0) begin
          passes = passes + 1;
          $display("PASS in_reset_%0s low and known in all %0d samples in reset", held_names[index], held_samples);
        end else begin
          failures = failures + 1;
          $display("FAIL in_reset_%0s not low in %0d of %0d samples in reset", held_names[index], held_faults[index], held_samples);
        end
      end
      for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
        if (idle_cycles < IDLE_CYCLES) begin
          failures = failures + 1;
          $display("FAIL known_%0s only %0d of %0d idle core cycles were run", control_names[index], idle_cycles, IDLE_CYCLES);
        end else if (unknown_cycles[index] == 0) begin
          passes = passes + 1;
          $display("PASS known_%0s known in all %0d idle core cycles after reset", control_names[index], idle_cycles);
        end else begin
          failures = failures + 1;
          $display("FAIL known_%0s unknown in %0d idle core cycles, first at cycle %0d", control_names[index],
                   unknown_cycles[index], first_unknown[index]);
        end
      end
      $display("NOTE payload outputs (address, data, tlast, tid, tuser, reg_rdata) hold an unknown bit in %0d of %0d idle cycles",
               payload_unknown, idle_cycles);
      $display("SUMMARY %0d passed, %0d failed", passes, failures);
      $finish;
    end
  endtask

endmodule
