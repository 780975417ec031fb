// Tile buffer control: two slots of 128 beats in four single-port 64x256 SRAMs.
// Half h of slot s is SRAM 2s+h. A half is busy from its first write until
// the stream has read its last beat or its tile was found unchanged, and the
// writer waits for it, so a read and a write never meet on one SRAM. Composed
// beats are registered once and feed both the SRAM write and the CRC.
module cde_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,

  output logic         write_valid,
  output logic         write_first,
  output logic         write_last,
  output logic [255:0] write_data,
  output logic         write_slot,

  input  logic         release_valid,
  input  logic [1:0]   release_half,
  input  logic         free_valid,
  input  logic         free_slot,

  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [6:0]   read_beat,

  output logic [3:0]   sram_enable,
  output logic [3:0]   sram_write,
  output logic [23:0]  sram_address,
  output logic [255:0] sram_write_data
);

  logic [3:0] half_busy;
  logic [6:0] fill_beat;
  logic       fill_slot;
  logic [1:0] slot_empty;
  logic       next_slot;
  logic       current_slot;
  logic [1:0] current_half;
  logic       beat_fire;
  logic [1:0] write_half;
  logic [5:0] write_address;

  // slot for a new tile, an empty one first
  assign slot_empty[0] = !half_busy[0] & !half_busy[1];
  assign slot_empty[1] = !half_busy[2] & !half_busy[3];

  always_comb begin
    if (slot_empty[0]) begin
      next_slot = 1'b0;
    end else if (slot_empty[1]) begin
      next_slot = 1'b1;
    end else begin
      next_slot = half_busy[0];
    end
  end

  assign current_slot = (fill_beat == 7'd0) ? next_slot : fill_slot;
  assign current_half = {current_slot, fill_beat[6]};

  // the first beat of a half waits for the half to be released
  assign beat_ready = (fill_beat[5:0] != 6'd0) | !half_busy[current_half];
  assign beat_fire = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_slot <= 1'b0;
    end else if (beat_fire) begin
      fill_beat <= beat_last ? 7'd0 : fill_beat + 7'd1;
      fill_slot <= current_slot;
    end
  end

  // half-slot ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= '0;
    end else begin
      for (int half = 0; half < 4; half++) begin
        if (release_valid && release_half == half[1:0]) begin
          half_busy[half] <= 1'b0;
        end
        if (free_valid && free_slot == half[1]) begin
          half_busy[half] <= 1'b0;
        end
        if (beat_fire && fill_beat[5:0] == 6'd0 && current_half == half[1:0]) begin
          half_busy[half] <= 1'b1;
        end
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= beat_fire;
      write_first <= beat_fire & (fill_beat == 7'd0);
      write_last <= beat_fire & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      write_data <= beat_data;
      write_half <= current_half;
      write_address <= fill_beat[5:0];
    end
  end

  assign write_slot = write_half[1];

  // SRAM ports
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      sram_write[index] = write_valid && write_half == index[1:0];
      sram_enable[index] = sram_write[index] || (read_valid && {read_slot, read_beat[6]} == index[1:0]);
      sram_address[6*index +: 6] = sram_write[index] ? write_address : read_beat[5:0];
    end
  end

  assign sram_write_data = write_data;

endmodule
