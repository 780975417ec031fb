`timescale 1ns / 1ps

// AXI4 read slave whose bytes are a fixed hash of their address
module cde_tb_memory (
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [1:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           latency,
  input  bit           interleave,
  input  int           stall_percent,
  input  bit           error_armed,
  input  int           burst_limit,

  output logic         seen_valid,
  output logic [39:0]  seen_address,
  output logic [7:0]   seen_length,
  output logic [1:0]   seen_id,
  output logic         seen_error,
  output realtime      seen_time,
  output int           bursts_due
);

  typedef struct {
    logic [39:0] address;
    int beats;
    int sent;
    longint order;
    longint due;
    bit error;
  } burst_t;

  burst_t bursts[4][$];
  longint cycle = 0;
  longint order = 0;
  bit presenting = 1'b0;
  int presenting_id = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = 2'b0;
    rresp = 2'b0;
    rlast = 1'b0;
    seen_valid = 1'b0;
    seen_address = '0;
    seen_length = '0;
    seen_id = '0;
    seen_error = 1'b0;
    seen_time = 0;
    bursts_due = 0;
  end

  // Outputs change at the falling edge and handshakes are decided there for
  // the next rising edge, so the bench never races the forwarded clock.
  always @(negedge aclk) begin
    bit address_ready;
    int candidates[$];
    candidates.delete();
    seen_valid <= 1'b0;
    cycle++;

    if (!aresetn) begin
      for (int id = 0; id < 4; id++) begin
        bursts[id].delete();
      end
      presenting = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      bursts_due <= 0;
    end else begin

      // address channel, with an optional limit on bursts in flight
      address_ready = stall_percent == 0 || $urandom_range(99) >= stall_percent;
      if (burst_limit != 0 && bursts[0].size() + bursts[1].size() + bursts[2].size() + bursts[3].size() >= burst_limit) begin
        address_ready = 1'b0;
      end
      arready <= address_ready;
      if (arvalid && address_ready) begin
        burst_t burst;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.order = order++;
        burst.due = cycle + latency;
        burst.error = error_armed;
        bursts[arid].push_back(burst);
        seen_valid <= 1'b1;
        seen_address <= araddr;
        seen_length <= arlen;
        seen_id <= arid;
        seen_error <= error_armed;
        seen_time <= $realtime;
      end

      // data channel, in order of acceptance or interleaved across IDs
      if (!presenting && (stall_percent == 0 || $urandom_range(99) >= stall_percent)) begin
        for (int id = 0; id < 4; id++) begin
          if (bursts[id].size() != 0 && bursts[id][0].due <= cycle) begin
            candidates.push_back(id);
          end
        end
        if (candidates.size() != 0) begin
          presenting = 1'b1;
          presenting_id = candidates[0];
          if (interleave) begin
            presenting_id = candidates[$urandom_range(candidates.size() - 1)];
          end else begin
            foreach (candidates[k]) begin
              if (bursts[candidates[k]][0].order < bursts[presenting_id][0].order) begin
                presenting_id = candidates[k];
              end
            end
          end
        end
      end

      if (presenting) begin
        burst_t burst;
        burst = bursts[presenting_id][0];
        rvalid <= 1'b1;
        rdata <= cde_model::memory_beat(burst.address + 40'(32 * burst.sent));
        rid <= 2'(presenting_id);
        rresp <= burst.error ? 2'b10 : 2'b00;
        rlast <= burst.sent == burst.beats - 1;
        if (rready) begin
          bursts[presenting_id][0].sent++;
          if (bursts[presenting_id][0].sent == burst.beats) begin
            void'(bursts[presenting_id].pop_front());
          end
          presenting = 1'b0;
        end
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end

      bursts_due <= bursts[0].size() + bursts[1].size() + bursts[2].size() + bursts[3].size();
    end
  end

endmodule
