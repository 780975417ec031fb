// Stream merge unit test: two sources with bubbles, one sink with stalls

module stream_merge_tb;

  localparam int WIDTH = 16;
  localparam int LAST_BIT = 0;
  localparam int TRANSFERS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [1:0]             source_valid;
  logic [1:0]             source_ready;
  logic [1:0][WIDTH-1:0]  source_data;
  logic                   out_valid;
  logic                   out_ready;
  logic [WIDTH-1:0]       out_data;

  cde_stream_merge #(
    .WIDTH    (WIDTH),
    .LAST_BIT (LAST_BIT)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .first_valid  (source_valid[0]),
    .first_ready  (source_ready[0]),
    .first_data   (source_data[0]),
    .second_valid (source_valid[1]),
    .second_ready (source_ready[1]),
    .second_data  (source_data[1]),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  // A beat carries {source, transfer number, beat number, last}. While valid is
  // low a source shows random data, with last often set, as AXI4-Stream allows.
  function automatic logic [WIDTH-1:0] beat_word(int source, int transfer, int beat, bit last);
    return {1'(source), 8'(transfer), 6'(beat), last};
  endfunction

  int errors = 0;
  int sent [2] = '{0, 0};
  int length [2];
  int beat [2] = '{0, 0};
  int busy_percent [2] = '{30, 60};
  int sink_stall = 20;

  function automatic int new_length();
    return $urandom_range(5, 0) == 0 ? 1 : int'($urandom_range(6, 2));
  endfunction

  // sources, driven after each rising edge
  always @(posedge clk) begin
    for (int source = 0; source < 2; source++) begin
      if (!rst_n) begin
        source_valid[source] <= 1'b0;
        source_data[source] <= '1;
        beat[source] = 0;
        length[source] = new_length();
      end else begin
        if (source_valid[source] && source_ready[source]) begin
          beat[source]++;
          if (beat[source] == length[source]) begin
            sent[source]++;
            beat[source] = 0;
            length[source] = new_length();
          end
        end
        if (!(source_valid[source] && !source_ready[source])) begin
          if (sent[source] < TRANSFERS && $urandom_range(99) >= busy_percent[source]) begin
            source_valid[source] <= 1'b1;
            source_data[source] <= beat_word(source, sent[source], beat[source], beat[source] == length[source] - 1);
          end else begin
            source_valid[source] <= 1'b0;
            source_data[source] <= WIDTH'($urandom) | WIDTH'($urandom_range(1));
          end
        end
      end
    end
    out_ready <= rst_n && $urandom_range(99) >= sink_stall;
  end

  // Whole transfers in order at the output
  int out_source = -1;
  int out_beat = 0;
  int out_transfer [2] = '{0, 0};
  int taken = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      int source;
      source = int'(out_data[WIDTH-1]);
      if (out_source >= 0 && source != out_source) begin
        $display("ERROR beat of source %0d inside a transfer of source %0d at %0t", source, out_source, $time);
        errors++;
      end
      if (out_data != beat_word(source, out_transfer[source], out_beat, out_data[LAST_BIT])) begin
        $display("ERROR source %0d transfer %0d beat %0d: got %h", source, out_transfer[source], out_beat, out_data);
        errors++;
      end
      out_beat++;
      out_source = source;
      if (out_data[LAST_BIT]) begin
        out_transfer[source]++;
        out_beat = 0;
        out_source = -1;
        taken++;
      end
    end
  end

  // Round-robin turns at the inputs. A source that is valid when the other's
  // last beat is taken gets the next transfer.
  int owed = -1;
  int longest_wait = 0;
  int wait_transfers [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int source = 0; source < 2; source++) begin
        if (source_valid[source] && source_ready[source] && source_data[source][LAST_BIT]) begin
          if (owed >= 0 && owed != source) begin
            $display("ERROR source %0d takes a second transfer while source %0d waits at %0t", source, owed, $time);
            errors++;
          end
          owed = source_valid[1 - source] ? 1 - source : -1;
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // bubbles on both sources, then one source nearly always valid
    wait (sent[0] >= TRANSFERS / 2 && sent[1] >= TRANSFERS / 2);
    busy_percent = '{0, 80};
    sink_stall = 50;
    wait (sent[0] >= TRANSFERS && sent[1] >= TRANSFERS);
    repeat (50) @(posedge clk);
    if (taken != 2 * TRANSFERS) begin
      $display("ERROR %0d transfers arrived, %0d sent", taken, 2 * TRANSFERS);
      errors++;
    end
    $display("transfers %0d", taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
