// Table path testbench: lookup crossbar, eight bank channels and their SRAMs

module table_tb;
  import cde_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // heads
  logic [HEADS-1:0]                     lookup_valid = '0;
  logic [HEADS-1:0][TILE_BITS-1:0]      lookup_tile = '0;
  logic [HEADS-1:0][SIGNATURE_BITS-1:0] lookup_signature = '0;
  logic [HEADS-1:0]                     lookup_done;
  logic [HEADS-1:0]                     lookup_changed;
  logic [HEADS-1:0][5:0]                head_epoch = '0;

  // table command and clear
  logic [BANKS-1:0] command_request = '0;
  logic [10:0]      command_row = '0;
  logic             command_invalidate = 1'b0;
  logic [HEADS-1:0] clear_request = '0;

  // crossbar to banks
  logic [BANKS-1:0][HEADS-1:0]          bank_request;
  logic [HEADS-1:0][8:0]                bank_row;
  logic [HEADS-1:0][SIGNATURE_BITS-1:0] bank_signature;
  logic [BANKS-1:0]                     verdict_valid;
  logic [BANKS-1:0][1:0]                verdict_head;
  logic [BANKS-1:0]                     verdict_changed;
  logic [BANKS-1:0]                     command_done;
  logic [BANKS-1:0][38:0]               entry;
  logic [BANKS-1:0][HEADS-1:0]          clear_busy;
  logic [BANKS-1:0]                     init_busy;
  logic [BANKS-1:0]                     sram_enable;
  logic [BANKS-1:0]                     sram_write;
  logic [BANKS-1:0][10:0]               sram_address;

  cde_lookup_xbar u_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .lookup_valid     (lookup_valid),
    .lookup_tile      (lookup_tile),
    .lookup_signature (lookup_signature),
    .lookup_done      (lookup_done),
    .lookup_changed   (lookup_changed),
    .bank_request     (bank_request),
    .bank_row         (bank_row),
    .bank_signature   (bank_signature),
    .verdict_valid    (verdict_valid),
    .verdict_head     (verdict_head),
    .verdict_changed  (verdict_changed)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [38:0] write_data;
    logic [38:0] read_data;

    cde_table_bank u_channel (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_enable        (1'b0),
      .lookup_request     (bank_request[bank]),
      .lookup_row         (bank_row),
      .lookup_signature   (bank_signature),
      .head_epoch         (head_epoch),
      .command_request    (command_request[bank]),
      .command_row        (command_row),
      .command_invalidate (command_invalidate),
      .clear_request      (clear_request),
      .sram_enable        (sram_enable[bank]),
      .sram_write         (sram_write[bank]),
      .sram_address       (sram_address[bank]),
      .sram_write_data    (write_data),
      .sram_read_data     (read_data),
      .verdict_valid      (verdict_valid[bank]),
      .verdict_head       (verdict_head[bank]),
      .verdict_changed    (verdict_changed[bank]),
      .command_done       (command_done[bank]),
      .entry              (entry[bank]),
      .clear_busy         (clear_busy[bank]),
      .init_busy          (init_busy[bank])
    );

    cde_sram_2048x39 u_sram (
      .clk        (clk),
      .enable     (sram_enable[bank]),
      .write      (sram_write[bank]),
      .address    (sram_address[bank]),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

  // reference model, one entry per head and tile
  logic [38:0] model [HEADS][4096];

  int unsigned cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // head drivers
  typedef struct {
    int          tile;
    logic [31:0] signature;
  } request_t;

  request_t    queue [HEADS][$];
  bit          in_flight [HEADS];
  bit          expected_changed [HEADS];
  int          expected_tile [HEADS];
  int unsigned issue_cycle [HEADS];
  int          latency_max = 0;
  int          latency_min = 1000;
  int          latency_last [HEADS];
  bit          issue_enable = 1'b0;
  int          verdicts = 0;

  always @(posedge clk) begin
    for (int head = 0; head < HEADS; head++) begin
      lookup_valid[head] <= 1'b0;

      if (lookup_done[head]) begin
        int latency;
        latency = int'(cycle - issue_cycle[head]);
        latency_last[head] = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        checks++;
        verdicts++;
        if (!in_flight[head]) begin
          $display("ERROR head %0d verdict without a request at cycle %0d", head, cycle);
          errors++;
        end else if (lookup_changed[head] !== expected_changed[head]) begin
          $display("ERROR head %0d tile %0d changed %0b expected %0b", head, expected_tile[head],
                   lookup_changed[head], expected_changed[head]);
          errors++;
        end
        in_flight[head] = 1'b0;
      end

      if (issue_enable && !in_flight[head] && queue[head].size() > 0) begin
        request_t request;
        logic [38:0] old_entry;
        request = queue[head].pop_front();
        old_entry = model[head][request.tile];
        expected_changed[head] = !old_entry[32] || (old_entry[31:0] != request.signature);
        if (expected_changed[head]) begin
          model[head][request.tile] = {head_epoch[head], 1'b1, request.signature};
        end
        expected_tile[head] = request.tile;
        lookup_valid[head] <= 1'b1;
        lookup_tile[head] <= 12'(request.tile);
        lookup_signature[head] <= request.signature;
        in_flight[head] = 1'b1;
        issue_cycle[head] = cycle;
      end
    end
  end

  // at most one grant every three cycles per bank, outside a clear
  int unsigned last_read [BANKS];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && sram_enable[bank] && !sram_write[bank]) begin
        if (last_read[bank] != 0 && cycle - last_read[bank] < 3) begin
          $display("ERROR bank %0d read %0d cycles after the previous read", bank, cycle - last_read[bank]);
          errors++;
        end
        last_read[bank] = cycle;
      end
    end
  end

  // stored contents against the model
  event check_contents;
  int   content_errors = 0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    initial begin
      forever begin
        @(check_contents);
        for (int head = 0; head < HEADS; head++) begin
          for (int row = 0; row < 512; row++) begin
            logic [38:0] stored;
            logic [38:0] expected;
            stored = g_bank[bank].u_sram.u_mem.mem[{head[1:0], row[8:0]}];
            expected = model[head][row * 8 + bank];
            if (stored !== expected) begin
              if (content_errors < 10) begin
                $display("ERROR bank %0d head %0d row %0d stored %h expected %h", bank, head, row, stored, expected);
              end
              content_errors++;
            end
          end
        end
      end
    end
  end

  task automatic compare_contents(input string label);
    content_errors = 0;
    ->check_contents;
    #0.1;
    checks++;
    if (content_errors != 0) begin
      $display("ERROR %s: %0d stored entries differ from the model", label, content_errors);
      errors++;
    end else begin
      $display("contents %s: all 16384 entries match", label);
    end
  endtask

  task automatic wait_idle();
    int stable;
    stable = 0;
    while (stable < 20) begin
      @(posedge clk);
      if (in_flight[0] || in_flight[1] || in_flight[2] || in_flight[3] ||
          queue[0].size() != 0 || queue[1].size() != 0 || queue[2].size() != 0 || queue[3].size() != 0) begin
        stable = 0;
      end else begin
        stable++;
      end
    end
  endtask

  // heads that hit one bank together, each on its own tile
  task automatic collide(input int heads, input int bank, input int round);
    issue_enable = 1'b0;
    @(posedge clk);
    for (int head = 0; head < heads; head++) begin
      request_t request;
      request.tile = ((head * 37 + round * 5) % 400) * 8 + bank;
      request.signature = 32'h1000_0000 + 32'(round * 16 + head);
      if (round % 3 == 2) begin
        request.signature = model[head][request.tile][31:0];
      end
      queue[head].push_back(request);
    end
    issue_enable = 1'b1;
    wait_idle();
    checks++;
    if (latency_max > 7 + 3 * (heads - 1)) begin
      $display("ERROR %0d heads on bank %0d: worst latency %0d", heads, bank, latency_max);
      errors++;
    end
  endtask

  task automatic table_command(input int bank, input int head, input int tile, input bit invalidate,
                               output logic [38:0] read_entry);
    @(negedge clk);
    command_row = {head[1:0], tile[11:3]};
    command_invalidate = invalidate;
    command_request[bank] = 1'b1;
    @(negedge clk);
    command_request[bank] = 1'b0;
    while (!command_done[bank]) @(negedge clk);
    read_entry = entry[bank];
    if (invalidate) begin
      model[head][tile][32] = 1'b0;
    end
  endtask

  initial begin
    int uncontended;
    int uncontended_worst;
    logic [38:0] read_entry;

    for (int head = 0; head < HEADS; head++) begin
      for (int tile = 0; tile < 4096; tile++) begin
        model[head][tile] = '0;
      end
      head_epoch[head] = 6'(head + 1);
    end

    // reset and the clear of every row
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    while (|init_busy) @(posedge clk);
    $display("init clear done at cycle %0d", cycle);
    compare_contents("after reset");

    // one head alone, for the latency
    issue_enable = 1'b1;
    for (int head = 0; head < HEADS; head++) begin
      request_t request;
      request.tile = 100 + head;
      request.signature = 32'hcafe_0000 + 32'(head);
      queue[head].push_back(request);
      wait_idle();
      uncontended = latency_last[head];
      if (head == 0 || uncontended > uncontended_worst) begin
        uncontended_worst = uncontended;
      end
      checks++;
      if (uncontended != 7) begin
        $display("ERROR uncontended latency %0d, expected 7", uncontended);
        errors++;
      end
      queue[head].push_back(request);
      wait_idle();
    end
    $display("FIGURE lookup_latency_cycles %0d", uncontended_worst);

    // two, three and four heads on one bank in the same cycle
    for (int heads = 2; heads <= 4; heads++) begin
      for (int round = 0; round < 12; round++) begin
        latency_max = 0;
        collide(heads, round % BANKS, round);
      end
      $display("%0d heads on one bank: worst latency %0d", heads, latency_max);
    end
    compare_contents("after collisions");

    // new epoch numbers, so the state bits are checked as well
    for (int head = 0; head < HEADS; head++) begin
      head_epoch[head] = 6'(head + 9);
    end

    // random traffic on few tiles, so that heads collide and signatures repeat
    for (int step = 0; step < 3000; step++) begin
      for (int head = 0; head < HEADS; head++) begin
        if ($urandom_range(0, 3) == 0 && queue[head].size() < 4) begin
          request_t request;
          request.tile = int'($urandom_range(0, 47));
          request.signature = 32'($urandom_range(0, 3));
          queue[head].push_back(request);
        end
      end
      @(posedge clk);
    end
    wait_idle();
    compare_contents("after random traffic");

    // table command read and invalidate
    issue_enable = 1'b0;
    table_command(3, 1, 8 * 12 + 3, 1'b0, read_entry);
    checks++;
    if (read_entry !== model[1][8 * 12 + 3]) begin
      $display("ERROR command read %h expected %h", read_entry, model[1][8 * 12 + 3]);
      errors++;
    end
    table_command(5, 2, 8 * 4 + 5, 1'b1, read_entry);
    compare_contents("after invalidate");

    // command as a fifth requester against four heads on its bank
    for (int head = 0; head < HEADS; head++) begin
      request_t request;
      request.tile = 8 * 20 + 6;
      request.signature = 32'h7777_0000 + 32'(head);
      queue[head].push_back(request);
    end
    @(posedge clk);
    issue_enable = 1'b1;
    table_command(6, 0, 8 * 21 + 6, 1'b1, read_entry);
    wait_idle();
    compare_contents("after command among lookups");

    // clear of one head
    @(negedge clk);
    clear_request[2] = 1'b1;
    @(negedge clk);
    clear_request[2] = 1'b0;
    @(posedge clk);
    checks++;
    if (!(|clear_busy)) begin
      $display("ERROR clear of head 2 not reported busy");
      errors++;
    end
    while (|clear_busy) @(posedge clk);
    for (int tile = 0; tile < 4096; tile++) begin
      model[2][tile] = '0;
    end
    compare_contents("after clear of head 2");

    // lookups after the clear find every tile changed
    for (int tile = 0; tile < 8; tile++) begin
      request_t request;
      request.tile = tile;
      request.signature = 32'h0;
      queue[2].push_back(request);
    end
    wait_idle();
    compare_contents("after lookups on the cleared head");

    $display("verdicts %0d, checks %0d, latency min %0d", verdicts, checks, latency_min);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR timeout");
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
