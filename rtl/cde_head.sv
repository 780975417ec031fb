// Head partition: one monitor, from descriptors and surface reads to the tile stream.
// The scan sequencer offers the tiles of an epoch to the tile pipe, which
// composes each into 128 beats. The beats fill one of two tile-buffer slots
// while the CRC runs over them, the signature is looked up in the tile-state
// table, and only changed tiles are read back out on the stream port.
module cde_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   head_id,

  output logic         read_arvalid,
  input  logic         read_arready,
  output logic [39:0]  read_araddr,
  output logic [7:0]   read_arlen,
  output logic [1:0]   read_arid,
  input  logic         read_rvalid,
  output logic         read_rready,
  input  logic [255:0] read_rdata,
  input  logic         read_rlast,

  output logic         lookup_valid,
  output logic [11:0]  lookup_tile,
  output logic [31:0]  lookup_signature,
  input  logic         lookup_done,
  input  logic         lookup_changed,

  input  logic         csr_valid,
  input  logic [5:0]   csr_addr,
  input  logic [63:0]  csr_wdata,
  output logic         csr_ack,
  input  logic [6:0]   csr_tiles_x,
  input  logic [5:0]   csr_tiles_y,
  input  logic [31:0]  csr_background,

  input  logic         epoch_start,
  input  logic         epoch_swap,
  input  logic [7:0]   epoch_number,
  output logic         epoch_busy,

  output logic         stream_tvalid,
  input  logic         stream_tready,
  output logic [255:0] stream_tdata,
  output logic         stream_tlast,
  output logic [21:0]  stream_tuser,

  input  logic         scan_enable,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Scan chains are stitched after synthesis, so scan_out is tied low here.
  assign scan_out = '0;

  // read ID from the tied head index
  always_ff @(posedge clk) begin
    read_arid <= head_id;
  end

  // descriptor store
  logic         bank_swap;
  logic         load_busy;
  logic         csr_ack_raw;
  logic         desc_read_valid;
  logic [5:0]   desc_read_address;
  logic         desc_read_ready;
  logic         desc_read_data_valid;
  logic [63:0]  desc_read_data;
  logic [767:0] live_rect;
  logic [15:0]  live_visible;
  logic [15:0]  live_rgb565;
  logic         desc_enable;
  logic         desc_write;
  logic [6:0]   desc_address;
  logic [63:0]  desc_write_data;
  logic [63:0]  desc_read_out;

  cde_desc_store u_desc_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .bank_swap       (bank_swap),
    .load_busy       (load_busy),
    .csr_valid       (csr_valid),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack_raw),
    .read_valid      (desc_read_valid),
    .read_address    (desc_read_address),
    .read_ready      (desc_read_ready),
    .read_data_valid (desc_read_data_valid),
    .read_data       (desc_read_data),
    .live_rect       (live_rect),
    .live_visible    (live_visible),
    .live_rgb565     (live_rgb565),
    .sram_enable     (desc_enable),
    .sram_write      (desc_write),
    .sram_address    (desc_address),
    .sram_write_data (desc_write_data),
    .sram_read_data  (desc_read_out)
  );

  cde_sram_128x64 u_desc (
    .clk        (clk),
    .enable     (desc_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_write_data),
    .read_data  (desc_read_out)
  );

  // scan sequencer
  logic        tile_valid;
  logic        tile_ready;
  logic [6:0]  tile_x;
  logic [5:0]  tile_y;
  logic [31:0] background;
  logic        pipe_idle;
  logic        fill_done;
  logic        free_valid;
  logic        free_slot;
  logic        signature_valid;
  logic [31:0] signature;
  logic        request_valid;
  logic        request_ready;
  logic [11:0] request_tile;
  logic [31:0] request_signature;
  logic        verdict_valid;
  logic        verdict_changed;
  logic        start_valid;
  logic        start_ready;
  logic        start_slot;
  logic        start_mark;
  logic [21:0] start_user;
  logic        end_taken;
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic [255:0] write_data;
  logic        write_slot;

  assign fill_done = write_valid & write_last;

  cde_head_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .epoch_start       (epoch_start),
    .epoch_swap        (epoch_swap),
    .epoch_number      (epoch_number),
    .csr_tiles_x       (csr_tiles_x),
    .csr_tiles_y       (csr_tiles_y),
    .csr_background    (csr_background),
    .epoch_busy        (epoch_busy),
    .bank_swap         (bank_swap),
    .load_busy         (load_busy),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_x            (tile_x),
    .tile_y            (tile_y),
    .background        (background),
    .pipe_idle         (pipe_idle),
    .fill_done         (fill_done),
    .fill_slot         (write_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .signature_valid   (signature_valid),
    .signature         (signature),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_tile      (request_tile),
    .request_signature (request_signature),
    .verdict_valid     (verdict_valid),
    .verdict_changed   (verdict_changed),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_slot        (start_slot),
    .start_mark        (start_mark),
    .start_user        (start_user),
    .end_taken         (end_taken)
  );

  // tile pipe
  logic         read_arvalid_raw;
  logic         read_rready_raw;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;

  cde_tile_pipe u_pipe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tile_valid           (tile_valid),
    .tile_ready           (tile_ready),
    .tile_x               (tile_x),
    .tile_y               (tile_y),
    .live_rect            (live_rect),
    .live_visible         (live_visible),
    .live_rgb565          (live_rgb565),
    .background           (background),
    .desc_read_valid      (desc_read_valid),
    .desc_read_address    (desc_read_address),
    .desc_read_ready      (desc_read_ready),
    .desc_read_data_valid (desc_read_data_valid),
    .desc_read_data       (desc_read_data),
    .read_arvalid         (read_arvalid_raw),
    .read_arready         (read_arready),
    .read_araddr          (read_araddr),
    .read_arlen           (read_arlen),
    .read_rvalid          (read_rvalid),
    .read_rready          (read_rready_raw),
    .read_rdata           (read_rdata),
    .read_rlast           (read_rlast),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .idle                 (pipe_idle)
  );

  // CRC
  cde_crc32 u_crc (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (write_valid),
    .beat_first      (write_first),
    .beat_last       (write_last),
    .beat_data       (write_data),
    .signature_valid (signature_valid),
    .signature       (signature)
  );

  // tile buffer
  logic         release_valid;
  logic [1:0]   release_half;
  logic         buffer_read_valid;
  logic         buffer_read_slot;
  logic [6:0]   buffer_read_beat;
  logic [3:0]   tile_enable;
  logic [3:0]   tile_write;
  logic [23:0]  tile_address;
  logic [255:0] tile_write_data;
  logic [1023:0] tile_read_data;

  cde_tile_buffer u_tile_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .write_valid     (write_valid),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_data      (write_data),
    .write_slot      (write_slot),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (buffer_read_valid),
    .read_slot       (buffer_read_slot),
    .read_beat       (buffer_read_beat),
    .sram_enable     (tile_enable),
    .sram_write      (tile_write),
    .sram_address    (tile_address),
    .sram_write_data (tile_write_data)
  );

  cde_sram_64x256 u_tile0 (
    .clk        (clk),
    .enable     (tile_enable[0]),
    .write      (tile_write[0]),
    .address    (tile_address[5:0]),
    .write_data (tile_write_data),
    .read_data  (tile_read_data[255:0])
  );

  cde_sram_64x256 u_tile1 (
    .clk        (clk),
    .enable     (tile_enable[1]),
    .write      (tile_write[1]),
    .address    (tile_address[11:6]),
    .write_data (tile_write_data),
    .read_data  (tile_read_data[511:256])
  );

  cde_sram_64x256 u_tile2 (
    .clk        (clk),
    .enable     (tile_enable[2]),
    .write      (tile_write[2]),
    .address    (tile_address[17:12]),
    .write_data (tile_write_data),
    .read_data  (tile_read_data[767:512])
  );

  cde_sram_64x256 u_tile3 (
    .clk        (clk),
    .enable     (tile_enable[3]),
    .write      (tile_write[3]),
    .address    (tile_address[23:18]),
    .write_data (tile_write_data),
    .read_data  (tile_read_data[1023:768])
  );

  // lookup port
  logic lookup_valid_raw;

  cde_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_tile      (request_tile),
    .request_signature (request_signature),
    .verdict_valid     (verdict_valid),
    .verdict_changed   (verdict_changed),
    .lookup_valid      (lookup_valid_raw),
    .lookup_tile       (lookup_tile),
    .lookup_signature  (lookup_signature),
    .lookup_done       (lookup_done),
    .lookup_changed    (lookup_changed)
  );

  // stream output
  logic stream_tvalid_raw;

  cde_stream_out u_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_slot     (start_slot),
    .start_mark     (start_mark),
    .start_user     (start_user),
    .read_valid     (buffer_read_valid),
    .read_slot      (buffer_read_slot),
    .read_beat      (buffer_read_beat),
    .release_valid  (release_valid),
    .release_half   (release_half),
    .sram_read_data (tile_read_data),
    .end_taken      (end_taken),
    .stream_tvalid  (stream_tvalid_raw),
    .stream_tready  (stream_tready),
    .stream_tdata   (stream_tdata),
    .stream_tlast   (stream_tlast),
    .stream_tuser   (stream_tuser)
  );

  // valid and ready outputs are low in reset, before the first edge too
  // Every valid and ready output comes from a flop with a synchronous reset, so no
  // path runs from rst_n to an output. The top holds its own ports low before the first edge.
  assign read_arvalid = read_arvalid_raw;
  assign read_rready = read_rready_raw;
  assign lookup_valid = lookup_valid_raw;
  assign csr_ack = csr_ack_raw;
  assign stream_tvalid = stream_tvalid_raw;

endmodule
