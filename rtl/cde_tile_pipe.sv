// Tile pipeline of a head: visibility, fetch, read FIFO and compose
module cde_tile_pipe (
  input  logic                clk,
  input  logic                rst_n,

  // tile commands
  input  logic                tile_valid,
  output logic                tile_ready,
  input  logic [6:0]          tile_x,
  input  logic [5:0]          tile_y,

  // live descriptors
  input  logic [16*48-1:0]    live_rect,
  input  logic [15:0]         live_visible,
  input  logic [15:0]         live_rgb565,
  input  logic [31:0]         background,

  // descriptor words 1 and 2
  output logic                desc_read_valid,
  output logic [5:0]          desc_read_address,
  input  logic                desc_read_ready,
  input  logic                desc_read_data_valid,
  input  logic [63:0]         desc_read_data,

  // AXI4 read
  output logic                read_arvalid,
  input  logic                read_arready,
  output logic [39:0]         read_araddr,
  output logic [7:0]          read_arlen,
  input  logic                read_rvalid,
  output logic                read_rready,
  input  logic [255:0]        read_rdata,
  input  logic                read_rlast,

  // composed beats
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [255:0]        beat_data,
  output logic                beat_last,
  output logic                idle
);

  logic         window_valid;
  logic         window_ready;
  logic [3:0]   window_index;
  logic [11:0]  window_dx;
  logic [10:0]  window_dy;
  logic         windows_done;

  logic         run_valid;
  logic         run_ready;
  logic         run_background;
  logic [3:0]   run_window;
  logic [4:0]   run_row_offset;
  logic [4:0]   run_column_offset;
  logic [4:0]   run_start;
  logic [5:0]   run_end;

  logic         span_valid;
  logic         span_ready;
  logic         span_background;
  logic         span_rgb565;
  logic [4:0]   span_start;
  logic [5:0]   span_end;
  logic [4:0]   span_offset;

  logic [2:0]   fifo_count;
  logic [255:0] fifo_even;
  logic [255:0] fifo_odd;
  logic         fifo_odd_first;
  logic [1:0]   fifo_pop;

  logic         composed_valid;
  logic         tile_take;
  logic         tile_leave;
  logic [2:0]   tiles_in_pipe;

  cde_visibility u_visibility (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .live_rect      (live_rect),
    .live_visible   (live_visible),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window_index   (window_index),
    .window_dx      (window_dx),
    .window_dy      (window_dy),
    .windows_done   (windows_done),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_background (run_background),
    .run_window     (run_window),
    .run_row_offset    (run_row_offset),
    .run_column_offset (run_column_offset),
    .run_start      (run_start),
    .run_end        (run_end)
  );

  cde_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_valid         (window_valid),
    .window_ready         (window_ready),
    .window_index         (window_index),
    .window_dx            (window_dx),
    .window_dy            (window_dy),
    .windows_done         (windows_done),
    .live_rgb565          (live_rgb565),
    .desc_read_valid      (desc_read_valid),
    .desc_read_address    (desc_read_address),
    .desc_read_ready      (desc_read_ready),
    .desc_read_data_valid (desc_read_data_valid),
    .desc_read_data       (desc_read_data),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_background       (run_background),
    .run_window           (run_window),
    .run_row_offset       (run_row_offset),
    .run_column_offset    (run_column_offset),
    .run_start            (run_start),
    .run_end              (run_end),
    .read_arvalid         (read_arvalid),
    .read_arready         (read_arready),
    .read_araddr          (read_araddr),
    .read_arlen           (read_arlen),
    .span_valid           (span_valid),
    .span_ready           (span_ready),
    .span_background      (span_background),
    .span_rgb565          (span_rgb565),
    .span_start           (span_start),
    .span_end             (span_end),
    .span_offset          (span_offset)
  );

  cde_read_fifo u_read_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_rvalid (read_rvalid),
    .read_rready (read_rready),
    .read_rdata  (read_rdata),
    .count       (fifo_count),
    .even        (fifo_even),
    .odd         (fifo_odd),
    .odd_first   (fifo_odd_first),
    .pop         (fifo_pop)
  );

  cde_compose u_compose (
    .clk             (clk),
    .rst_n           (rst_n),
    .span_valid      (span_valid),
    .span_ready      (span_ready),
    .span_background (span_background),
    .span_rgb565     (span_rgb565),
    .span_start      (span_start),
    .span_end        (span_end),
    .span_offset     (span_offset),
    .background      (background),
    .fifo_count      (fifo_count),
    .fifo_even       (fifo_even),
    .fifo_odd        (fifo_odd),
    .fifo_odd_first  (fifo_odd_first),
    .fifo_pop        (fifo_pop),
    .beat_valid      (composed_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last)
  );

  assign beat_valid = rst_n & composed_valid;

  // tiles accepted and not yet fully composed
  assign tile_take = tile_valid & tile_ready;
  assign tile_leave = beat_valid & beat_ready & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_in_pipe <= 3'd0;
    end else begin
      tiles_in_pipe <= tiles_in_pipe + {2'd0, tile_take} - {2'd0, tile_leave};
    end
  end

  assign idle = (tiles_in_pipe == 3'd0);

endmodule
