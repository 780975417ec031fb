// Merge of the four head read masters onto the AXI4 read port.
// AR bursts are granted round-robin through a flop-driven ready and queue in a two-entry
// output buffer. R beats land in a register at the north edge, with a spare entry behind
// it, and are offered to every head, and the head named by the ID takes it. Every output
// comes from flops, so no path runs from an input port to an output port.
module cde_read_merge
  import cde_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_enable,

  // heads
  input  logic [HEADS-1:0]                head_arvalid,
  output logic [HEADS-1:0]                head_arready,
  input  logic [HEADS-1:0][ADDR_BITS-1:0] head_araddr,
  input  logic [HEADS-1:0][7:0]           head_arlen,
  input  logic [HEADS-1:0][1:0]           head_arid,
  output logic [HEADS-1:0]                head_rvalid,
  input  logic [HEADS-1:0]                head_rready,
  output logic [DATA_BITS-1:0]            head_rdata,
  output logic                            head_rlast,
  output logic [HEADS-1:0]                read_error,

  // AXI4 read port
  output logic                            m_axi_arvalid,
  input  logic                            m_axi_arready,
  output logic [ADDR_BITS-1:0]            m_axi_araddr,
  output logic [7:0]                      m_axi_arlen,
  output logic [1:0]                      m_axi_arid,
  input  logic                            m_axi_rvalid,
  output logic                            m_axi_rready,
  input  logic [DATA_BITS-1:0]            m_axi_rdata,
  input  logic [1:0]                      m_axi_rid,
  input  logic [1:0]                      m_axi_rresp,
  input  logic                            m_axi_rlast
);

  localparam int AR_BITS = ADDR_BITS + 8 + 2;

  logic [HEADS-1:0]   grant;
  logic [1:0]         last_grant;
  logic               take;
  logic [AR_BITS-1:0] incoming;
  logic               out_valid;
  logic [AR_BITS-1:0] out_request;
  logic               skid_valid;
  logic [AR_BITS-1:0] skid_request;
  logic               out_fire;
  logic               out_load;
  logic               out_valid_next;
  logic               skid_valid_next;
  logic [HEADS-1:0]   candidates;
  logic               grant_any;
  logic [1:0]         grant_head;

  // AR transfer from the granted head
  assign head_arready = grant;
  assign take = |(grant & head_arvalid);

  always_comb begin
    incoming = '0;
    for (int head = 0; head < HEADS; head++) begin
      if (grant[head]) begin
        incoming = {head_arid[head], head_arlen[head], head_araddr[head]};
      end
    end
  end

  // two-entry AR buffer
  assign out_fire = out_valid && m_axi_arready;
  assign out_load = !out_valid || out_fire;

  always_comb begin
    if (out_load) begin
      out_valid_next = skid_valid || take;
      skid_valid_next = skid_valid && take;
    end else begin
      out_valid_next = 1'b1;
      skid_valid_next = skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  logic out_clk;
  logic skid_clk;

  cde_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && (skid_valid || take)),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  cde_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take && !(out_load && !skid_valid)),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_request <= skid_valid ? skid_request : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= incoming;
  end

  // A grant is given only when the buffer keeps a free entry after this edge, because
  // the head transfers in the next cycle whatever the port does.
  always_comb begin
    candidates = head_arvalid & ~(grant & head_arvalid);
    grant_any = 1'b0;
    grant_head = last_grant;
    for (int offset = 1; offset <= HEADS; offset++) begin
      logic [1:0] candidate;
      candidate = last_grant + 2'(offset);
      if (!grant_any && candidates[candidate]) begin
        grant_any = 1'b1;
        grant_head = candidate;
      end
    end
    if (out_valid_next && skid_valid_next) begin
      grant_any = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last_grant <= 2'd3;
    end else begin
      grant <= '0;
      if (grant_any) begin
        grant[grant_head] <= 1'b1;
        last_grant <= grant_head;
      end
    end
  end

  assign m_axi_arvalid = out_valid && port_rst_n;
  assign m_axi_araddr = out_request[ADDR_BITS-1:0];
  assign m_axi_arlen = out_request[ADDR_BITS+7:ADDR_BITS];
  assign m_axi_arid = out_request[AR_BITS-1:AR_BITS-2];

  // R ingress register with a spare entry
  // The port's ready comes from the spare entry's flop. Taken from the heads' readies, it
  // crossed the die from the lower heads to the north port and missed its 400 ps budget.
  // A beat that arrives while the register is held waits in the spare entry.
  logic                 beat_valid;
  logic [DATA_BITS-1:0] beat_data;
  logic [1:0]           beat_id;
  logic                 beat_last;
  logic                 beat_taken;
  logic                 beat_free;
  logic                 beat_valid_next;
  logic                 spare_valid;
  logic [DATA_BITS-1:0] spare_data;
  logic [1:0]           spare_id;
  logic                 spare_last;
  logic                 spare_valid_next;
  logic                 port_load;

  assign beat_taken = beat_valid && head_rready[beat_id];
  assign beat_free = !beat_valid || beat_taken;
  assign m_axi_rready = !spare_valid && port_rst_n;
  assign port_load = m_axi_rvalid && m_axi_rready;

  always_comb begin
    if (beat_free) begin
      beat_valid_next = spare_valid || port_load;
      spare_valid_next = 1'b0;
    end else begin
      beat_valid_next = 1'b1;
      spare_valid_next = spare_valid || port_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  logic beat_clk;
  logic spare_clk;

  cde_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_free && (spare_valid || port_load)),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  cde_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!beat_free && port_load),
    .test_enable (scan_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= spare_valid ? spare_data : m_axi_rdata;
    beat_id <= spare_valid ? spare_id : m_axi_rid;
    beat_last <= spare_valid ? spare_last : m_axi_rlast;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= m_axi_rdata;
    spare_id <= m_axi_rid;
    spare_last <= m_axi_rlast;
  end

  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      head_rvalid[head] = beat_valid && (beat_id == 2'(head));
    end
  end

  assign head_rdata = beat_data;
  assign head_rlast = beat_last;

  // error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= '0;
    end else begin
      for (int head = 0; head < HEADS; head++) begin
        read_error[head] <= port_load && (m_axi_rresp != 2'b00) && (m_axi_rid == 2'(head));
      end
    end
  end

endmodule
