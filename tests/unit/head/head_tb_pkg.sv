// Shared functions and knobs of the head unit bench
`timescale 1ns / 1ps
package head_tb_pkg;

  // stall percentages, changed by the bench between scenarios
  int unsigned pipe_stall_percent = 0;
  int unsigned ready_stall_percent = 0;
  int unsigned ready_long_stalls = 0;

  function automatic int unsigned hash32(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // 32-bit word of lane i of beat k of a tile
  function automatic int unsigned beat_word(input int unsigned seed, input int unsigned beat, input int unsigned lane);
    return hash32(seed ^ ((beat << 3) | lane));
  endfunction

  function automatic logic [255:0] beat_data(input int unsigned seed, input int unsigned beat);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = beat_word(seed, beat, lane);
    end
    return data;
  endfunction

  function automatic bit window_hits_tile(input logic [47:0] rect, input int unsigned x, input int unsigned y);
    int unsigned x0;
    int unsigned y0;
    int unsigned x1;
    int unsigned y1;
    x0 = rect[11:0];
    y0 = rect[23:12];
    x1 = rect[35:24];
    y1 = rect[47:36];
    return (x1 > x0) && (y1 > y0) && (x0 < 32 * x + 32) && (x1 > 32 * x) && (y0 < 32 * y + 32) && (y1 > 32 * y);
  endfunction

  // seed before the windows, reproduced by gen_crc_cases.py
  function automatic int unsigned base_seed(input int unsigned background, input int unsigned x, input int unsigned y);
    return hash32(background ^ ((y << 7) | x));
  endfunction

  function automatic int unsigned window_seed(input int unsigned seed, input int unsigned window,
                                              input logic [63:0] base_word, input logic [63:0] stride_word,
                                              input bit rgb565);
    int unsigned mixed;
    mixed = hash32(base_word[31:0] ^ (window << 28)) ^ {16'h0, stride_word[15:0]} ^ (rgb565 ? 32'h0010_0000 : 32'h0);
    return hash32(seed ^ mixed);
  endfunction

  // CRC-32 reference, byte-wise
  int unsigned crc_table [256];

  function automatic void build_crc_table();
    int unsigned c;
    for (int n = 0; n < 256; n++) begin
      c = n;
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? (32'hEDB88320 ^ (c >> 1)) : (c >> 1);
      end
      crc_table[n] = c;
    end
  endfunction

  function automatic int unsigned tile_crc(input int unsigned seed);
    int unsigned crc;
    logic [255:0] data;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 128; beat++) begin
      data = beat_data(seed, beat);
      for (int k = 0; k < 32; k++) begin
        crc = crc_table[(crc ^ data[8*k +: 8]) & 8'hFF] ^ (crc >> 8);
      end
    end
    return ~crc;
  endfunction

endpackage
