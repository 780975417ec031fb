`timescale 1ns / 1ps

// Encoder side of the tile stream, with optional back-pressure
module cde_tb_sink (
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast,
  input  logic [1:0]   tid,
  input  logic [21:0]  tuser,

  input  int           stall_mode,

  output logic         seen_valid,
  output logic [255:0] seen_data,
  output logic         seen_last,
  output logic [1:0]   seen_id,
  output logic [21:0]  seen_user,
  output realtime      seen_time
);

  int run_left = 0;
  bit stalled = 1'b0;

  initial begin
    tready = 1'b0;
    seen_valid = 1'b0;
    seen_data = '0;
    seen_last = 1'b0;
    seen_id = '0;
    seen_user = '0;
    seen_time = 0;
  end

  // Stall modes: 0 always ready, 1 ready in 70% of the cycles, 2 stalls of 1
  // to 60 cycles between ready runs of 1 to 40, 3 stalls of 1 to 400 cycles
  // between ready runs of 1 to 130, 4 never ready.
  always @(negedge aclk) begin
    bit ready;
    seen_valid <= 1'b0;
    if (!aresetn) begin
      tready <= 1'b0;
      run_left = 0;
      stalled = 1'b0;
    end else begin
      case (stall_mode)
        1: ready = $urandom_range(99) < 70;
        2, 3: begin
          if (run_left == 0) begin
            stalled = !stalled;
            if (stall_mode == 2) begin
              run_left = stalled ? $urandom_range(60, 1) : $urandom_range(40, 1);
            end else begin
              run_left = stalled ? $urandom_range(400, 1) : $urandom_range(130, 1);
            end
          end
          run_left--;
          ready = !stalled;
        end
        4: ready = 1'b0;
        default: ready = 1'b1;
      endcase
      tready <= ready;
      if (tvalid && ready) begin
        seen_valid <= 1'b1;
        seen_data <= tdata;
        seen_last <= tlast;
        seen_id <= tid;
        seen_user <= tuser;
        seen_time <= $realtime;
      end
    end
  end

endmodule
