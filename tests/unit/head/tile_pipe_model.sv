// Behavioural tile pipe for the head bench: reads the live descriptors it needs and emits seeded tiles
`timescale 1ns / 1ps
module cde_tile_pipe (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           tile_valid,
  output logic           tile_ready,
  input  logic [6:0]     tile_x,
  input  logic [5:0]     tile_y,
  input  logic [767:0]   live_rect,
  input  logic [15:0]    live_visible,
  input  logic [15:0]    live_rgb565,
  input  logic [31:0]    background,
  output logic           desc_read_valid,
  output logic [5:0]     desc_read_address,
  input  logic           desc_read_ready,
  input  logic           desc_read_data_valid,
  input  logic [63:0]    desc_read_data,
  output logic           read_arvalid,
  input  logic           read_arready,
  output logic [39:0]    read_araddr,
  output logic [7:0]     read_arlen,
  input  logic           read_rvalid,
  output logic           read_rready,
  input  logic [255:0]   read_rdata,
  input  logic           read_rlast,
  output logic           beat_valid,
  input  logic           beat_ready,
  output logic [255:0]   beat_data,
  output logic           beat_last,
  output logic           idle
);

  import head_tb_pkg::*;

  typedef struct {
    int unsigned x;
    int unsigned y;
  } tile_t;

  typedef struct {
    int unsigned window;
    int unsigned word;
  } read_t;

  tile_t       waiting [$];
  int unsigned seeds [$];
  read_t       reads [$];
  logic [63:0] read_values [$];
  longint      expect_edge [$];

  int          held;
  bit          prep_busy;
  tile_t       prep_tile;
  int unsigned read_issued;
  bit          emitting;
  int unsigned emit_seed;
  int unsigned emit_beat;
  longint      edge_count;

  logic [767:0] rect_snapshot;
  logic [15:0]  visible_snapshot;
  logic [15:0]  rgb_snapshot;
  logic [31:0]  background_snapshot;

  assign read_arvalid = 1'b0;
  assign read_araddr = '0;
  assign read_arlen = '0;
  assign read_rready = 1'b0;

  function automatic int unsigned prepared_seed(input tile_t tile);
    int unsigned seed;
    seed = base_seed(background, tile.x, tile.y);
    for (int index = 0; index < reads.size(); index += 2) begin
      seed = window_seed(seed, reads[index].window, read_values[index], read_values[index + 1],
                         live_rgb565[reads[index].window]);
    end
    return seed;
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (!rst_n) begin
      waiting.delete();
      seeds.delete();
      reads.delete();
      read_values.delete();
      expect_edge.delete();
      held = 0;
      prep_busy = 0;
      emitting = 0;
      tile_ready <= 1'b0;
      desc_read_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      idle <= 1'b1;
    end else begin
      // inputs must hold still while a tile is held
      if (held != 0 && (live_rect != rect_snapshot || live_visible != visible_snapshot ||
                        live_rgb565 != rgb_snapshot || background != background_snapshot)) begin
        $display("ERROR pipe model: live descriptors or background changed while a tile is held");
        $fatal(1);
      end

      // tile accept
      if (tile_valid && tile_ready) begin
        if (held == 0) begin
          rect_snapshot = live_rect;
          visible_snapshot = live_visible;
          rgb_snapshot = live_rgb565;
          background_snapshot = background;
        end
        waiting.push_back('{x: tile_x, y: tile_y});
        held = held + 1;
      end

      // descriptor reads, data exactly two cycles after the accepting cycle
      if (desc_read_valid && desc_read_ready) begin
        expect_edge.push_back(edge_count + 2);
        read_issued = read_issued + 1;
      end
      if (desc_read_data_valid) begin
        if (expect_edge.size() == 0 || expect_edge[0] != edge_count) begin
          $display("ERROR pipe model: descriptor data at the wrong cycle");
          $fatal(1);
        end
        void'(expect_edge.pop_front());
        read_values.push_back(desc_read_data);
      end else if (expect_edge.size() != 0 && expect_edge[0] == edge_count) begin
        $display("ERROR pipe model: descriptor data missing");
        $fatal(1);
      end

      // preparation
      if (!prep_busy && waiting.size() != 0) begin
        prep_tile = waiting.pop_front();
        reads.delete();
        read_values.delete();
        read_issued = 0;
        for (int window = 0; window < 16; window++) begin
          if (live_visible[window] && window_hits_tile(live_rect[48*window +: 48], prep_tile.x, prep_tile.y)) begin
            reads.push_back('{window: window, word: 1});
            reads.push_back('{window: window, word: 2});
          end
        end
        prep_busy = 1;
      end
      if (prep_busy && read_values.size() == reads.size()) begin
        seeds.push_back(prepared_seed(prep_tile));
        prep_busy = 0;
      end

      // emission
      if (beat_valid && beat_ready) begin
        emit_beat = emit_beat + 1;
        if (emit_beat == 128) begin
          emitting = 0;
          held = held - 1;
        end
      end
      if (!emitting && seeds.size() != 0) begin
        emit_seed = seeds.pop_front();
        emit_beat = 0;
        emitting = 1;
      end

      // outputs
      tile_ready <= (held < 3);
      if (prep_busy && read_issued < reads.size() && !(desc_read_valid && !desc_read_ready)) begin
        desc_read_valid <= 1'b1;
        desc_read_address <= {reads[read_issued].window[3:0], reads[read_issued].word[1:0]};
      end else if (desc_read_valid && desc_read_ready) begin
        desc_read_valid <= 1'b0;
      end
      if (emitting && (beat_valid && !beat_ready || $urandom_range(99) >= pipe_stall_percent)) begin
        beat_valid <= 1'b1;
        beat_data <= head_tb_pkg::beat_data(emit_seed, emit_beat);
        beat_last <= (emit_beat == 127);
      end else begin
        beat_valid <= 1'b0;
      end
      idle <= (held == 0);
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{read_arready, read_rvalid, read_rdata, read_rlast};

endmodule
