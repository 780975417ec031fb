// Self-checking bench of cde_head with a behavioural tile pipe and a tile-state table model
`timescale 1ns / 1ps

module tb_head;

  import head_tb_pkg::*;

`include "crc_cases.svh"

  logic         clk;
  logic         rst_n;
  logic         read_arvalid;
  logic [39:0]  read_araddr;
  logic [7:0]   read_arlen;
  logic         read_rready;
  logic         lookup_valid;
  logic [11:0]  lookup_tile;
  logic [31:0]  lookup_signature;
  logic         lookup_done;
  logic         lookup_changed;
  logic         csr_valid;
  logic [5:0]   csr_addr;
  logic [63:0]  csr_wdata;
  logic         csr_ack;
  logic [6:0]   csr_tiles_x;
  logic [5:0]   csr_tiles_y;
  logic [31:0]  csr_background;
  logic         epoch_start;
  logic         epoch_swap;
  logic [7:0]   epoch_number;
  logic         epoch_busy;
  logic         stream_tvalid;
  logic         stream_tready;
  logic [255:0] stream_tdata;
  logic         stream_tlast;
  logic [21:0]  stream_tuser;
  logic [3:0]   scan_out;
  logic         read_arready;
  logic         read_rvalid;
  logic [255:0] read_rdata;
  logic         read_rlast;

  cde_head u_head (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_id          (2'd2),
    .read_arvalid     (read_arvalid),
    .read_arready     (read_arready),
    .read_araddr      (read_araddr),
    .read_arlen       (read_arlen),
    .read_rvalid      (read_rvalid),
    .read_rready      (read_rready),
    .read_rdata       (read_rdata),
    .read_rlast       (read_rlast),
    .lookup_valid     (lookup_valid),
    .lookup_tile      (lookup_tile),
    .lookup_signature (lookup_signature),
    .lookup_done      (lookup_done),
    .lookup_changed   (lookup_changed),
    .csr_valid        (csr_valid),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_tiles_x      (csr_tiles_x),
    .csr_tiles_y      (csr_tiles_y),
    .csr_background   (csr_background),
    .epoch_start      (epoch_start),
    .epoch_swap       (epoch_swap),
    .epoch_number     (epoch_number),
    .epoch_busy       (epoch_busy),
    .stream_tvalid    (stream_tvalid),
    .stream_tready    (stream_tready),
    .stream_tdata     (stream_tdata),
    .stream_tlast     (stream_tlast),
    .stream_tuser     (stream_tuser),
    .scan_enable      (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  longint edge_count = 0;
  int     errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= 50) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // With two tile slots the stream queue holds at most one slot, because the
  // stream output takes the next queued slot in the cycle of its last read.
  always @(posedge clk) begin
    if (rst_n && u_head.u_ctrl.u_stream_queue.count > 2'd1) begin
      fail("the stream queue holds two slots");
    end
  end

  // descriptor reference
  logic [63:0] sram_ref [2][16][4];
  int          live_bank_ref;
  logic [47:0] rect_ref [16];
  bit          visible_ref [16];
  bit          rgb_ref [16];

  function automatic logic [63:0] rect_word(input int x0, input int y0, input int x1, input int y1);
    logic [63:0] word;
    word = '0;
    word[11:0] = x0[11:0];
    word[27:16] = y0[11:0];
    word[43:32] = x1[11:0];
    word[59:48] = y1[11:0];
    return word;
  endfunction

  function automatic void swap_reference();
    logic [63:0] word;
    live_bank_ref = 1 - live_bank_ref;
    for (int window = 0; window < 16; window++) begin
      word = sram_ref[live_bank_ref][window][0];
      rect_ref[window] = {word[59:48], word[43:32], word[27:16], word[11:0]};
      visible_ref[window] = sram_ref[live_bank_ref][window][3][0];
      rgb_ref[window] = sram_ref[live_bank_ref][window][3][1];
    end
  endfunction

  function automatic void reset_reference();
    live_bank_ref = 0;
    for (int window = 0; window < 16; window++) begin
      visible_ref[window] = 0;
      rgb_ref[window] = 0;
    end
  endfunction

  // scan reference
  int unsigned scan_tiles_x;
  int unsigned scan_tiles_y;
  int unsigned scan_background;
  logic [7:0]  scan_epoch;
  bit          scan_zlib;
  int unsigned lookups_seen;
  int unsigned transfers_seen;
  int unsigned ends_seen;

  function automatic int unsigned expected_seed(input int unsigned x, input int unsigned y);
    int unsigned seed;
    seed = base_seed(scan_background, x, y);
    for (int window = 0; window < 16; window++) begin
      if (visible_ref[window] && window_hits_tile(rect_ref[window], x, y)) begin
        seed = window_seed(seed, window, sram_ref[live_bank_ref][window][1], sram_ref[live_bank_ref][window][2],
                           rgb_ref[window]);
      end
    end
    return seed;
  endfunction

  // tile-state table model
  int unsigned lookup_extra_max = 0;
  int unsigned invalidate_percent = 0;
  bit          table_valid [4096];
  int unsigned table_signature [4096];

  typedef struct {
    int unsigned x;
    int unsigned y;
    int unsigned tile;
    int unsigned seed;
    logic [7:0]  epoch;
  } transfer_t;

  // With the RTL tile pipe the bench cannot predict the composed pixels, so it
  // records the beats the pipe hands to the back end and checks against those.
  logic [255:0] recorded_beats [$];
  int unsigned  recorded_crc [$];
  int unsigned  record_crc;

`ifdef RTL_PIPE
  localparam bit PIPE_MODEL = 0;
`else
  localparam bit PIPE_MODEL = 1;
`endif

  always @(posedge clk) begin
    if (rst_n && u_head.beat_valid && u_head.beat_ready) begin
      if (recorded_beats.size() % 128 == 0) begin
        record_crc = 32'hFFFFFFFF;
      end
      recorded_beats.push_back(u_head.beat_data);
      for (int k = 0; k < 32; k++) begin
        record_crc = crc_table[(record_crc ^ u_head.beat_data[8*k +: 8]) & 8'hFF] ^ (record_crc >> 8);
      end
      if (recorded_beats.size() % 128 == 0) begin
        recorded_crc.push_back(~record_crc);
      end
    end
  end

  function automatic logic [255:0] expected_beat(input transfer_t transfer, input int unsigned beat);
    if (PIPE_MODEL) begin
      return beat_data(transfer.seed, beat);
    end
    return recorded_beats[128 * transfer.tile + beat];
  endfunction

  function automatic int expected_count(input int count);
    return PIPE_MODEL ? count : -1;
  endfunction

  transfer_t expected [$];
  bit        verdict_pending;
  longint    verdict_edge;
  bit        verdict_changed;

  always @(posedge clk) begin
    lookup_done <= 1'b0;
    lookup_changed <= 1'b0;
    if (!rst_n) begin
      verdict_pending = 0;
    end else begin
      if (verdict_pending && edge_count == verdict_edge) begin
        lookup_done <= 1'b1;
        lookup_changed <= verdict_changed;
        verdict_pending = 0;
      end
      if (lookup_valid) begin
        int unsigned tile;
        int unsigned x;
        int unsigned y;
        int unsigned seed;
        int unsigned crc;
        if (verdict_pending) begin
          fail("second lookup while one is in flight");
        end
        tile = lookup_tile;
        if (tile != lookups_seen) begin
          fail($sformatf("lookup of tile %0d, expected %0d", tile, lookups_seen));
        end
        x = tile % scan_tiles_x;
        y = tile / scan_tiles_x;
        seed = expected_seed(x, y);
        if (PIPE_MODEL) begin
          crc = tile_crc(seed);
        end else if (tile < recorded_crc.size()) begin
          crc = recorded_crc[tile];
        end else begin
          crc = 0;
          fail($sformatf("lookup of tile %0d before its beats were composed", tile));
        end
        if (lookup_signature != crc) begin
          fail($sformatf("tile %0d signature %08x, reference %08x", tile, lookup_signature, crc));
        end
        if (scan_zlib && PIPE_MODEL && lookup_signature != ZLIB_CRC[tile]) begin
          fail($sformatf("tile %0d signature %08x, zlib.crc32 %08x", tile, lookup_signature, ZLIB_CRC[tile]));
        end
        verdict_changed = !table_valid[tile] || table_signature[tile] != lookup_signature ||
                          ($urandom_range(99) < invalidate_percent);
        table_valid[tile] = 1;
        table_signature[tile] = lookup_signature;
        if (verdict_changed) begin
          expected.push_back('{x: x, y: y, tile: tile, seed: seed, epoch: scan_epoch});
        end
        lookups_seen = lookups_seen + 1;
        verdict_pending = 1;
        // done is driven on the edge before the head's input register takes it
        verdict_edge = edge_count + 5 + $urandom_range(lookup_extra_max);
      end
    end
  end

  // read memory: one beat per cycle after a fixed latency, data from the address
  typedef struct {
    longint      ready_edge;
    logic [39:0] address;
    int unsigned beats;
  } burst_t;

  burst_t      bursts [$];
  int unsigned burst_beat;

  function automatic logic [255:0] memory_beat(input logic [39:0] address);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = hash32(address[39:5] ^ (lane << 28));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      burst_beat = 0;
      read_arready <= 1'b0;
      read_rvalid <= 1'b0;
      read_rlast <= 1'b0;
    end else begin
      if (read_arvalid && read_arready) begin
        bursts.push_back('{ready_edge: edge_count + 20, address: read_araddr, beats: read_arlen + 1});
      end
      if (read_rvalid && read_rready) begin
        burst_beat = burst_beat + 1;
        if (burst_beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          burst_beat = 0;
        end
      end
      read_arready <= ($urandom_range(99) >= pipe_stall_percent);
      if (bursts.size() != 0 && bursts[0].ready_edge <= edge_count && !(read_rvalid && !read_rready) &&
          $urandom_range(99) >= pipe_stall_percent) begin
        read_rvalid <= 1'b1;
        read_rdata <= memory_beat(bursts[0].address + 40'(32 * burst_beat));
        read_rlast <= (burst_beat + 1 == bursts[0].beats);
      end else if (!(read_rvalid && !read_rready)) begin
        read_rvalid <= 1'b0;
      end
    end
  end

  // encoder model
  int unsigned stall_left = 0;

  always @(posedge clk) begin
    if (ready_long_stalls != 0 && stall_left == 0 && $urandom_range(999) < 4) begin
      stall_left = $urandom_range(300);
    end
    if (stall_left != 0) begin
      stall_left = stall_left - 1;
      stream_tready <= 1'b0;
    end else begin
      stream_tready <= ($urandom_range(99) >= ready_stall_percent);
    end
  end

  // stream checker
  bit           in_transfer;
  bit           held_beat;
  logic [279:0] held_value;
  transfer_t    current;
  int unsigned  beat;
  longint       end_edge;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_transfer = 0;
      held_beat = 0;
    end else begin
      if (held_beat) begin
        if (!stream_tvalid) begin
          fail("tvalid withdrawn before tready");
        end else if ({stream_tuser, stream_tlast, stream_tdata} != held_value) begin
          fail("stream payload changed while stalled");
        end
      end
      held_beat = stream_tvalid && !stream_tready;
      held_value = {stream_tuser, stream_tlast, stream_tdata};
      if (stream_tvalid && stream_tready) begin
        if (!in_transfer && stream_tuser[13]) begin
          if (!stream_tlast || stream_tdata != '0 || stream_tuser != {scan_epoch, 1'b1, 13'd0}) begin
            fail($sformatf("bad end-of-epoch beat, tuser %06x", stream_tuser));
          end
          if (expected.size() != 0 || lookups_seen != scan_tiles_x * scan_tiles_y) begin
            fail($sformatf("end of epoch with %0d transfers owed and %0d lookups", expected.size(), lookups_seen));
          end
          ends_seen = ends_seen + 1;
          end_edge = edge_count;
        end else begin
          if (!in_transfer) begin
            if (expected.size() == 0) begin
              fail("transfer of a tile that was not found changed");
              current = '{x: 0, y: 0, tile: 0, seed: 0, epoch: 0};
            end else begin
              current = expected.pop_front();
            end
            in_transfer = 1;
            beat = 0;
          end
          if (stream_tuser != {current.epoch, 1'b0, current.y[5:0], current.x[6:0]}) begin
            fail($sformatf("tuser %06x on tile (%0d, %0d)", stream_tuser, current.x, current.y));
          end
          if (stream_tdata != expected_beat(current, beat)) begin
            fail($sformatf("data of beat %0d of tile (%0d, %0d)", beat, current.x, current.y));
          end
          if (stream_tlast != (beat == 127)) begin
            fail($sformatf("tlast on beat %0d", beat));
          end
          beat = beat + 1;
          if (beat == 128) begin
            in_transfer = 0;
            transfers_seen = transfers_seen + 1;
          end
        end
      end
    end
  end

  // Outputs in reset. The flops reset synchronously, so the outputs must be low
  // from the first rising edge with rst_n low, and not before it.
  bit reset_on_edge = 1'b0;

  always @(posedge clk) begin
    reset_on_edge <= !rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n && reset_on_edge && (read_arvalid || read_rready || lookup_valid || csr_ack || stream_tvalid)) begin
      fail("valid or ready output high in reset");
    end
  end

  // Bench inputs change 1 ns after the edge, so the head never sees them on
  // the edge where they were set.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // register port
  task automatic csr_write(input int window, input int word, input logic [63:0] value);
    csr_valid = 1'b1;
    csr_addr = {window[3:0], word[1:0]};
    csr_wdata = value;
    do begin
      step();
    end while (!csr_ack);
    csr_valid = 1'b0;
    sram_ref[1 - live_bank_ref][window][word] = value;
  endtask

  task automatic write_window(input int window, input int x0, input int y0, input int x1, input int y1,
                              input bit visible, input bit rgb565);
    csr_write(window, 0, rect_word(x0, y0, x1, y1));
    csr_write(window, 1, {24'h0, $urandom(), 8'h0});
    csr_write(window, 2, {48'h0, 16'($urandom_range(65535))});
    csr_write(window, 3, {62'h0, rgb565, visible});
  endtask

  task automatic hide_all_windows();
    for (int window = 0; window < 16; window++) begin
      write_window(window, 0, 0, 0, 0, 0, 0);
    end
  endtask

  task automatic random_windows(input int width, input int height);
    int x0;
    int y0;
    for (int window = 0; window < 16; window++) begin
      x0 = $urandom_range(width);
      y0 = $urandom_range(height);
      write_window(window, x0, y0, x0 + $urandom_range(100), y0 + $urandom_range(100),
                   $urandom_range(1), $urandom_range(1));
    end
  endtask

  // epochs
  logic [7:0] next_epoch = 8'd1;

  task automatic begin_epoch(input bit swap, input int tiles_x, input int tiles_y, input int unsigned background);
    while (epoch_busy) begin
      step();
    end
    scan_tiles_x = tiles_x;
    scan_tiles_y = tiles_y;
    scan_background = background;
    scan_epoch = next_epoch;
    lookups_seen = 0;
    transfers_seen = 0;
    ends_seen = 0;
    recorded_beats.delete();
    recorded_crc.delete();
    csr_tiles_x = 7'(tiles_x);
    csr_tiles_y = 6'(tiles_y);
    csr_background = background;
    epoch_start = 1'b1;
    epoch_swap = swap;
    epoch_number = next_epoch;
    step();
    epoch_start = 1'b0;
    epoch_swap = 1'b0;
    if (swap) begin
      swap_reference();
    end
    next_epoch = next_epoch + 8'd1;
  endtask

  task automatic finish_epoch(output longint cycles);
    longint start_edge;
    longint limit;
    start_edge = edge_count;
    limit = edge_count + 64'(scan_tiles_x * scan_tiles_y) * 3000 + 20000;
    step();
    if (!epoch_busy) begin
      fail("epoch_busy low after epoch_start");
    end
    while (ends_seen == 0 && edge_count < limit) begin
      step();
    end
    if (ends_seen == 0) begin
      fail("no end-of-epoch beat");
    end
    if (epoch_busy) begin
      fail("epoch_busy high after the end-of-epoch beat was taken");
    end
    repeat (20) begin
      step();
    end
    if (ends_seen != 1) begin
      fail($sformatf("%0d end-of-epoch beats in one epoch", ends_seen));
    end
    if (in_transfer) begin
      fail("transfer left open");
    end
    cycles = end_edge - start_edge + 1;
  endtask

  task automatic run_epoch(input string name, input bit swap, input int tiles_x, input int tiles_y,
                           input int unsigned background, input int expected_transfers);
    longint cycles;
    int     errors_before;
    errors_before = errors;
    begin_epoch(swap, tiles_x, tiles_y, background);
    finish_epoch(cycles);
    if (PIPE_MODEL && expected_transfers >= 0 && transfers_seen != expected_transfers) begin
      fail($sformatf("%0d changed tiles sent, expected %0d", transfers_seen, expected_transfers));
    end
    $display("%s: epoch %0d, %0d x %0d tiles, %0d sent, %0d cycles, %s", name, scan_epoch, tiles_x, tiles_y,
             transfers_seen, cycles, (errors == errors_before) ? "ok" : "FAILED");
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      step();
    end
    rst_n = 1'b1;
    reset_reference();
    expected.delete();
    recorded_beats.delete();
    recorded_crc.delete();
    for (int tile = 0; tile < 4096; tile++) begin
      table_valid[tile] = 0;
    end
  endtask

  task automatic set_stress(input int pipe_stall, input int ready_stall, input int long_stalls, input int extra,
                            input int invalidate);
    pipe_stall_percent = pipe_stall;
    ready_stall_percent = ready_stall;
    ready_long_stalls = long_stalls;
    lookup_extra_max = extra;
    invalidate_percent = invalidate;
  endtask

  // scenarios
  longint full_cycles;
  int     changed_tiles;

  initial begin
    build_crc_table();
    for (int index = 0; index < 16; index++) begin
      if (tile_crc(base_seed(ZLIB_BACKGROUND, index % ZLIB_TILES_X, index / ZLIB_TILES_X)) != ZLIB_CRC[index]) begin
        fail($sformatf("reference CRC differs from zlib.crc32 on tile %0d", index));
      end
      if (index == ZLIB_TILES_X * ZLIB_TILES_Y - 1) begin
        break;
      end
    end

    rst_n = 1'b0;
    csr_valid = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_tiles_x = 7'd80;
    csr_tiles_y = 6'd50;
    csr_background = 32'hFF000000;
    epoch_start = 1'b0;
    epoch_swap = 1'b0;
    epoch_number = '0;
    stream_tready = 1'b1;
    #1;
    if (read_arvalid !== 1'b0 || read_rready !== 1'b0 || lookup_valid !== 1'b0 || csr_ack !== 1'b0 ||
        stream_tvalid !== 1'b0) begin
      fail("valid or ready output not low before the first edge");
    end
    apply_reset(10);

    // first scan against zlib, then a static desktop
    hide_all_windows();
    scan_zlib = 1;
    run_epoch("first scan, zlib signatures", 1, ZLIB_TILES_X, ZLIB_TILES_Y, ZLIB_BACKGROUND, 15);
    scan_zlib = 0;
    run_epoch("static desktop", 0, 5, 3, ZLIB_BACKGROUND, 0);

    // two windows, then the stack of two epochs ago
    write_window(3, 40, 10, 100, 50, 1, 0);
    write_window(15, 0, 64, 20, 96, 1, 1);
    write_window(9, 10, 10, 10, 90, 1, 0);
    run_epoch("two windows after swap", 1, 5, 3, ZLIB_BACKGROUND, 7);
    run_epoch("swap back to hidden stack", 1, 5, 3, ZLIB_BACKGROUND, 7);
    run_epoch("rescan without swap", 0, 5, 3, ZLIB_BACKGROUND, 0);

    // descriptor writes while the pipe reads the live bank
    hide_all_windows();
    write_window(2, 0, 0, 160, 96, 1, 1);
    write_window(7, 50, 20, 130, 70, 1, 0);
    run_epoch("windows shown", 1, 5, 3, 32'h00000001, 15);
    set_stress(30, 30, 0, 10, 0);
    begin_epoch(0, 5, 3, 32'h00000002);
    random_windows(160, 96);
    finish_epoch(full_cycles);
    if (PIPE_MODEL && transfers_seen != 15) begin
      fail($sformatf("%0d tiles sent during shadow writes, expected 15", transfers_seen));
    end
    $display("shadow writes during a scan: epoch %0d, %0d sent", scan_epoch, transfers_seen);
    run_epoch("random windows after swap", 1, 5, 3, 32'h00000002, -1);

    // random stress with encoder stalls
    for (int round = 0; round < 12; round++) begin
      int tiles_x;
      int tiles_y;
      tiles_x = $urandom_range(8, 1);
      tiles_y = $urandom_range(6, 1);
      set_stress($urandom_range(40), $urandom_range(60), round % 2, $urandom_range(15), $urandom_range(20));
      if ($urandom_range(1)) begin
        random_windows(32 * tiles_x, 32 * tiles_y);
      end
      run_epoch($sformatf("random round %0d", round), $urandom_range(1), tiles_x, tiles_y, $urandom_range(3), -1);
    end

    // table answers slower than a tile, so two composed tiles wait for lookups
    set_stress(0, 0, 0, 300, 0);
    run_epoch("slow table, all changed", 0, 6, 2, 32'h0000_0700, 12);
    run_epoch("slow table, none changed", 0, 6, 2, 32'h0000_0700, 0);

    // every tile changed under long encoder stalls
    set_stress(0, 20, 1, 8, 0);
    for (int round = 0; round < 3; round++) begin
      run_epoch("all changed, long tready stalls", 0, 8, 4, 32'h100 + round, 32);
    end

    // resets in mid-traffic, with an access in the first cycle after each
    for (int round = 0; round < 4; round++) begin
      set_stress(10, 30, 0, 5, 0);
      begin_epoch(round % 2, 6, 4, 32'h200 + round);
      repeat ($urandom_range(2500, 100)) begin
        step();
      end
      // reset lands on a beat, a lookup or a descriptor write in flight
      if (round == 0) begin
        while (!stream_tvalid) begin
          step();
        end
      end else if (round == 1) begin
        while (!lookup_valid) begin
          step();
        end
      end else if (round == 2) begin
        csr_valid = 1'b1;
        csr_addr = 6'd5;
        csr_wdata = 64'h0;
        while (!csr_ack) begin
          step();
        end
        sram_ref[1 - live_bank_ref][1][1] = 64'h0;
      end
      apply_reset(8 + round);
      csr_valid = 1'b0;
      csr_write(0, 0, rect_word(0, 0, 64, 64));
      csr_write(0, 1, 64'h0000_1000);
      csr_write(0, 2, 64'h0000_0100);
      csr_write(0, 3, 64'h1);
      for (int window = 1; window < 16; window++) begin
        csr_write(window, 3, 64'h0);
      end
      run_epoch($sformatf("after mid-scan reset %0d", round), 1, 4, 3, 32'h300 + round, 12);
    end
    begin
      apply_reset(8);
      begin_epoch(0, 3, 2, 32'h400);
      finish_epoch(full_cycles);
      if (PIPE_MODEL && transfers_seen != 6) begin
        fail($sformatf("epoch started in the first cycle after reset sent %0d tiles", transfers_seen));
      end
      $display("epoch in the first cycle after reset: epoch %0d, %0d sent", scan_epoch, transfers_seen);
    end

    // sustained rate at full size
    set_stress(0, 0, 0, 0, 0);
    run_epoch("full size, every tile changed", 0, 80, 50, 32'h500, 4000);
    full_cycles = end_edge;
    run_epoch("full size, no tile changed", 0, 80, 50, 32'h500, 0);
    begin_epoch(0, 80, 50, 32'h501);
    finish_epoch(full_cycles);
    $display("FIGURE head_cycles_per_tile %0.3f", real'(full_cycles) / 4000.0);
    if (PIPE_MODEL && full_cycles > 4000 * 128 + 200) begin
      fail($sformatf("full-size scan took %0d cycles, more than 128 per tile and 200 of fill", full_cycles));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
