// Lookup ingress and verdict return registers of the four heads, and the 4 x 8 crossbar.
// The ingress register keeps the tile and signature until the next request of its head,
// so the bank channels can take them at grant time without a copy of their own.
module cde_lookup_xbar
  import cde_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_enable,

  // heads
  input  logic [HEADS-1:0]                     lookup_valid,
  input  logic [HEADS-1:0][TILE_BITS-1:0]      lookup_tile,
  input  logic [HEADS-1:0][SIGNATURE_BITS-1:0] lookup_signature,
  output logic [HEADS-1:0]                     lookup_done,
  output logic [HEADS-1:0]                     lookup_changed,

  // bank channels
  output logic [BANKS-1:0][HEADS-1:0]          bank_request,
  output logic [HEADS-1:0][8:0]                bank_row,
  output logic [HEADS-1:0][SIGNATURE_BITS-1:0] bank_signature,
  input  logic [BANKS-1:0]                     verdict_valid,
  input  logic [BANKS-1:0][1:0]                verdict_head,
  input  logic [BANKS-1:0]                     verdict_changed
);

  logic [HEADS-1:0]                     ingress_valid;
  logic [HEADS-1:0][TILE_BITS-1:0]      ingress_tile;
  logic [HEADS-1:0][SIGNATURE_BITS-1:0] ingress_signature;
  logic [HEADS-1:0]                     return_done;
  logic [HEADS-1:0]                     return_changed;

  // ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= '0;
    end else begin
      ingress_valid <= lookup_valid;
    end
  end

  for (genvar head = 0; head < HEADS; head++) begin : g_ingress
    logic                      ingress_clk;
    logic [TILE_BITS-1:0]      tile;
    logic [SIGNATURE_BITS-1:0] signature;

    cde_clock_gate u_ingress_gate (
      .clk         (clk),
      .enable      (lookup_valid[head]),
      .test_enable (scan_enable),
      .gated_clk   (ingress_clk)
    );

    always_ff @(posedge ingress_clk) begin
      tile <= lookup_tile[head];
      signature <= lookup_signature[head];
    end

    assign ingress_tile[head] = tile;
    assign ingress_signature[head] = signature;
  end

  // bank select by tile[2:0]
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int head = 0; head < HEADS; head++) begin
        bank_request[bank][head] = ingress_valid[head] && (ingress_tile[head][2:0] == 3'(bank));
      end
    end
  end

  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      bank_row[head] = ingress_tile[head][TILE_BITS-1:3];
      bank_signature[head] = ingress_signature[head];
    end
  end

  // verdict return
  always_comb begin
    return_done = '0;
    return_changed = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int head = 0; head < HEADS; head++) begin
        if (verdict_valid[bank] && (verdict_head[bank] == 2'(head))) begin
          return_done[head] = 1'b1;
          return_changed[head] = verdict_changed[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
    end else begin
      lookup_done <= return_done;
    end
  end

  always_ff @(posedge clk) begin
    lookup_changed <= return_changed;
  end

endmodule
