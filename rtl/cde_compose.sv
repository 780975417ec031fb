// Compose stage of a head.
// Each run from the span queue is cut into segments that stay inside one lane group of an
// output beat. A segment takes its pixels from the first one or two beats of the read FIFO
// through a halfword rotator, is widened from RGB565 where needed, and is merged into the
// beat being assembled. A beat leaves when its last segment is merged.
module cde_compose
  import cde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // span queue head
  input  logic         span_valid,
  output logic         span_ready,
  input  logic         span_background,
  input  logic         span_rgb565,
  input  logic [4:0]   span_start,
  input  logic [5:0]   span_end,
  input  logic [4:0]   span_offset,

  input  logic [31:0]  background,

  // read FIFO
  input  logic [2:0]   fifo_count,
  input  logic [255:0] fifo_even,
  input  logic [255:0] fifo_odd,
  input  logic         fifo_odd_first,
  output logic [1:0]   fifo_pop,

  // composed beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  localparam int LANES = PIXEL_LANES;
  localparam int ROTATED = 2 * LANES;

  // ---------------------------------------------------------------------------
  // segmenter

  logic       run_valid;
  logic       run_background;
  logic       run_rgb565;
  logic [5:0] run_end;
  logic [4:0] column;
  logic [4:0] offset;

  logic       segment_push;
  logic       segment_full;

  logic [2:0] lane;
  logic       upper_group;
  logic [2:0] group_start;
  logic [3:0] group_end;
  logic [5:0] group_limit;
  logic [5:0] segment_end;
  logic [3:0] segment_pixels;
  logic [5:0] segment_bytes;
  logic [5:0] segment_sum;
  logic       segment_last;
  logic       segment_spill;
  logic [1:0] segment_pops;
  logic [1:0] segment_needs;
  logic [2:0] segment_lane;
  logic [4:0] segment_rotate;
  logic [7:0] segment_mask;
  logic       segment_emit;

  assign lane = column[2:0];
  assign upper_group = (4'(lane) >= 4'(LANES));
  assign group_start = upper_group ? 3'(LANES) : 3'd0;
  assign group_end = upper_group ? 4'd8 : 4'(LANES);
  assign group_limit = {1'b0, column[4:3], 3'd0} + {2'd0, group_end};
  assign segment_end = (run_end < group_limit) ? run_end : group_limit;
  assign segment_pixels = 4'(segment_end - {1'b0, column});
  assign segment_bytes = run_rgb565 ? {1'b0, segment_pixels, 1'b0} : {segment_pixels, 2'b00};
  assign segment_sum = {1'b0, offset} + segment_bytes;
  assign segment_last = (segment_end == run_end);
  assign segment_spill = (segment_sum > 6'd32);
  assign segment_emit = (segment_end[2:0] == 3'd0);

  // beats used by the segment, and beats it finishes
  always_comb begin
    if (run_background) begin
      segment_needs = 2'd0;
      segment_pops = 2'd0;
    end else begin
      segment_needs = segment_spill ? 2'd2 : 2'd1;
      if (segment_last) begin
        segment_pops = segment_spill ? 2'd2 : 2'd1;
      end else begin
        segment_pops = segment_sum[5] ? 2'd1 : 2'd0;
      end
    end
  end

  // Rotate so that halfword offset/2 of the FIFO window lands on the segment's first lane.
  assign segment_lane = lane - group_start;
  assign segment_rotate = run_rgb565 ? ({1'b0, offset[4:1]} - {2'd0, segment_lane})
                                     : ({1'b0, offset[4:1]} - {1'b0, segment_lane, 1'b0});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      segment_mask[i] = (4'(i) >= {1'b0, lane}) & (4'(i) < {1'b0, lane} + segment_pixels);
    end
  end

  assign segment_push = run_valid & ~segment_full;
  assign span_ready = rst_n & (~run_valid | (segment_push & segment_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (span_ready) begin
      run_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (span_ready) begin
      run_background <= span_background;
      run_rgb565 <= span_rgb565;
      run_end <= span_end;
      column <= span_start;
      offset <= span_offset;
    end else if (segment_push) begin
      column <= segment_end[4:0];
      offset <= segment_sum[4:0];
    end
  end

  // segment buffer
  logic [19:0] segment_data;
  logic        segment_valid;
  logic        segment_take;
  logic [19:0] segment_head;
  logic        head_background;
  logic        head_rgb565;
  logic [7:0]  head_mask;
  logic [4:0]  head_rotate;
  logic [1:0]  head_needs;
  logic [1:0]  head_pops;
  logic        head_emit;
  logic        segment_ready;

  assign segment_data = {run_background, run_rgb565, segment_mask, segment_rotate, segment_needs, segment_pops, segment_emit};
  assign segment_full = ~segment_ready;

  cde_skid_buffer #(
    .WIDTH (20)
  ) u_segment_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (segment_push),
    .in_ready  (segment_ready),
    .in_data   (segment_data),
    .out_valid (segment_valid),
    .out_ready (segment_take),
    .out_data  (segment_head)
  );

  assign {head_background, head_rgb565, head_mask, head_rotate, head_needs, head_pops, head_emit} = segment_head;

  // ---------------------------------------------------------------------------
  // alignment

  logic                       align_valid;
  logic                       align_background;
  logic                       align_rgb565;
  logic [7:0]                 align_mask;
  logic                       align_emit;
  logic [ROTATED-1:0][15:0]   align_data;
  logic                       align_stall;

  logic [5:0][31:0][15:0]     rotate_stage;

  assign segment_take = segment_valid & ({1'b0, fifo_count} >= {2'd0, head_needs}) & ~align_stall;
  assign fifo_pop = segment_take ? head_pops : 2'd0;

  // Five-level halfword rotator over the two oldest FIFO beats. When the oldest beat is the
  // odd entry it sits in the upper half, so the rotation is 16 halfwords more.
  logic [4:0] rotate;

  assign rotate = {head_rotate[4] ^ fifo_odd_first, head_rotate[3:0]};
  assign rotate_stage[0] = {fifo_odd, fifo_even};

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    for (genvar h = 0; h < 32; h++) begin : g_halfword
      assign rotate_stage[level+1][h] = rotate[level] ? rotate_stage[level][(h + (1 << level)) % 32]
                                                     : rotate_stage[level][h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else if (!align_stall) begin
      align_valid <= segment_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!align_stall) begin
      align_background <= head_background;
      align_rgb565 <= head_rgb565;
      align_mask <= head_mask;
      align_emit <= head_emit;
      align_data <= rotate_stage[5][ROTATED-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // pixel conversion and beat assembly

  logic [LANES-1:0][31:0] pixel;
  logic [7:0][31:0]       merged;
  logic                   merge;
  logic [6:0]             beat_count;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (align_background) begin
        pixel[j] = background;
      end else if (align_rgb565) begin
        pixel[j] = {8'hFF,
                    align_data[j][15:11], align_data[j][15:13],
                    align_data[j][10:5], align_data[j][10:9],
                    align_data[j][4:0], align_data[j][4:2]};
      end else begin
        pixel[j] = {align_data[2*j+1], align_data[2*j]};
      end
    end
  end

  // Lane i of the beat is fed by pixel lane i, or i - LANES in the upper group.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged[i] = align_mask[i] ? pixel[i % LANES] : beat_data[32*i +: 32];
    end
  end

  // The beat is assembled in the output register itself, so no segment merges while a
  // finished beat waits there.
  assign align_stall = align_valid & beat_valid & ~beat_ready;
  assign merge = align_valid & ~align_stall;

  always_ff @(posedge clk) begin
    if (merge) begin
      beat_data <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_count <= 7'd0;
    end else begin
      if (merge && align_emit) begin
        beat_valid <= 1'b1;
        beat_last <= (beat_count == 7'd127);
        beat_count <= beat_count + 7'd1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

endmodule
