// One bank channel of the tile-state table: arbiter, compare-and-update and clear.
// Five requesters (heads 0 to 3 and the table command as 4) share the single-port
// SRAM through a round-robin arbiter. A grant reads the entry one edge later, the read
// data are registered on the next edge, and the compare writes the entry back and
// registers the verdict on the third edge, so a bank grants at most once every three
// cycles. A clear writes one row per cycle and holds off every grant while it runs.
module cde_table_bank
  import cde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,

  // requests
  input  logic [HEADS-1:0]                    lookup_request,
  input  logic [HEADS-1:0][8:0]               lookup_row,
  input  logic [HEADS-1:0][SIGNATURE_BITS-1:0] lookup_signature,
  input  logic [HEADS-1:0][5:0]               head_epoch,
  input  logic                                command_request,
  input  logic [10:0]                         command_row,
  input  logic                                command_invalidate,
  input  logic [HEADS-1:0]                    clear_request,

  // SRAM
  output logic                                sram_enable,
  output logic                                sram_write,
  output logic [10:0]                         sram_address,
  output logic [38:0]                         sram_write_data,
  input  logic [38:0]                         sram_read_data,

  // results
  output logic                                verdict_valid,
  output logic [1:0]                          verdict_head,
  output logic                                verdict_changed,
  output logic                                command_done,
  output logic [38:0]                         entry,
  output logic [HEADS-1:0]                    clear_busy,
  output logic                                init_busy
);

  localparam int REQUESTERS = HEADS + 1;
  localparam int COMMAND = HEADS;

  logic [REQUESTERS-1:0] pending;
  logic [REQUESTERS-1:0] request;
  logic [2:0]            last_grant;
  logic                  grant;
  logic [2:0]            winner;

  logic                  read_phase;
  logic                  wait_phase;
  logic                  write_phase;
  logic [2:0]            owner;
  logic [10:0]           row;
  logic [SIGNATURE_BITS-1:0] signature;
  logic                  invalidate;
  logic [38:0]           read_data;

  logic                  clear_active;
  logic                  clear_all;
  logic                  init_pending;
  logic [1:0]            clear_head;
  logic [10:0]           clear_row;
  logic [HEADS-1:0]      clear_pending;
  logic                  clear_start;
  logic                  clear_last;
  logic [1:0]            clear_next_head;

  logic                  slot_free;
  logic                  entry_valid;
  logic                  changed;
  logic                  write_back;
  logic [38:0]           new_entry;
  logic [5:0]            owner_epoch;

  // slot and clear scheduling
  assign slot_free = !read_phase && !wait_phase && !clear_active;
  assign clear_start = slot_free && (init_pending || (|clear_pending));
  assign request = pending | {command_request, lookup_request};

  // round-robin arbiter
  always_comb begin
    logic [3:0] candidate;
    grant = 1'b0;
    winner = last_grant;
    for (int offset = 1; offset <= REQUESTERS; offset++) begin
      candidate = {1'b0, last_grant} + 4'(offset);
      if (candidate >= 4'(REQUESTERS)) begin
        candidate = candidate - 4'(REQUESTERS);
      end
      if (!grant && request[candidate[2:0]]) begin
        grant = 1'b1;
        winner = candidate[2:0];
      end
    end
    if (!slot_free || clear_start) begin
      grant = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      last_grant <= 3'(COMMAND);
    end else begin
      pending <= request;
      if (grant) begin
        pending[winner] <= 1'b0;
        last_grant <= winner;
      end
    end
  end

  // grant stage, held for three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      wait_phase <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      read_phase <= grant;
      wait_phase <= read_phase;
      write_phase <= wait_phase;
    end
  end

  logic grant_clk;
  logic read_clk;

  cde_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_enable),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    owner <= winner;
    signature <= lookup_signature[winner[1:0]];
    if (winner == 3'(COMMAND)) begin
      row <= command_row;
      invalidate <= command_invalidate;
    end else begin
      row <= {winner[1:0], lookup_row[winner[1:0]]};
      invalidate <= 1'b0;
    end
  end

  // read data, taken at the end of the wait cycle
  cde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (wait_phase),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  // compare and update
  assign entry_valid = read_data[SIGNATURE_BITS];
  assign owner_epoch = head_epoch[owner[1:0]];
  assign changed = !entry_valid || (read_data[SIGNATURE_BITS-1:0] != signature);

  always_comb begin
    if (owner == 3'(COMMAND)) begin
      write_back = invalidate;
      new_entry = {read_data[38:33], 1'b0, read_data[SIGNATURE_BITS-1:0]};
    end else begin
      write_back = changed;
      new_entry = {owner_epoch, 1'b1, signature};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      command_done <= 1'b0;
    end else begin
      verdict_valid <= write_phase && (owner != 3'(COMMAND));
      command_done <= write_phase && (owner == 3'(COMMAND));
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      verdict_head <= owner[1:0];
      verdict_changed <= changed;
    end
  end

  assign entry = read_data;

  // clear of all rows after reset, or of one head's rows
  always_comb begin
    clear_next_head = 2'd0;
    for (int head = HEADS - 1; head >= 0; head--) begin
      if (clear_pending[head]) begin
        clear_next_head = 2'(head);
      end
    end
  end

  assign clear_last = clear_all ? (clear_row == 11'h7ff) : (clear_row[8:0] == 9'h1ff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_all <= 1'b0;
      clear_pending <= '0;
    end else begin
      clear_pending <= clear_pending | clear_request;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_all <= init_pending;
        init_pending <= 1'b0;
        if (!init_pending) begin
          clear_pending[clear_next_head] <= clear_request[clear_next_head];
        end
      end else if (clear_active && clear_last) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_head <= clear_next_head;
      clear_row <= init_pending ? 11'd0 : {clear_next_head, 9'd0};
    end else if (clear_active) begin
      clear_row <= clear_row + 11'd1;
    end
  end

  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      clear_busy[head] = clear_pending[head] || (clear_active && !clear_all && (clear_head == 2'(head)));
    end
  end

  assign init_busy = init_pending || (clear_active && clear_all);

  // SRAM inputs
  assign sram_enable = clear_active || read_phase || (write_phase && write_back);
  assign sram_write = clear_active || write_phase;
  assign sram_address = clear_active ? clear_row : row;
  assign sram_write_data = clear_active ? 39'd0 : new_entry;

endmodule
