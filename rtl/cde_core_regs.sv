// Core-side registers, reached through the register handshake.
// One access is served at a time. Most complete in their first cycle, a descriptor write
// waits for the head to take the word, and a table command waits for the previous one.
// Side effects take place in the cycle the access completes, and a refused access has none.
module cde_core_regs
  import cde_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,

  // access from the register handshake
  input  logic                             access_valid,
  input  logic                             access_write,
  input  logic [10:0]                      access_address,
  input  logic [31:0]                      access_wdata,
  output logic                             access_done,
  output logic [31:0]                      access_rdata,
  output logic                             access_error,
  output logic                             core_ready,

  // table
  input  logic [BANKS-1:0]                 init_busy,
  input  logic [BANKS-1:0][HEADS-1:0]      bank_clear_busy,
  input  logic [BANKS-1:0]                 command_done,
  input  logic [BANKS-1:0][38:0]           command_entry,
  output logic [BANKS-1:0]                 command_request,
  output logic [10:0]                      command_row,
  output logic                             command_invalidate,
  output logic [HEADS-1:0]                 clear_request,
  output logic [HEADS-1:0]                 clear_pending,

  // epoch sequencer
  output logic                             commit_valid,
  output logic [HEADS-1:0]                 commit_mask,
  output logic [HEADS-1:0]                 descriptor_written,
  input  logic [HEADS-1:0]                 commit_pending,
  input  logic [HEADS-1:0]                 scanning,
  input  logic [EPOCH_BITS-1:0]            last_epoch,

  // read errors
  input  logic [HEADS-1:0]                 read_error_set,

  // heads
  output logic [HEADS-1:0]                 csr_valid,
  output logic [5:0]                       csr_address,
  output logic [63:0]                      csr_wdata,
  input  logic [HEADS-1:0]                 csr_ack,
  output logic [HEADS-1:0][6:0]            tiles_x,
  output logic [HEADS-1:0][5:0]            tiles_y,
  output logic [HEADS-1:0][31:0]           background
);

  localparam logic [10:0] EPOCH_COMMIT = 11'h010;
  localparam logic [10:0] EPOCH_STATUS = 11'h011;
  localparam logic [10:0] TABLE_CMD = 11'h012;
  localparam logic [10:0] TABLE_SIGNATURE = 11'h013;
  localparam logic [10:0] TABLE_STATE = 11'h014;
  localparam logic [10:0] READ_ERROR = 11'h015;

  logic                  ready;
  logic                  init_done;
  logic [38:0]           entry;
  logic                  command_busy;
  logic                  command_read;
  logic [HEADS-1:0]      read_error;
  logic [31:0]           descriptor_low;
  logic                  descriptor_issued;

  // decode
  logic       head_space;
  logic [1:0] head;
  logic [7:0] offset;
  logic       select_size;
  logic       select_background;
  logic       select_descriptor;
  logic [1:0] operation;
  logic [1:0] command_head;
  logic [6:0] new_tiles_x;
  logic [5:0] new_tiles_y;
  logic       size_bad;
  logic       table_busy;

  assign head_space = access_address[10];
  assign head = access_address[9:8];
  assign offset = access_address[7:0];
  assign select_size = head_space && (offset == 8'h00);
  assign select_background = head_space && (offset == 8'h01);
  assign select_descriptor = head_space && offset[7];
  assign operation = access_wdata[17:16];
  assign command_head = access_wdata[13:12];
  assign new_tiles_x = access_wdata[6:0];
  assign new_tiles_y = access_wdata[13:8];
  assign size_bad = (new_tiles_x == 7'd0) || (new_tiles_x > 7'(TILES_X_MAX)) ||
                    (new_tiles_y == 6'd0) || (new_tiles_y > 6'(TILES_Y_MAX)) ||
                    scanning[head] || commit_pending[head];
  assign table_busy = command_busy || (|clear_pending);

  // completion and refusal of the access in progress
  always_comb begin
    access_done = access_valid;
    access_error = 1'b0;
    access_rdata = '0;
    if (head_space) begin
      if (select_size) begin
        access_rdata = {18'd0, tiles_y[head], 1'b0, tiles_x[head]};
        access_error = access_write && size_bad;
      end else if (select_background) begin
        access_rdata = background[head];
      end else if (select_descriptor) begin
        access_error = !access_write || commit_pending[head];
        if (access_write && offset[0] && !commit_pending[head]) begin
          access_done = access_valid && descriptor_issued && csr_ack[head];
        end
      end else begin
        access_error = 1'b1;
      end
    end else begin
      case (access_address)
        EPOCH_COMMIT: begin
          access_rdata = {28'd0, commit_pending};
          access_error = access_write && (|commit_pending);
        end
        EPOCH_STATUS: begin
          access_rdata = {8'd0, last_epoch, 4'd0, clear_pending, scanning, commit_pending};
          access_error = access_write;
        end
        TABLE_CMD: begin
          access_error = !access_write || (operation == 2'd3) ||
                         ((operation == 2'd2) && (scanning[command_head] || commit_pending[command_head]));
          if (access_write && (operation != 2'd2) && (operation != 2'd3)) begin
            access_done = access_valid && !command_busy;
          end
        end
        TABLE_SIGNATURE: begin
          access_rdata = entry[31:0];
          access_error = access_write;
        end
        TABLE_STATE: begin
          access_rdata = {table_busy, 24'd0, entry[38:32]};
          access_error = access_write;
        end
        READ_ERROR: begin
          access_rdata = {28'd0, read_error};
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // core ready once the table has cleared after reset; low at once in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      ready <= 1'b0;
    end else begin
      init_done <= !(|init_busy);
      ready <= init_done;
    end
  end

  assign core_ready = ready && rst_n;

  // per-head clear status and command results, gathered from the banks
  logic [HEADS-1:0] clear_gathered;
  logic [38:0]      entry_gathered;

  always_comb begin
    clear_gathered = '0;
    entry_gathered = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_gathered = clear_gathered | bank_clear_busy[bank];
      if (command_done[bank]) begin
        entry_gathered = entry_gathered | command_entry[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= clear_gathered;
    end
  end

  // register writes
  logic write_accepted;

  assign write_accepted = access_valid && access_done && access_write && !access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_mask <= '0;
      read_error <= '0;
      clear_request <= '0;
      for (int index = 0; index < HEADS; index++) begin
        tiles_x[index] <= 7'(TILES_X_MAX);
        tiles_y[index] <= 6'(TILES_Y_MAX);
      end
    end else begin
      commit_valid <= 1'b0;
      clear_request <= '0;
      read_error <= read_error | read_error_set;
      if (write_accepted) begin
        if (head_space && select_size) begin
          tiles_x[head] <= new_tiles_x;
          tiles_y[head] <= new_tiles_y;
          if ((new_tiles_x != tiles_x[head]) || (new_tiles_y != tiles_y[head])) begin
            clear_request[head] <= 1'b1;
          end
        end
        if (!head_space && (access_address == EPOCH_COMMIT)) begin
          commit_valid <= 1'b1;
          commit_mask <= access_wdata[HEADS-1:0];
        end
        if (!head_space && (access_address == TABLE_CMD) && (operation == 2'd2)) begin
          clear_request[command_head] <= 1'b1;
        end
        if (!head_space && (access_address == READ_ERROR)) begin
          read_error <= (read_error & ~access_wdata[HEADS-1:0]) | read_error_set;
        end
      end
    end
  end

  // Clock-gate enables
  // Each names its own write's acceptance: a background write is never
  // refused and completes at once, and a descriptor's low half is refused only
  // while the head's commit is pending. Both equal write_accepted under their
  // selects, but write_accepted also carries the size check, which reads the
  // heads' busy flags; synthesis kept that path through the gates' enables,
  // where it cannot be sensitized, and it failed setup at the descriptor gate
  // (-49.8 ps in release run 1.0's sign-off, -30.8 ps at global route in run
  // top-route-1154c2c).
  logic background_write;
  logic descriptor_low_write;

  assign background_write = access_valid && access_write && select_background;
  assign descriptor_low_write = access_valid && access_write && select_descriptor && !offset[0] &&
                                !commit_pending[head];

  // background colors, reset through the same gated clock
  for (genvar index = 0; index < HEADS; index++) begin : g_background
    logic        background_clk;

    cde_clock_gate u_background_gate (
      .clk         (clk),
      .enable      (!rst_n || (background_write && (head == 2'(index)))),
      .test_enable (scan_enable),
      .gated_clk   (background_clk)
    );

    logic [31:0] color;

    always_ff @(posedge background_clk) begin
      if (!rst_n) begin
        color <= 32'hff00_0000;
      end else begin
        color <= access_wdata;
      end
    end

    assign background[index] = color;
  end

  // descriptor words, the low half held here until the high half arrives
  logic descriptor_clk;

  cde_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_low_write),
    .test_enable (scan_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_low <= access_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= '0;
      descriptor_issued <= 1'b0;
      descriptor_written <= '0;
    end else begin
      descriptor_written <= '0;
      if (access_valid && head_space && select_descriptor && access_write && offset[0] &&
          !commit_pending[head] && !descriptor_issued) begin
        csr_valid[head] <= 1'b1;
        descriptor_issued <= 1'b1;
      end else if (descriptor_issued && (|(csr_valid & csr_ack))) begin
        csr_valid <= '0;
        descriptor_issued <= 1'b0;
        descriptor_written <= csr_valid;
      end
    end
  end

  // The access stays open until the head takes the word, so the address and data are
  // given straight from the held request.
  assign csr_address = offset[6:1];
  assign csr_wdata = {access_wdata, descriptor_low};

  // table commands, one in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_request <= '0;
      command_busy <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_request <= '0;
      if (write_accepted && !head_space && (access_address == TABLE_CMD) && !operation[1]) begin
        command_request[access_wdata[2:0]] <= 1'b1;
        command_busy <= 1'b1;
        command_read <= (operation == 2'd0);
      end else if (|command_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted && !head_space && (access_address == TABLE_CMD)) begin
      command_row <= {access_wdata[13:12], access_wdata[11:3]};
      command_invalidate <= (operation == 2'd1);
    end
  end

  // The bank holds its read data for two cycles after command_done, so the entry is
  // taken one edge later.
  logic entry_clk;

  cde_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (command_read && (|command_done)),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_gathered;
  end

endmodule
