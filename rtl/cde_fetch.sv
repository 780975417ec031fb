// Fetch generator of a head.
// For each window that covers part of the tile we read the descriptor's base and stride and
// compute the address of the window's first pixel on the tile. Each run from the visibility
// resolver then becomes a start address and a beat count, is queued for compose in the span
// queue, and is cut into INCR bursts of at most 4 beats that never cross a 4 KB boundary.
module cde_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // windows that cover part of the tile
  input  logic         window_valid,
  output logic         window_ready,
  input  logic [3:0]   window_index,
  input  logic [11:0]  window_dx,
  input  logic [10:0]  window_dy,
  output logic         windows_done,
  input  logic [15:0]  live_rgb565,

  // descriptor words 1 and 2 of the live bank
  output logic         desc_read_valid,
  output logic [5:0]   desc_read_address,
  input  logic         desc_read_ready,
  input  logic         desc_read_data_valid,
  input  logic [63:0]  desc_read_data,

  // runs
  input  logic         run_valid,
  output logic         run_ready,
  input  logic         run_background,
  input  logic [3:0]   run_window,
  input  logic [4:0]   run_row_offset,
  input  logic [4:0]   run_column_offset,
  input  logic [4:0]   run_start,
  input  logic [5:0]   run_end,

  // AXI4 read address
  output logic         read_arvalid,
  input  logic         read_arready,
  output logic [39:0]  read_araddr,
  output logic [7:0]   read_arlen,

  // span queue head
  output logic         span_valid,
  input  logic         span_ready,
  output logic         span_background,
  output logic         span_rgb565,
  output logic [4:0]   span_start,
  output logic [5:0]   span_end,
  output logic [4:0]   span_offset
);

  // 24 runs of 4 beats cover the 64-cycle read latency and the descriptor reads at a tile change
  localparam int SPAN_ENTRIES = 24;

  // ---------------------------------------------------------------------------
  // descriptor reads

  logic        record_valid;
  logic        record_second;
  logic [3:0]  record_index;
  logic [11:0] record_dx;
  logic [10:0] record_dy;
  logic        request_take;

  // Each tag is the record of an accepted read, so that the data may return at any latency.
  logic [3:0][27:0] tag;
  logic [1:0]       tag_write_pointer;
  logic [1:0]       tag_read_pointer;
  logic [2:0]       tag_count;
  logic [27:0]      tag_head;
  logic             tag_second;
  logic [3:0]       tag_index;
  logic [11:0]      tag_dx;
  logic [10:0]      tag_dy;

  assign window_ready = rst_n & ~record_valid;
  assign desc_read_valid = rst_n & record_valid & ~tag_count[2];
  assign desc_read_address = {record_index, record_second, ~record_second};
  assign request_take = desc_read_valid & desc_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_second <= 1'b0;
    end else begin
      if (window_valid && window_ready) begin
        record_valid <= 1'b1;
        record_second <= 1'b0;
      end else if (request_take) begin
        record_second <= 1'b1;
        if (record_second) begin
          record_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && window_ready) begin
      record_index <= window_index;
      record_dx <= window_dx;
      record_dy <= window_dy;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      tag[tag_write_pointer] <= {record_second, record_index, record_dx, record_dy};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= 2'd0;
      tag_read_pointer <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (request_take) begin
        tag_write_pointer <= tag_write_pointer + 2'd1;
      end
      if (desc_read_data_valid) begin
        tag_read_pointer <= tag_read_pointer + 2'd1;
      end
      tag_count <= tag_count + {2'b00, request_take} - {2'b00, desc_read_data_valid};
    end
  end

  assign tag_head = tag[tag_read_pointer];
  assign {tag_second, tag_index, tag_dx, tag_dy} = tag_head;

  // ---------------------------------------------------------------------------
  // first pixel of each window on the tile: base + dy * stride + dx * size

  logic        fetched_valid;
  logic [39:0] fetched_base;
  logic [39:0] base_hold;
  logic [15:0] fetched_stride;
  logic [3:0]  fetched_index;
  logic [11:0] fetched_dx;
  logic [10:0] fetched_dy;
  logic        fetched_rgb565;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= desc_read_data_valid & tag_second;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_read_data_valid && !tag_second) begin
      base_hold <= desc_read_data[39:0];
    end
    fetched_base <= base_hold;
    fetched_stride <= desc_read_data[15:0];
    fetched_index <= tag_index;
    fetched_dx <= tag_dx;
    fetched_dy <= tag_dy;
    fetched_rgb565 <= live_rgb565[tag_index];
  end

  // dy * stride + dx * size in carry-save form
  logic [11:0][26:0] window_operand;
  logic [26:0]       window_level1 [8];
  logic [26:0]       window_level2 [6];
  logic [26:0]       window_level3 [4];
  logic [26:0]       window_level4 [3];
  logic [26:0]       window_sum;
  logic [26:0]       window_carry;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      window_operand[k] = fetched_dy[k] ? (27'(fetched_stride) << k) : 27'd0;
    end
    window_operand[11] = fetched_rgb565 ? {14'd0, fetched_dx, 1'b0} : {13'd0, fetched_dx, 2'b00};
  end

  for (genvar g = 0; g < 4; g++) begin : g_window_level1
    cde_compressor #(.WIDTH (27)) u_compressor (
      .a     (window_operand[3*g]),
      .b     (window_operand[3*g+1]),
      .c     (window_operand[3*g+2]),
      .sum   (window_level1[2*g]),
      .carry (window_level1[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_window_level2
    cde_compressor #(.WIDTH (27)) u_compressor (
      .a     (window_level1[3*g]),
      .b     (window_level1[3*g+1]),
      .c     (window_level1[3*g+2]),
      .sum   (window_level2[2*g]),
      .carry (window_level2[2*g+1])
    );
  end

  assign window_level2[4] = window_level1[6];
  assign window_level2[5] = window_level1[7];

  for (genvar g = 0; g < 2; g++) begin : g_window_level3
    cde_compressor #(.WIDTH (27)) u_compressor (
      .a     (window_level2[3*g]),
      .b     (window_level2[3*g+1]),
      .c     (window_level2[3*g+2]),
      .sum   (window_level3[2*g]),
      .carry (window_level3[2*g+1])
    );
  end

  cde_compressor #(.WIDTH (27)) u_window_level4 (
    .a     (window_level3[0]),
    .b     (window_level3[1]),
    .c     (window_level3[2]),
    .sum   (window_level4[0]),
    .carry (window_level4[1])
  );

  assign window_level4[2] = window_level3[3];

  cde_compressor #(.WIDTH (27)) u_window_level5 (
    .a     (window_level4[0]),
    .b     (window_level4[1]),
    .c     (window_level4[2]),
    .sum   (window_sum),
    .carry (window_carry)
  );

  // The 40-bit add is split at bit 20 over two cycles.
  logic        product_valid;
  logic [26:0] product_sum;
  logic [26:0] product_carry;
  logic [39:0] product_base;
  logic [15:0] product_stride;
  logic [3:0]  product_index;

  logic        low_valid;
  logic [21:0] low_total;
  logic [19:0] low_address;
  logic [1:0]  low_carry;
  logic [2:0][6:0] low_high_part;
  logic [19:0] low_base_high;
  logic [15:0] low_stride;
  logic [3:0]  low_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      product_valid <= fetched_valid;
      low_valid <= product_valid;
    end
  end

  assign low_total = {2'd0, product_base[19:0]} + {2'd0, product_sum[19:0]} + {2'd0, product_carry[19:0]};

  always_ff @(posedge clk) begin
    product_sum <= window_sum;
    product_carry <= window_carry;
    product_base <= fetched_base;
    product_stride <= fetched_stride;
    product_index <= fetched_index;

    low_address <= low_total[19:0];
    low_carry <= low_total[21:20];
    low_high_part[0] <= product_sum[26:20] + product_carry[26:20];
    low_high_part[1] <= product_sum[26:20] + product_carry[26:20] + 7'd1;
    low_high_part[2] <= product_sum[26:20] + product_carry[26:20] + 7'd2;
    low_base_high <= product_base[39:20];
    low_stride <= product_stride;
    low_index <= product_index;
  end

  // high 20 bits
  logic              high_valid;
  logic [39:0]       high_address;
  logic [15:0]       high_stride;
  logic [3:0]        high_index;
  logic [6:0]        window_high_part;

  // The carry-save pair is exact only modulo 2^27, so the high part wraps at 7 bits. Its
  // three values for a low carry of 0, 1 and 2 are ready a cycle early.
  assign window_high_part = low_high_part[low_carry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_address <= {low_base_high + {13'd0, window_high_part}, low_address};
    high_stride <= low_stride;
    high_index <= low_index;
  end

  // window table
  logic [15:0][39:0] window_address;
  logic [15:0][15:0] window_stride;

  always_ff @(posedge clk) begin
    if (high_valid) begin
      window_address[high_index] <= high_address;
      window_stride[high_index] <= high_stride;
    end
  end

  assign windows_done = ~record_valid
                      & (tag_count == 3'd0)
                      & ~fetched_valid
                      & ~product_valid
                      & ~low_valid
                      & ~high_valid;

  // ---------------------------------------------------------------------------
  // run addresses

  logic        first_valid;
  logic        first_take;
  logic        first_background;
  logic        first_rgb565;
  logic [39:0] first_address;
  logic [15:0] first_stride;
  logic [4:0]  first_row_offset;
  logic [4:0]  first_column_offset;
  logic [4:0]  first_start;
  logic [5:0]  first_end;

  logic        second_valid;
  logic        second_take;
  logic        second_background;
  logic        second_rgb565;
  logic [39:0] second_address;
  logic [21:0] second_sum;
  logic [21:0] second_carry;
  logic [7:0]  second_bytes;
  logic [4:0]  second_start;
  logic [5:0]  second_end;

  logic        split_valid;
  logic        split_take;
  logic        split_background;
  logic        split_rgb565;
  logic [19:0] split_address;
  logic [1:0]  split_carry;
  logic [1:0]  split_high_part;
  logic [19:0] split_base_high;
  logic [7:0]  split_bytes;
  logic [4:0]  split_start;
  logic [5:0]  split_end;

  logic        issue_valid;
  logic        issue_take;
  logic        issue_background;
  logic        issue_rgb565;
  logic [39:0] issue_address;
  logic [2:0]  issue_beats;
  logic [4:0]  issue_start;
  logic [5:0]  issue_end;

  logic        span_full;
  logic        burst_ready;

  assign issue_take = issue_valid & ~span_full & (issue_background | burst_ready);
  assign split_take = split_valid & (~issue_valid | issue_take);
  assign second_take = second_valid & (~split_valid | split_take);
  assign first_take = first_valid & (~second_valid | second_take);
  assign run_ready = rst_n & (~first_valid | first_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      split_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      if (run_valid && run_ready) begin
        first_valid <= 1'b1;
      end else if (first_take) begin
        first_valid <= 1'b0;
      end

      if (first_take) begin
        second_valid <= 1'b1;
      end else if (second_take) begin
        second_valid <= 1'b0;
      end

      if (second_take) begin
        split_valid <= 1'b1;
      end else if (split_take) begin
        split_valid <= 1'b0;
      end

      if (split_take) begin
        issue_valid <= 1'b1;
      end else if (issue_take) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // table read
  always_ff @(posedge clk) begin
    if (run_valid && run_ready) begin
      first_background <= run_background;
      first_rgb565 <= live_rgb565[run_window];
      first_address <= window_address[run_window];
      first_stride <= window_stride[run_window];
      first_row_offset <= run_row_offset;
      first_column_offset <= run_column_offset;
      first_start <= run_start;
      first_end <= run_end;
    end
  end

  // row offset times stride, plus column offset times size, in carry-save form
  logic [5:0][21:0] run_operand;
  logic [21:0]      run_level1 [4];
  logic [21:0]      run_level2 [3];
  logic [21:0]      run_sum;
  logic [21:0]      run_carry;
  logic [5:0]       first_length;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      run_operand[k] = first_row_offset[k] ? (22'(first_stride) << k) : 22'd0;
    end
    run_operand[5] = first_rgb565 ? {16'd0, first_column_offset, 1'b0} : {15'd0, first_column_offset, 2'b00};
  end

  for (genvar g = 0; g < 2; g++) begin : g_run_level1
    cde_compressor #(.WIDTH (22)) u_compressor (
      .a     (run_operand[3*g]),
      .b     (run_operand[3*g+1]),
      .c     (run_operand[3*g+2]),
      .sum   (run_level1[2*g]),
      .carry (run_level1[2*g+1])
    );
  end

  cde_compressor #(.WIDTH (22)) u_run_level2 (
    .a     (run_level1[0]),
    .b     (run_level1[1]),
    .c     (run_level1[2]),
    .sum   (run_level2[0]),
    .carry (run_level2[1])
  );

  assign run_level2[2] = run_level1[3];

  cde_compressor #(.WIDTH (22)) u_run_level3 (
    .a     (run_level2[0]),
    .b     (run_level2[1]),
    .c     (run_level2[2]),
    .sum   (run_sum),
    .carry (run_carry)
  );

  assign first_length = first_end - {1'b0, first_start};

  always_ff @(posedge clk) begin
    if (first_take) begin
      second_background <= first_background;
      second_rgb565 <= first_rgb565;
      second_address <= first_address;
      second_sum <= run_sum;
      second_carry <= run_carry;
      second_bytes <= first_rgb565 ? {1'b0, first_length, 1'b0} : {first_length, 2'b00};
      second_start <= first_start;
      second_end <= first_end;
    end
  end

  // low 20 bits of the start address
  logic [21:0] second_low;

  assign second_low = {2'd0, second_address[19:0]} + {2'd0, second_sum[19:0]} + {2'd0, second_carry[19:0]};

  always_ff @(posedge clk) begin
    if (second_take) begin
      split_background <= second_background;
      split_rgb565 <= second_rgb565;
      split_address <= second_low[19:0];
      split_carry <= second_low[21:20];
      split_high_part <= second_sum[21:20] + second_carry[21:20];
      split_base_high <= second_address[39:20];
      split_bytes <= second_bytes;
      split_start <= second_start;
      split_end <= second_end;
    end
  end

  // high 20 bits and beat count
  logic [1:0]  split_high_increment;
  logic [19:0] split_high;
  logic [7:0]  split_last_byte;

  // The carry-save pair is exact only modulo 2^22, so the high part wraps at 2 bits.
  assign split_high_increment = split_high_part + split_carry;
  assign split_high = split_base_high + {18'd0, split_high_increment};
  assign split_last_byte = {3'd0, split_address[4:0]} + split_bytes - 8'd1;

  always_ff @(posedge clk) begin
    if (split_take) begin
      issue_background <= split_background;
      issue_rgb565 <= split_rgb565;
      issue_address <= {split_high, split_address};
      issue_beats <= split_last_byte[7:5];
      issue_start <= split_start;
      issue_end <= split_end;
    end
  end

  // ---------------------------------------------------------------------------
  // span queue, one entry per run in issue order

  logic [SPAN_ENTRIES-1:0][17:0] span;
  logic [4:0]                    span_write_pointer;
  logic [4:0]                    span_read_pointer;
  logic [5:0]                    span_count;
  logic                          span_push;
  logic                          span_pop;

  assign span_full = (span_count == 6'(SPAN_ENTRIES));
  assign span_push = issue_take;
  assign span_pop = span_valid & span_ready;
  assign span_valid = rst_n & (span_count != 6'd0);
  assign {span_background, span_rgb565, span_start, span_end, span_offset} = span[span_read_pointer];

  always_ff @(posedge clk) begin
    if (span_push) begin
      span[span_write_pointer] <= {issue_background, issue_rgb565, issue_start, issue_end, issue_address[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_write_pointer <= 5'd0;
      span_read_pointer <= 5'd0;
      span_count <= 6'd0;
    end else begin
      if (span_push) begin
        span_write_pointer <= (span_write_pointer == 5'(SPAN_ENTRIES - 1)) ? 5'd0 : span_write_pointer + 5'd1;
      end
      if (span_pop) begin
        span_read_pointer <= (span_read_pointer == 5'(SPAN_ENTRIES - 1)) ? 5'd0 : span_read_pointer + 5'd1;
      end
      span_count <= span_count + {5'd0, span_push} - {5'd0, span_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // bursts

  logic        pending_valid;
  logic        pending_take;
  logic [37:0] pending_data;
  logic [34:0] pending_beat;
  logic [2:0]  pending_beats;

  cde_skid_buffer #(
    .WIDTH (38)
  ) u_burst_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_take & ~issue_background),
    .in_ready  (burst_ready),
    .in_data   ({issue_address[39:5], issue_beats}),
    .out_valid (pending_valid),
    .out_ready (pending_take),
    .out_data  (pending_data)
  );

  assign {pending_beat, pending_beats} = pending_data;

  logic        burst_valid;
  logic [34:0] burst_beat;
  logic [1:0]  burst_length;
  logic [2:0]  burst_remaining;
  logic        burst_advance;
  logic        burst_continue;
  logic [34:0] continue_beat;
  logic [2:0]  continue_length;
  logic [2:0]  start_total;
  logic [2:0]  start_length;
  logic [2:0]  continue_rest;
  logic [2:0]  start_rest;
  logic [34:0] next_beat;
  logic [2:0]  next_length;
  logic [2:0]  next_rest;

  assign burst_advance = burst_valid & read_arready;
  assign burst_continue = burst_advance & (burst_remaining != 3'd0);
  assign pending_take = pending_valid & (~burst_valid | (burst_advance & ~burst_continue));

  // beats of a burst from its first beat: the run's remainder, at most 4, and
  // never across a 4 KB boundary
  function automatic logic [2:0] burst_beats(input logic [34:0] beat, input logic [2:0] total);
    logic [2:0] room;
    if (beat[6:2] == 5'b11111) begin
      room = 3'd4 - {1'b0, beat[1:0]};
    end else begin
      room = 3'd4;
    end
    return (total < room) ? total : room;
  endfunction

  // Both candidates for the next burst, the run's next one and the first of
  // the next run, are worked out from flops alone. read_arready only picks
  // one at the end, because it arrives late in the cycle.
  assign continue_beat = burst_beat + {32'd0, burst_length} + 35'd1;
  assign continue_length = burst_beats(continue_beat, burst_remaining);
  assign continue_rest = burst_remaining - continue_length;
  assign start_total = pending_beats + 3'd1;
  assign start_length = burst_beats(pending_beat, start_total);
  assign start_rest = start_total - start_length;

  assign next_beat = burst_continue ? continue_beat : pending_beat;
  assign next_length = burst_continue ? continue_length : start_length;
  assign next_rest = burst_continue ? continue_rest : start_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      if (burst_continue || pending_take) begin
        burst_valid <= 1'b1;
      end else if (burst_advance) begin
        burst_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_continue || pending_take) begin
      burst_beat <= next_beat;
      burst_length <= 2'(next_length - 3'd1);
      burst_remaining <= next_rest;
    end
  end

  // from the flop alone, so no path runs from rst_n to the head's port
  assign read_arvalid = burst_valid;
  assign read_araddr = {burst_beat, 5'd0};
  assign read_arlen = {6'd0, burst_length};

endmodule
