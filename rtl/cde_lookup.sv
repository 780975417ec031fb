// Tile-state lookup port, registered both ways, one lookup in flight
module cde_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [11:0] request_tile,
  input  logic [31:0] request_signature,
  output logic        verdict_valid,
  output logic        verdict_changed,

  output logic        lookup_valid,
  output logic [11:0] lookup_tile,
  output logic [31:0] lookup_signature,
  input  logic        lookup_done,
  input  logic        lookup_changed
);

  logic in_flight;
  logic done_q;
  logic changed_q;

  assign request_ready = !in_flight;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid & request_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid & request_ready) begin
      lookup_tile <= request_tile;
      lookup_signature <= request_signature;
    end
  end

  // verdict register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      changed_q <= 1'b0;
    end else begin
      done_q <= lookup_done;
      changed_q <= lookup_changed;
    end
  end

  // A verdict with no lookup in flight is dropped, so a stray done after a
  // reset of the head alone cannot free a slot.
  assign verdict_valid = done_q & in_flight;
  assign verdict_changed = changed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (request_valid & request_ready) begin
      in_flight <= 1'b1;
    end else if (done_q) begin
      in_flight <= 1'b0;
    end
  end

endmodule
