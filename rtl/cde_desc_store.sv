// Descriptor store: shadow and live banks in one 128x64 SRAM, live rectangles in flops.
// Software writes the shadow bank whenever the SRAM is free, and the tile pipe
// reads the live bank. A swap flips the bank bit and the loader then reads the
// rectangle and format words of all 16 live descriptors and shifts them into
// the live flops, window 0 first.
module cde_desc_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         bank_swap,
  output logic         load_busy,

  input  logic         csr_valid,
  input  logic [5:0]   csr_addr,
  input  logic [63:0]  csr_wdata,
  output logic         csr_ack,

  input  logic         read_valid,
  input  logic [5:0]   read_address,
  output logic         read_ready,
  output logic         read_data_valid,
  output logic [63:0]  read_data,

  output logic [767:0] live_rect,
  output logic [15:0]  live_visible,
  output logic [15:0]  live_rgb565,

  output logic         sram_enable,
  output logic         sram_write,
  output logic [6:0]   sram_address,
  output logic [63:0]  sram_write_data,
  input  logic [63:0]  sram_read_data
);

  logic       live_bank;
  logic       load_active;
  logic [4:0] load_count;
  logic       load_read_valid;
  logic       load_read_format;
  logic       capture_valid;
  logic       capture_format;
  logic       pipe_fire;
  logic       pipe_read_q;
  logic       csr_fire;
  logic [1:0] load_word;

  // bank bit and loader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_bank <= 1'b0;
      load_active <= 1'b0;
      load_count <= '0;
    end else if (bank_swap) begin
      live_bank <= ~live_bank;
      load_active <= 1'b1;
      load_count <= '0;
    end else if (load_active) begin
      load_active <= (load_count != 5'd31);
      load_count <= load_count + 5'd1;
    end
  end

  // even counts read the rectangle word, odd counts the format word
  assign load_word = load_count[0] ? 2'd3 : 2'd0;

  // SRAM port, loader first, then the pipe, then software
  assign read_ready = !load_active;
  assign pipe_fire = read_valid & !load_active;

  // A software write waits out the swap cycle, so that a word acknowledged
  // after the swap always lands in the new shadow bank.
  assign csr_fire = csr_valid & !csr_ack & !load_active & !read_valid & !bank_swap;

  always_comb begin
    if (load_active) begin
      sram_address = {live_bank, load_count[4:1], load_word};
    end else if (read_valid) begin
      sram_address = {live_bank, read_address};
    end else begin
      sram_address = {~live_bank, csr_addr};
    end
  end

  assign sram_enable = load_active | pipe_fire | csr_fire;
  assign sram_write = csr_fire;
  assign sram_write_data = csr_wdata;

  // The acknowledge is registered, and the request is still held in that
  // cycle, so no write is started while csr_ack is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_fire;
    end
  end

  // read data, two cycles after the accepting cycle
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_read_q <= 1'b0;
      read_data_valid <= 1'b0;
      load_read_valid <= 1'b0;
      load_read_format <= 1'b0;
      capture_valid <= 1'b0;
      capture_format <= 1'b0;
    end else begin
      pipe_read_q <= pipe_fire;
      read_data_valid <= pipe_read_q;
      load_read_valid <= load_active;
      load_read_format <= load_count[0];
      capture_valid <= load_read_valid;
      capture_format <= load_read_format;
    end
  end

  assign load_busy = load_active | load_read_valid | capture_valid;

  // live flops, clock gated
  logic rect_clk;
  logic format_clk;
  logic rect_enable;
  logic format_enable;
  logic [47:0] new_rect;

  assign rect_enable = capture_valid & !capture_format;
  assign format_enable = (capture_valid & capture_format) | !rst_n;

  cde_clock_gate u_rect_gate (
    .clk         (clk),
    .enable      (rect_enable),
    .test_enable (scan_enable),
    .gated_clk   (rect_clk)
  );

  cde_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_enable),
    .test_enable (scan_enable),
    .gated_clk   (format_clk)
  );

  assign new_rect = {read_data[59:48], read_data[43:32], read_data[27:16], read_data[11:0]};

  always_ff @(posedge rect_clk) begin
    live_rect <= {new_rect, live_rect[767:48]};
  end

  // Only the format bits are reset, because a cleared visible bit hides the
  // rectangle of a window that has never been loaded.
  always_ff @(posedge format_clk) begin
    if (!rst_n) begin
      live_visible <= '0;
      live_rgb565 <= '0;
    end else begin
      live_visible <= {read_data[0], live_visible[15:1]};
      live_rgb565 <= {read_data[1], live_rgb565[15:1]};
    end
  end

endmodule
