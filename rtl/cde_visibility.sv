// Visibility resolver of a head.
// For each tile we walk the 16 live rectangles once, clip every one to the tile and hand
// the visible windows to the fetch generator, which reads their descriptors. Once it has
// done so we resolve the top-most window of every pixel one row at a time and cut each
// row into runs of one window (or of background), emitted one run per cycle.
module cde_visibility (
  input  logic             clk,
  input  logic             rst_n,

  // tile commands
  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic [6:0]       tile_x,
  input  logic [5:0]       tile_y,

  // live rectangles
  input  logic [16*48-1:0] live_rect,
  input  logic [15:0]      live_visible,

  // windows that cover part of the tile
  output logic             window_valid,
  input  logic             window_ready,
  output logic [3:0]       window_index,
  output logic [11:0]      window_dx,
  output logic [10:0]      window_dy,
  input  logic             windows_done,

  // runs in tile-row order, left to right
  output logic             run_valid,
  input  logic             run_ready,
  output logic             run_background,
  output logic [3:0]       run_window,
  output logic [4:0]       run_row_offset,
  output logic [4:0]       run_column_offset,
  output logic [4:0]       run_start,
  output logic [5:0]       run_end
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SELECT,
    WALK_CLIP,
    WALK_SEND,
    WALK_WAIT,
    WALK_ROWS
  } walk_state_t;

  walk_state_t       state;
  logic [6:0]        tile_x_q;
  logic [5:0]        tile_y_q;
  logic [3:0]        walk_index;
  logic [47:0]       rect_q;
  logic              visible_q;

  // clipped rectangles, in tile coordinates
  logic [15:0]       present;
  logic [15:0][4:0]  column_first;
  logic [15:0][5:0]  column_end;
  logic [15:0][4:0]  row_first;
  logic [15:0][5:0]  row_end;

  // clip of the selected rectangle
  logic [11:0]       x0;
  logic [11:0]       y0;
  logic [11:0]       x1;
  logic [11:0]       y1;
  logic [11:0]       tile_left;
  logic [11:0]       tile_top;
  logic [12:0]       tile_right;
  logic [12:0]       tile_bottom;
  logic [11:0]       clip_left;
  logic [11:0]       clip_top;
  logic              clip_present;
  logic [5:0]        clip_column_end;
  logic [5:0]        clip_row_end;
  logic [11:0]       clip_dx;
  logic [11:0]       clip_dy;

  assign x0 = rect_q[11:0];
  assign y0 = rect_q[23:12];
  assign x1 = rect_q[35:24];
  assign y1 = rect_q[47:36];

  assign tile_left = {tile_x_q, 5'd0};
  assign tile_top = {1'b0, tile_y_q, 5'd0};
  assign tile_right = {1'b0, tile_left} + 13'd32;
  assign tile_bottom = {1'b0, tile_top} + 13'd32;

  assign clip_present = visible_q
                      & (x0 < x1)
                      & (y0 < y1)
                      & ({1'b0, x0} < tile_right)
                      & (x1 > tile_left)
                      & ({1'b0, y0} < tile_bottom)
                      & (y1 > tile_top);

  assign clip_left = (x0 > tile_left) ? x0 : tile_left;
  assign clip_top = (y0 > tile_top) ? y0 : tile_top;
  assign clip_column_end = ({1'b0, x1} < tile_right) ? {1'b0, x1[4:0]} : 6'd32;
  assign clip_row_end = ({1'b0, y1} < tile_bottom) ? {1'b0, y1[4:0]} : 6'd32;
  assign clip_dx = clip_left - x0;
  assign clip_dy = clip_top - y0;

  // rectangle walk
  logic       tile_take;
  logic [3:0] select_index;
  logic       rows_done;
  logic       tile_done;
  logic [5:0] row_counter;

  assign tile_ready = rst_n & (state == WALK_IDLE);
  assign tile_take = tile_valid & tile_ready;
  assign select_index = (state == WALK_CLIP) ? walk_index + 4'd1 : walk_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      walk_index <= 4'd0;
      window_valid <= 1'b0;
      present <= 16'd0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (tile_take) begin
            walk_index <= 4'd0;
            state <= WALK_SELECT;
          end
        end

        WALK_SELECT: begin
          state <= WALK_CLIP;
        end

        WALK_CLIP: begin
          present[walk_index] <= clip_present;
          walk_index <= walk_index + 4'd1;
          if (clip_present) begin
            window_valid <= 1'b1;
            state <= WALK_SEND;
          end else if (walk_index == 4'd15) begin
            state <= WALK_WAIT;
          end
        end

        WALK_SEND: begin
          if (window_ready) begin
            window_valid <= 1'b0;
            state <= (window_index == 4'd15) ? WALK_WAIT : WALK_CLIP;
          end
        end

        WALK_WAIT: begin
          if (windows_done) begin
            state <= WALK_ROWS;
          end
        end

        WALK_ROWS: begin
          if (tile_done) begin
            state <= WALK_IDLE;
          end
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // tile, selected rectangle and window record
  always_ff @(posedge clk) begin
    if (tile_take) begin
      tile_x_q <= tile_x;
      tile_y_q <= tile_y;
    end

    if (state == WALK_SELECT || state == WALK_CLIP) begin
      rect_q <= live_rect[48*select_index +: 48];
      visible_q <= live_visible[select_index];
    end

    if (state == WALK_CLIP) begin
      column_first[walk_index] <= clip_left[4:0];
      column_end[walk_index] <= clip_column_end;
      row_first[walk_index] <= clip_top[4:0];
      row_end[walk_index] <= clip_row_end;
      window_index <= walk_index;
      window_dx <= clip_dx;
      window_dy <= clip_dy[10:0];
    end
  end

  // row pipeline: covering windows, then pixel owners and runs
  logic              row_load;
  logic              cover_valid;
  logic              cover_take;
  logic [4:0]        cover_row;
  logic [15:0]       row_cover;

  assign row_load = (state == WALK_ROWS) & ~row_counter[5] & (~cover_valid | cover_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_counter <= 6'd0;
      cover_valid <= 1'b0;
    end else begin
      if (state == WALK_WAIT) begin
        row_counter <= 6'd0;
      end else if (row_load) begin
        row_counter <= row_counter + 6'd1;
      end

      if (row_load) begin
        cover_valid <= 1'b1;
      end else if (cover_take) begin
        cover_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      cover_row <= row_counter[4:0];
      for (int w = 0; w < 16; w++) begin
        row_cover[w] <= present[w]
                      & ({1'b0, row_counter[4:0]} >= {1'b0, row_first[w]})
                      & ({1'b0, row_counter[4:0]} < row_end[w]);
      end
    end
  end

  // owner of each pixel, window 15 on top
  logic [31:0]       pixel_covered;
  logic [31:0][3:0]  pixel_window;
  logic [31:1]       pixel_boundary;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      pixel_covered[c] = 1'b0;
      pixel_window[c] = 4'd0;
      for (int w = 0; w < 16; w++) begin
        if (row_cover[w] && (6'(c) >= {1'b0, column_first[w]}) && (6'(c) < column_end[w])) begin
          pixel_covered[c] = 1'b1;
          pixel_window[c] = 4'(w);
        end
      end
    end
    for (int c = 1; c < 32; c++) begin
      pixel_boundary[c] = (pixel_covered[c] != pixel_covered[c-1])
                        | (pixel_window[c] != pixel_window[c-1]);
    end
  end

  // run extraction
  logic              row_valid;
  logic [4:0]        row_index;
  logic [31:0]       row_covered;
  logic [31:0][3:0]  row_window;
  logic [31:0]       row_pending;
  logic [4:0]        row_start;
  logic [31:0]       pending_first;
  logic [5:0]        pending_column;
  logic              row_finished;
  logic              run_step;
  logic              run_push_ready;
  logic              run_last;

  // Bit i of row_pending marks a run boundary at column i+1. Bit 31 is the end of the row.
  always_comb begin
    logic below;
    below = 1'b0;
    pending_column = 6'd0;
    for (int i = 0; i < 32; i++) begin
      pending_first[i] = row_pending[i] & ~below;
      below = below | row_pending[i];
    end
    for (int i = 0; i < 32; i++) begin
      if (pending_first[i]) begin
        pending_column = pending_column | 6'(i + 1);
      end
    end
  end

  assign row_finished = (row_pending[30:0] == 31'd0);
  assign run_step = row_valid & run_push_ready;
  assign cover_take = cover_valid & (~row_valid | (run_step & row_finished));
  assign run_last = (row_index == 5'd31) & row_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      rows_done <= 1'b0;
    end else begin
      if (cover_take) begin
        row_valid <= 1'b1;
      end else if (run_step && row_finished) begin
        row_valid <= 1'b0;
      end

      if (state == WALK_WAIT) begin
        rows_done <= 1'b0;
      end else if (run_step && run_last) begin
        rows_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cover_take) begin
      row_index <= cover_row;
      row_covered <= pixel_covered;
      row_window <= pixel_window;
      row_pending <= {1'b1, pixel_boundary};
      row_start <= 5'd0;
    end else if (run_step) begin
      row_pending <= row_pending & ~pending_first;
      row_start <= pending_column[4:0];
    end
  end

  // run output buffer
  logic [20:0] run_push_data;
  logic [20:0] run_pop_data;
  logic [4:0]  run_row;

  assign run_push_data = {~row_covered[row_start], row_window[row_start], row_index, row_start, pending_column};

  cde_skid_buffer #(
    .WIDTH (21)
  ) u_run_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (run_step),
    .in_ready  (run_push_ready),
    .in_data   (run_push_data),
    .out_valid (run_valid),
    .out_ready (run_ready),
    .out_data  (run_pop_data)
  );

  assign {run_background, run_window, run_row, run_start, run_end} = run_pop_data;

  // offsets from the window's first pixel on the tile
  assign run_row_offset = run_row - row_first[run_window];
  assign run_column_offset = run_start - column_first[run_window];

  // The fetch generator reads its window table when it takes a run, so the next walk
  // may start once the last run has left the buffer.
  assign tile_done = rows_done & ~run_valid;

endmodule
