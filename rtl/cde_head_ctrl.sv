// Scan sequencer of a head.
// An epoch start samples the head size, background and epoch number, swaps and
// loads the descriptor banks if asked, and then offers the tiles to the pipe in
// index order. Each composed tile is looked up in the table in order, a changed
// one is queued for the stream and an unchanged one frees its slot. After the
// last verdict and the last changed tile the end-of-epoch beat is sent, and the
// head is idle again once that beat is taken.
module cde_head_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        epoch_start,
  input  logic        epoch_swap,
  input  logic [7:0]  epoch_number,
  input  logic [6:0]  csr_tiles_x,
  input  logic [5:0]  csr_tiles_y,
  input  logic [31:0] csr_background,
  output logic        epoch_busy,

  output logic        bank_swap,
  input  logic        load_busy,

  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [6:0]  tile_x,
  output logic [5:0]  tile_y,
  output logic [31:0] background,
  input  logic        pipe_idle,

  input  logic        fill_done,
  input  logic        fill_slot,
  output logic        free_valid,
  output logic        free_slot,

  input  logic        signature_valid,
  input  logic [31:0] signature,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [11:0] request_tile,
  output logic [31:0] request_signature,
  input  logic        verdict_valid,
  input  logic        verdict_changed,

  output logic        start_valid,
  input  logic        start_ready,
  output logic        start_slot,
  output logic        start_mark,
  output logic [21:0] start_user,
  input  logic        end_taken
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ISSUE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [6:0]  tiles_x;
  logic [5:0]  tiles_y;
  logic [7:0]  epoch;
  logic        epoch_begin;

  // scan phase
  assign epoch_begin = epoch_start & (phase == IDLE);
  assign bank_swap = epoch_begin & epoch_swap;

  logic issue_last;
  logic end_sent;
  logic last_verdict;
  logic stream_queue_valid;
  logic end_request;

  assign issue_last = (tile_x == tiles_x - 7'd1) && (tile_y == tiles_y - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      epoch_busy <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (epoch_begin) begin
            phase <= LOAD;
            epoch_busy <= 1'b1;
          end
        end
        LOAD: begin
          if (!load_busy && pipe_idle) begin
            phase <= ISSUE;
          end
        end
        ISSUE: begin
          if (tile_ready && issue_last) begin
            phase <= FINISH;
          end
        end
        default: begin
          if (end_taken) begin
            phase <= IDLE;
            epoch_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_begin) begin
      tiles_x <= csr_tiles_x;
      tiles_y <= csr_tiles_y;
      background <= csr_background;
      epoch <= epoch_number;
    end
  end

  // tile issue
  assign tile_valid = (phase == ISSUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_x <= '0;
      tile_y <= '0;
    end else if (epoch_begin) begin
      tile_x <= '0;
      tile_y <= '0;
    end else if (tile_valid && tile_ready) begin
      if (tile_x == tiles_x - 7'd1) begin
        tile_x <= '0;
        tile_y <= tile_y + 6'd1;
      end else begin
        tile_x <= tile_x + 7'd1;
      end
    end
  end

  // position of the next composed tile
  logic [6:0]  fill_x;
  logic [5:0]  fill_y;
  logic [11:0] fill_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_x <= '0;
      fill_y <= '0;
      fill_tile <= '0;
    end else if (epoch_begin) begin
      fill_x <= '0;
      fill_y <= '0;
      fill_tile <= '0;
    end else if (fill_done) begin
      fill_tile <= fill_tile + 12'd1;
      if (fill_x == tiles_x - 7'd1) begin
        fill_x <= '0;
        fill_y <= fill_y + 6'd1;
      end else begin
        fill_x <= fill_x + 7'd1;
      end
    end
  end

  // slot records
  logic [11:0] slot_tile [2];
  logic [6:0]  slot_x [2];
  logic [5:0]  slot_y [2];
  logic        slot_last [2];
  logic [31:0] slot_signature [2];
  logic        signature_slot;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      slot_tile[fill_slot] <= fill_tile;
      slot_x[fill_slot] <= fill_x;
      slot_y[fill_slot] <= fill_y;
      slot_last[fill_slot] <= (fill_x == tiles_x - 7'd1) && (fill_y == tiles_y - 6'd1);
      signature_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (signature_valid) begin
      slot_signature[signature_slot] <= signature;
    end
  end

  // lookups in tile order
  logic lookup_queue_valid;
  logic lookup_queue_slot;
  logic request_fire;
  logic lookup_slot;

  cde_slot_queue u_lookup_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (signature_valid),
    .push_slot  (signature_slot),
    .pop        (request_fire),
    .head_valid (lookup_queue_valid),
    .head_slot  (lookup_queue_slot)
  );

  assign request_valid = lookup_queue_valid;
  assign request_fire = request_valid & request_ready;
  assign request_tile = slot_tile[lookup_queue_slot];
  assign request_signature = slot_signature[lookup_queue_slot];

  always_ff @(posedge clk) begin
    if (request_fire) begin
      lookup_slot <= lookup_queue_slot;
    end
  end

  // verdicts
  assign free_valid = verdict_valid & !verdict_changed;
  assign free_slot = lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_verdict <= 1'b0;
    end else if (epoch_begin) begin
      last_verdict <= 1'b0;
    end else if (verdict_valid && slot_last[lookup_slot]) begin
      last_verdict <= 1'b1;
    end
  end

  // changed tiles and the end-of-epoch beat
  logic stream_queue_slot;
  logic start_fire;

  cde_slot_queue u_stream_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (verdict_valid & verdict_changed),
    .push_slot  (lookup_slot),
    .pop        (start_fire & !start_mark),
    .head_valid (stream_queue_valid),
    .head_slot  (stream_queue_slot)
  );

  assign end_request = (phase == FINISH) & last_verdict & !stream_queue_valid & !end_sent;

  assign start_valid = stream_queue_valid | end_request;
  assign start_fire = start_valid & start_ready;
  assign start_slot = stream_queue_slot;
  assign start_mark = !stream_queue_valid;

  always_comb begin
    if (stream_queue_valid) begin
      start_user = {epoch, 1'b0, slot_y[stream_queue_slot], slot_x[stream_queue_slot]};
    end else begin
      start_user = {epoch, 1'b1, 6'd0, 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent <= 1'b0;
    end else if (epoch_begin) begin
      end_sent <= 1'b0;
    end else if (start_fire && start_mark) begin
      end_sent <= 1'b1;
    end
  end

endmodule
