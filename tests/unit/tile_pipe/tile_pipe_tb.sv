// Unit testbench of cde_tile_pipe against a reference model and an address-hash memory
module tile_pipe_tb;

  import cde_pkg::*;

  // ---------------------------------------------------------------------------
  // clock, reset and the device under test

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic              tile_valid;
  logic              tile_ready;
  logic [6:0]        tile_x;
  logic [5:0]        tile_y;
  logic [16*48-1:0]  live_rect;
  logic [15:0]       live_visible;
  logic [15:0]       live_rgb565;
  logic [31:0]       background;
  logic              desc_read_valid;
  logic [5:0]        desc_read_address;
  logic              desc_read_ready;
  logic              desc_read_data_valid;
  logic [63:0]       desc_read_data;
  logic              read_arvalid;
  logic              read_arready;
  logic [39:0]       read_araddr;
  logic [7:0]        read_arlen;
  logic              read_rvalid;
  logic              read_rready;
  logic [255:0]      read_rdata;
  logic              read_rlast;
  logic              beat_valid;
  logic              beat_ready;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              idle;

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
    .read_arvalid         (read_arvalid),
    .read_arready         (read_arready),
    .read_araddr          (read_araddr),
    .read_arlen           (read_arlen),
    .read_rvalid          (read_rvalid),
    .read_rready          (read_rready),
    .read_rdata           (read_rdata),
    .read_rlast           (read_rlast),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .idle                 (idle)
  );

  // ---------------------------------------------------------------------------
  // test configuration

  int unsigned       x0 [16];
  int unsigned       y0 [16];
  int unsigned       x1 [16];
  int unsigned       y1 [16];
  bit                visible [16];
  bit                rgb565 [16];
  longint unsigned   base [16];
  int unsigned       stride [16];

  // stall and latency settings, in percent and cycles
  int                tile_gap;
  int                desc_stall;
  int                ar_stall;
  int                r_gap;
  int                beat_stall;
  int                latency_min;
  int                latency_max;

  // Loop bounds of the model are variables, which keeps Verilator from unrolling them.
  int                window_count = 16;
  int                tile_size = 32;
  int                beat_bytes = 32;

  int                errors;
  int                cycle;
  string             test_name;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      live_rect[48*w +: 48] = {12'(y1[w]), 12'(x1[w]), 12'(y0[w]), 12'(x0[w])};
      live_visible[w] = visible[w];
      live_rgb565[w] = rgb565[w];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // ---------------------------------------------------------------------------
  // reference model

  function automatic logic [7:0] memory_byte(longint unsigned address);
    longint unsigned hash;
    hash = address * 64'h9E3779B97F4A7C15;
    return hash[63:56] ^ address[7:0];
  endfunction

  function automatic logic [255:0] memory_beat(longint unsigned address);
    logic [255:0] beat;
    for (int k = 0; k < beat_bytes; k++) begin
      beat[8*k +: 8] = memory_byte(address + longint'(k));
    end
    return beat;
  endfunction

  function automatic logic [31:0] widen(logic [15:0] pixel);
    return {8'hFF, pixel[15:11], pixel[15:13], pixel[10:5], pixel[10:9], pixel[4:0], pixel[4:2]};
  endfunction

  logic [255:0]    expected_beat [$];
  longint unsigned expected_address [$];
  int              expected_length [$];
  int              expected_desc_reads;
  int              desc_reads;

  function automatic bit covers(int w, int unsigned x, int unsigned y);
    return visible[w] && (x0[w] < x1[w]) && (y0[w] < y1[w])
        && (x >= x0[w]) && (x < x1[w]) && (y >= y0[w]) && (y < y1[w]);
  endfunction

  task automatic model_tile(int tx, int ty);
    int              owner [32];
    logic [31:0]     pixel [32];
    longint unsigned address;
    longint unsigned first_beat;
    longint unsigned last_beat;
    longint unsigned beat_index;
    int              size;
    int              count;
    int              room;
    int              j;

    // descriptor reads, two per window on the tile
    for (int w = 0; w < window_count; w++) begin
      bit on_tile;
      on_tile = 1'b0;
      for (int r = 0; r < tile_size; r++) begin
        for (int i = 0; i < tile_size; i++) begin
          if (covers(w, 32*tx + i, 32*ty + r)) begin
            on_tile = 1'b1;
          end
        end
      end
      if (on_tile) begin
        expected_desc_reads += 2;
      end
    end

    for (int r = 0; r < tile_size; r++) begin
      int unsigned y;
      y = 32*ty + r;

      for (int i = 0; i < tile_size; i++) begin
        int unsigned x;
        x = 32*tx + i;
        owner[i] = -1;
        for (int w = 0; w < window_count; w++) begin
          if (covers(w, x, y)) begin
            owner[i] = w;
          end
        end
        if (owner[i] < 0) begin
          pixel[i] = background;
        end else begin
          int w;
          w = owner[i];
          size = rgb565[w] ? 2 : 4;
          address = base[w] + longint'(y - y0[w]) * stride[w] + longint'(x - x0[w]) * size;
          if (rgb565[w]) begin
            pixel[i] = widen({memory_byte(address + 1), memory_byte(address)});
          end else begin
            pixel[i] = {memory_byte(address + 3), memory_byte(address + 2),
                        memory_byte(address + 1), memory_byte(address)};
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        logic [255:0] beat;
        for (int p = 0; p < 8; p++) begin
          beat[32*p +: 32] = pixel[8*b + p];
        end
        expected_beat.push_back(beat);
      end

      // runs and bursts
      for (int i = 0; i < tile_size; i = j) begin
        j = i;
        while (j < tile_size && owner[j] == owner[i]) begin
          j++;
        end
        if (owner[i] >= 0) begin
          int w;
          w = owner[i];
          size = rgb565[w] ? 2 : 4;
          address = base[w] + longint'(y - y0[w]) * stride[w] + longint'(32*tx + i - x0[w]) * size;
          first_beat = address >> 5;
          last_beat = (address + longint'((j - i) * size) - 1) >> 5;
          beat_index = first_beat;
          while (beat_index <= last_beat) begin
            count = int'(last_beat - beat_index) + 1;
            room = 128 - int'(beat_index % 128);
            if (count > 4) count = 4;
            if (count > room) count = room;
            expected_address.push_back(beat_index << 5);
            expected_length.push_back(count - 1);
            beat_index += longint'(count);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // tile driver

  int tile_queue_x [$];
  int tile_queue_y [$];
  int tiles_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      if (tile_valid && tile_ready) begin
        model_tile(tile_x, tile_y);
        tiles_sent <= tiles_sent + 1;
        tile_valid <= 1'b0;
      end
      if ((!tile_valid || tile_ready) && tile_queue_x.size() > 0 && !chance(tile_gap)) begin
        tile_x <= 7'(tile_queue_x.pop_front());
        tile_y <= 6'(tile_queue_y.pop_front());
        tile_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // descriptor port: data two cycles after the accepting cycle

  logic        desc_stage_valid;
  logic [63:0] desc_stage_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_read_ready <= 1'b0;
      desc_stage_valid <= 1'b0;
      desc_read_data_valid <= 1'b0;
    end else begin
      desc_stage_valid <= desc_read_valid && desc_read_ready;
      if (desc_read_valid && desc_read_ready) begin
        int w;
        w = int'(desc_read_address[5:2]);
        desc_reads <= desc_reads + 1;
        case (desc_read_address[1:0])
          2'd1: desc_stage_data <= {24'hA5A5A5, base[w][39:0]};
          2'd2: desc_stage_data <= {48'h5A5A5A5A5A5A, stride[w][15:0]};
          default: begin
            $display("ERROR %s: descriptor word %0d read", test_name, desc_read_address[1:0]);
            errors++;
          end
        endcase
      end
      desc_read_data_valid <= desc_stage_valid;
      desc_read_data <= desc_stage_valid ? desc_stage_data : 64'hDEAD_BEEF_DEAD_BEEF;
      desc_read_ready <= !chance(desc_stall);
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 read memory

  longint unsigned burst_address [$];
  int              burst_length [$];
  int              burst_time [$];
  int              beat_in_burst;
  int              outstanding_beats;
  int              peak_outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_arready <= 1'b0;
      read_rvalid <= 1'b0;
      read_rlast <= 1'b0;
      beat_in_burst = 0;
      outstanding_beats = 0;
    end else begin
      if (read_arvalid && read_arready) begin
        longint unsigned address;
        address = longint'(read_araddr);
        if (address % 32 != 0 || read_arlen > 3 || ((address % 4096) + 32 * (read_arlen + 1)) > 4096) begin
          $display("ERROR %s: illegal burst %h len %0d", test_name, address, read_arlen);
          errors++;
        end
        if (expected_address.size() == 0) begin
          $display("ERROR %s: unexpected burst %h len %0d", test_name, address, read_arlen);
          errors++;
        end else begin
          longint unsigned want_address;
          int              want_length;
          want_address = expected_address.pop_front();
          want_length = expected_length.pop_front();
          if (want_address != address || want_length != int'(read_arlen)) begin
            $display("ERROR %s: burst %h len %0d, expected %h len %0d", test_name,
                     address, read_arlen, want_address, want_length);
            errors++;
          end
        end
        burst_address.push_back(address);
        burst_length.push_back(int'(read_arlen));
        burst_time.push_back(cycle + $urandom_range(latency_max, latency_min));
        outstanding_beats += int'(read_arlen) + 1;
        if (outstanding_beats > peak_outstanding) begin
          peak_outstanding = outstanding_beats;
        end
      end

      if (read_rvalid && read_rready) begin
        outstanding_beats -= 1;
        if (read_rlast) begin
          void'(burst_address.pop_front());
          void'(burst_length.pop_front());
          void'(burst_time.pop_front());
          beat_in_burst = 0;
        end else begin
          beat_in_burst += 1;
        end
      end

      if (!read_rvalid || read_rready) begin
        if (burst_address.size() > 0 && burst_time[0] <= cycle && !chance(r_gap)) begin
          read_rvalid <= 1'b1;
          read_rdata <= memory_beat(burst_address[0] + longint'(32 * beat_in_burst));
          read_rlast <= (beat_in_burst == burst_length[0]);
        end else begin
          read_rvalid <= 1'b0;
          read_rdata <= {8{32'hBAD0BAD0}};
        end
      end

      read_arready <= !chance(ar_stall);
    end
  end

  // ---------------------------------------------------------------------------
  // composed beats

  int beats_received;
  int first_beat_cycle;
  int last_beat_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      if (beat_valid && beat_ready) begin
        if (beats_received == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (expected_beat.size() == 0) begin
          $display("ERROR %s: unexpected beat", test_name);
          errors++;
        end else begin
          logic [255:0] want;
          want = expected_beat.pop_front();
          if (want !== beat_data) begin
            $display("ERROR %s: beat %0d of tile %0d", test_name, beats_received % 128, beats_received / 128);
            for (int p = 0; p < 8; p++) begin
              if (want[32*p +: 32] !== beat_data[32*p +: 32]) begin
                $display("  pixel %0d: %h, expected %h", p, beat_data[32*p +: 32], want[32*p +: 32]);
              end
            end
            errors++;
          end
        end
        if (beat_last != (beats_received % 128 == 127)) begin
          $display("ERROR %s: beat_last %0d on beat %0d", test_name, beat_last, beats_received % 128);
          errors++;
        end
        beats_received <= beats_received + 1;
      end
      beat_ready <= !chance(beat_stall);
    end
  end

  // ---------------------------------------------------------------------------
  // test sequence

  task automatic clear_windows();
    for (int w = 0; w < 16; w++) begin
      x0[w] = 0;
      y0[w] = 0;
      x1[w] = 0;
      y1[w] = 0;
      visible[w] = 1'b0;
      rgb565[w] = 1'b0;
      base[w] = 0;
      stride[w] = 0;
    end
    background = 32'hFF10_2030;
  endtask

  task automatic quiet();
    tile_gap = 0;
    desc_stall = 0;
    ar_stall = 0;
    r_gap = 0;
    beat_stall = 0;
    latency_min = 64;
    latency_max = 64;
  endtask

  task automatic noisy();
    tile_gap = 30;
    desc_stall = 30;
    ar_stall = 30;
    r_gap = 20;
    beat_stall = 30;
    latency_min = 1;
    latency_max = 64;
  endtask

  task automatic add_tile(int tx, int ty);
    tile_queue_x.push_back(tx);
    tile_queue_y.push_back(ty);
  endtask

  task automatic add_random_tiles(int count);
    for (int t = 0; t < count; t++) begin
      add_tile($urandom_range(79), $urandom_range(49));
    end
  endtask

  task automatic add_window(int w, int left, int top, int right, int bottom, bit is_rgb565,
                            longint unsigned surface, int unsigned row_bytes);
    x0[w] = left;
    y0[w] = top;
    x1[w] = right;
    y1[w] = bottom;
    visible[w] = 1'b1;
    rgb565[w] = is_rgb565;
    base[w] = surface;
    stride[w] = row_bytes;
  endtask

  task automatic random_window(int w);
    int left;
    int top;
    int size;
    left = $urandom_range(2559);
    top = $urandom_range(1599);
    x0[w] = left;
    y0[w] = top;
    x1[w] = left + $urandom_range(2560 - left);
    y1[w] = top + $urandom_range(1600 - top);
    if (chance(10)) begin
      x1[w] = x0[w] - (x0[w] > 0 ? 1 : 0);
    end
    visible[w] = chance(85);
    rgb565[w] = chance(40);
    size = rgb565[w] ? 2 : 4;
    stride[w] = (x1[w] > x0[w] ? (x1[w] - x0[w]) * size : 0) + size * $urandom_range(40);
    if (stride[w] > 65535 - 3) begin
      stride[w] = 65532;
    end
    base[w] = (longint'($urandom()) << 8 | longint'($urandom_range(255))) % (longint'(1) << 39);
    base[w] = base[w] - (base[w] % size);
  endtask

  // Tiles that touch the windows' edges give partial and misaligned runs.
  task automatic add_edge_tiles(int w);
    add_tile(x0[w] / 32, y0[w] / 32);
    if (x1[w] > 0 && y1[w] > 0) begin
      add_tile((x1[w] - 1) / 32, (y1[w] - 1) / 32);
      add_tile(x0[w] / 32, (y1[w] - 1) / 32);
    end
  endtask

  task automatic run_test(string name, int timeout);
    int start;
    test_name = name;
    expected_beat.delete();
    expected_address.delete();
    expected_length.delete();
    expected_desc_reads = 0;
    desc_reads = 0;
    beats_received = 0;
    tiles_sent = 0;
    peak_outstanding = 0;
    burst_address.delete();
    burst_length.delete();
    burst_time.delete();

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    if (tile_ready || desc_read_valid || read_arvalid || read_rready || beat_valid) begin
      $display("ERROR %s: valid or ready high in reset", name);
      errors++;
    end
    rst_n = 1'b1;

    start = cycle;
    wait (tile_queue_x.size() == 0 && !tile_valid && expected_beat.size() == 0 || cycle - start > timeout);
    repeat (4) @(posedge clk);
    if (cycle - start > timeout) begin
      $display("ERROR %s: timeout with %0d beats missing", name, expected_beat.size());
      errors++;
    end
    if (expected_address.size() != 0) begin
      $display("ERROR %s: %0d bursts not issued", name, expected_address.size());
      errors++;
    end
    if (desc_reads != expected_desc_reads) begin
      $display("ERROR %s: %0d descriptor reads, expected %0d", name, desc_reads, expected_desc_reads);
      errors++;
    end
    if (!idle) begin
      $display("ERROR %s: not idle at the end", name);
      errors++;
    end
    $display("TEST %-12s tiles %0d beats %0d peak outstanding beats %0d errors so far %0d",
             name, tiles_sent, beats_received, peak_outstanding, errors);
    tile_queue_x.delete();
    tile_queue_y.delete();
  endtask

  // Traffic cut by a reset after a given number of cycles. The test that follows resets
  // again and must see no state left from this one.
  task automatic abort_test(string name, int cycles);
    test_name = name;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    expected_beat.delete();
    expected_address.delete();
    expected_length.delete();
    burst_address.delete();
    burst_length.delete();
    burst_time.delete();
    beats_received = 0;
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk);
    $display("TEST %-12s reset after %0d cycles with %0d beats out", name, cycles, beats_received);
    tile_queue_x.delete();
    tile_queue_y.delete();
  endtask

  initial begin
    int seed;
    int tiles;
    int cycles;
    int allowed;

    errors = 0;
    cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clear_windows();
    quiet();

    // one full-screen ARGB8888 window, aligned, at full rate
    add_window(0, 0, 0, 2560, 1600, 1'b0, 40'h10_0000_0000, 2560 * 4);
    tiles = 24;
    for (int t = 0; t < tiles; t++) begin
      add_tile(t % 80, t / 80);
    end
    run_test("full", 20000);
    cycles = last_beat_cycle - first_beat_cycle + 1;
    allowed = tiles * (BEATS_PER_TILE * 8 / PIXEL_LANES + 2);
    $display("FIGURE cycles_per_tile %0.2f (lanes %0d)", real'(cycles) / tiles, PIXEL_LANES);
    if (cycles > allowed) begin
      $display("ERROR full: %0d cycles for %0d tiles, limit %0d", cycles, tiles, allowed);
      errors++;
    end

    // full rate again while the descriptor port is busy half of the time
    desc_stall = 50;
    for (int t = 0; t < tiles; t++) begin
      add_tile(t % 80, 20);
    end
    run_test("full_busy", 20000);
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE cycles_per_tile_busy %0.2f (lanes %0d)", real'(cycles) / tiles, PIXEL_LANES);
    if (cycles > allowed) begin
      $display("ERROR full_busy: %0d cycles for %0d tiles, limit %0d", cycles, tiles, allowed);
      errors++;
    end

    // the same window in the last tiles of the monitor, with stalls
    noisy();
    for (int t = 0; t < 6; t++) begin
      add_tile(74 + t, 49);
    end
    run_test("full_noisy", 40000);

    // misaligned base and stride, window edges inside tiles
    quiet();
    clear_windows();
    add_window(3, 13, 7, 1999, 903, 1'b0, 40'h23_4567_8004, 8004);
    add_edge_tiles(3);
    add_tile(1, 1);
    add_tile(20, 10);
    run_test("misaligned", 40000);
    noisy();
    add_edge_tiles(3);
    add_tile(2, 3);
    run_test("misaligned_n", 60000);

    // RGB565
    quiet();
    clear_windows();
    add_window(5, 37, 5, 1201, 411, 1'b1, 40'h00_1234_5672, 2470);
    add_edge_tiles(5);
    add_tile(10, 5);
    add_window(6, 0, 0, 2560, 1600, 1'b1, 40'h40_0000_0000, 5120);
    visible[5] = 1'b0;
    add_tile(0, 0);
    run_test("rgb565", 40000);

    // sixteen overlapping windows around a few tiles
    noisy();
    clear_windows();
    for (int w = 0; w < 16; w++) begin
      int left;
      int top;
      left = 300 + $urandom_range(90);
      top = 200 + $urandom_range(90);
      add_window(w, left, top, left + 1 + $urandom_range(70), top + 1 + $urandom_range(70),
                 chance(50), 40'h01_0000_0000 * (w + 1) + 2 * $urandom_range(1000), 4 * $urandom_range(3000));
      if (rgb565[w] == 1'b0) begin
        base[w] = base[w] & ~40'h3;
      end
    end
    for (int ty = 6; ty < 12; ty++) begin
      for (int tx = 9; tx < 14; tx++) begin
        add_tile(tx, ty);
      end
    end
    run_test("overlap16", 400000);

    // background only: hidden, empty and off-tile windows
    quiet();
    clear_windows();
    add_window(0, 100, 100, 100, 200, 1'b0, 40'h1000, 4000);
    add_window(1, 100, 100, 200, 90, 1'b0, 40'h2000, 4000);
    add_window(2, 0, 0, 2560, 1600, 1'b0, 40'h3000, 10240);
    visible[2] = 1'b0;
    add_window(3, 640, 640, 672, 672, 1'b0, 40'h4000, 128);
    add_tile(0, 0);
    add_tile(19, 19);
    add_tile(21, 21);
    add_tile(79, 49);
    run_test("background", 20000);

    // runs across 4 KB boundaries
    quiet();
    clear_windows();
    add_window(1, 0, 0, 2560, 1600, 1'b0, 40'h02_0000_0F90, 4096 + 64);
    add_window(2, 64, 32, 96, 64, 1'b1, 40'h03_0000_0FD2, 4096 - 62);
    for (int t = 0; t < 6; t++) begin
      add_tile(t, 1);
    end
    run_test("cross4k", 40000);
    noisy();
    add_tile(2, 1);
    add_tile(7, 33);
    run_test("cross4k_n", 40000);

    // resets in mid-traffic, each followed by a checked test
    for (int round = 0; round < 4; round++) begin
      noisy();
      clear_windows();
      add_window(0, 0, 0, 2560, 1600, 1'b0, 40'h10_0000_0004, 2560 * 4 + 4);
      add_window(9, 40, 40, 300, 100, 1'b1, 40'h20_0000_0002, 1024);
      for (int t = 0; t < 8; t++) begin
        add_tile(t, 1);
      end
      abort_test("abort", 50 + $urandom_range(1500));
      add_tile(3, 1);
      add_tile(4, 2);
      run_test("after_abort", 40000);
    end

    // random rectangles
    for (int round = 0; round < 12; round++) begin
      if (round % 2 == 0) begin
        quiet();
        latency_min = 1;
      end else begin
        noisy();
      end
      clear_windows();
      background = $urandom();
      for (int w = 0; w < 16; w++) begin
        if (chance(60)) begin
          random_window(w);
        end
      end
      for (int w = 0; w < 16; w++) begin
        if (visible[w] && chance(50)) begin
          add_edge_tiles(w);
        end
      end
      add_random_tiles(4);
      run_test($sformatf("random%0d", round), 600000);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
