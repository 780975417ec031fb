// Stream output: reads a changed tile from its slot and sends it as 128 beats.
// A read reaches the output stage two cycles after it is issued, so we keep
// the output register and a two-entry skid buffer and issue a read only while
// fewer than three beats are buffered or in flight. The next transfer is taken
// in the cycle of the last read, so tiles follow each other without a gap.
// An end-of-epoch request issues one zero beat without a read.
module cde_stream_out (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start_valid,
  output logic          start_ready,
  input  logic          start_slot,
  input  logic          start_mark,
  input  logic [21:0]   start_user,

  output logic          read_valid,
  output logic          read_slot,
  output logic [6:0]    read_beat,
  output logic          release_valid,
  output logic [1:0]    release_half,
  input  logic [1023:0] sram_read_data,

  output logic          end_taken,

  output logic          stream_tvalid,
  input  logic          stream_tready,
  output logic [255:0]  stream_tdata,
  output logic          stream_tlast,
  output logic [21:0]   stream_tuser
);

  // entry layout {mark, user, last, data}
  localparam int ENTRY_BITS = 1 + 22 + 1 + 256;

  logic                  active;
  logic                  slot;
  logic                  mark;
  logic [21:0]           user;
  logic [6:0]            beat;
  logic                  issue;
  logic                  last_issue;
  logic                  start_fire;
  logic [1:0]            buffered;

  logic                  tag_valid;
  logic [1:0]            tag_half;
  logic                  tag_mark;
  logic                  tag_last;
  logic [21:0]           tag_user;
  logic [255:0]          arriving_data;
  logic [ENTRY_BITS-1:0] arriving;

  logic                  out_valid;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [1:0]            skid_count;
  logic [ENTRY_BITS-1:0] skid0;
  logic [ENTRY_BITS-1:0] skid1;
  logic                  out_pop;
  logic                  out_load;

  // read issue
  assign buffered = {1'b0, out_valid} + skid_count + {1'b0, tag_valid};
  assign issue = active & (buffered != 2'd3);
  assign last_issue = issue & (mark | (beat == 7'd127));
  assign start_ready = !active | last_issue;
  assign start_fire = start_valid & start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= '0;
    end else if (start_fire) begin
      active <= 1'b1;
      beat <= '0;
    end else if (last_issue) begin
      active <= 1'b0;
    end else if (issue) begin
      beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      slot <= start_slot;
      mark <= start_mark;
      user <= start_user;
    end
  end

  assign read_valid = issue & !mark;
  assign read_slot = slot;
  assign read_beat = beat;

  // a half is released once its last beat is read
  assign release_valid = read_valid & (beat[5:0] == 6'd63);
  assign release_half = {slot, beat[6]};

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_half <= {slot, beat[6]};
      tag_mark <= mark;
      tag_last <= mark | (beat == 7'd127);
      tag_user <= user;
    end
  end

  always_comb begin
    arriving_data = sram_read_data[256*tag_half +: 256];
    if (tag_mark) begin
      arriving_data = '0;
    end
  end

  assign arriving = {tag_mark, tag_user, tag_last, arriving_data};

  // output register and skid buffer
  assign out_pop = out_valid & stream_tready;
  assign out_load = !out_valid | out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
    end else if (out_load) begin
      if (skid_count == 2'd2) begin
        out_valid <= 1'b1;
        skid_count <= tag_valid ? 2'd2 : 2'd1;
      end else if (skid_count == 2'd1) begin
        out_valid <= 1'b1;
        skid_count <= tag_valid ? 2'd1 : 2'd0;
      end else begin
        out_valid <= tag_valid;
      end
    end else if (tag_valid) begin
      skid_count <= skid_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_count != 2'd0) begin
        out_entry <= skid0;
      end else if (tag_valid) begin
        out_entry <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && skid_count == 2'd2) begin
      skid0 <= skid1;
    end else if (tag_valid && ((out_load && skid_count == 2'd1) || (!out_load && skid_count == 2'd0))) begin
      skid0 <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid && ((out_load && skid_count == 2'd2) || (!out_load && skid_count == 2'd1))) begin
      skid1 <= arriving;
    end
  end

  assign stream_tvalid = out_valid;
  assign {stream_tuser, stream_tlast, stream_tdata} = out_entry[ENTRY_BITS-2:0];
  assign end_taken = out_pop & out_entry[ENTRY_BITS-1];

endmodule
