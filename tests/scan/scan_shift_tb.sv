// Scan shift simulation of the top netlist with the heads inside
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // Every chain is shifted past its length by this many bits, and its output
  // must match the input over that window.
  localparam integer MARGIN = 256;
  localparam integer SHIFTS = LONGEST + MARGIN;

  reg clk_test = 1'b1;
  reg clk_reg = 1'b0;
  reg clk_ref = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_enable = 1'b1;
  reg [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  always #5 clk_test = !clk_test;
  always #2.5 clk_reg = !clk_reg;
  always #5 clk_ref = !clk_ref;

  // functional ports idle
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

  cde_top dut (
    .m_axi_aclk     (m_axi_aclk),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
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
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .clk_reg        (clk_reg),
    .clk_ref        (clk_ref),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       (11'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clear and preset pins of the reset synchronizers
  wire [ASYNC_WIDTH-1:0] async_pins = `ASYNC_PIN_LIST;

  // patterns, one xorshift generator a chain
  reg [SHIFTS-1:0] sent [0:CHAINS-1];
  reg [SHIFTS-1:0] seen [0:CHAINS-1];
  reg [31:0] generator [0:CHAINS-1];
  integer async_faults = 0;
  integer passes = 0;
  integer failures = 0;
  integer chain;
  integer shift;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      generator[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end

    // Bits go in at the falling edge, and scan_out is read there before the
    // next bit, so after L rising edges it shows the bit sent L cycles earlier.
    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
      @(negedge clk_test);
      if (ASYNC_PINS > 0 && async_pins !== {ASYNC_WIDTH{1'b1}}) begin
        async_faults = async_faults + 1;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][shift] = scan_out[chain];
        generator[chain] = generator[chain] ^ (generator[chain] << 13);
        generator[chain] = generator[chain] ^ (generator[chain] >> 17);
        generator[chain] = generator[chain] ^ (generator[chain] << 5);
        sent[chain][shift] = generator[chain][0];
        scan_in[chain] = generator[chain][0];
      end
    end
    @(negedge clk_test);
    check_chains;
    $finish;
  end

  // Measured length: the one delay at which every bit seen matches the bit
  // sent, with one polarity, over at least MARGIN bits
  task check_chains;
    integer delay;
    integer bit_index;
    integer found;
    integer found_inverted;
    reg direct_match;
    reg inverse_match;
    integer expected;
    reg expected_inverted;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected = NETLIST_LENGTH[32*chain +: 32];
        expected_inverted = NETLIST_INVERTED[chain];
        found = -1;
        found_inverted = 0;
        for (delay = 1; delay <= SHIFTS - MARGIN && found < 0; delay = delay + 1) begin
          direct_match = 1'b1;
          inverse_match = 1'b1;
          for (bit_index = delay; bit_index < SHIFTS && (direct_match || inverse_match); bit_index = bit_index + 1) begin
            if (seen[chain][bit_index] !== sent[chain][bit_index - delay]) begin
              direct_match = 1'b0;
            end
            if (seen[chain][bit_index] !== !sent[chain][bit_index - delay]) begin
              inverse_match = 1'b0;
            end
          end
          if (direct_match || inverse_match) begin
            found = delay;
            found_inverted = inverse_match;
          end
        end
        if (found < 0) begin
          failures = failures + 1;
          $display("FAIL chain_%0d no length up to %0d reproduces scan_in (netlist %0d flops)", chain, SHIFTS - MARGIN,
                   expected);
        end else if (found != expected || found_inverted != expected_inverted) begin
          failures = failures + 1;
          $display("FAIL chain_%0d length %0d %0s, netlist %0d %0s", chain, found,
                   found_inverted ? "inverting" : "non-inverting", expected,
                   expected_inverted ? "inverting" : "non-inverting");
        end else begin
          passes = passes + 1;
          $display("PASS chain_%0d length %0d %0s as the netlist, %0d bits compared", chain, found,
                   found_inverted ? "inverting" : "non-inverting", SHIFTS - found);
        end
      end
      if (async_faults == 0) begin
        passes = passes + 1;
        $display("PASS async_pins %0d clear and preset pins inactive in all %0d shifts", ASYNC_PINS, SHIFTS);
      end else begin
        failures = failures + 1;
        $display("FAIL async_pins clear or preset active or unknown in %0d of %0d shifts", async_faults, SHIFTS);
      end
      $display("SUMMARY %0d passed, %0d failed", passes, failures);
    end
  endtask

endmodule
