// Epoch sequencer: starts the heads of a commit together with one new epoch number.
// A commit waits until none of its heads is scanning and none has a table clear pending.
// Heads whose shadow bank was written since their last swap swap first, the others
// rescan their live bank.
module cde_epoch_seq
  import cde_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // core registers
  input  logic                             commit_valid,
  input  logic [HEADS-1:0]                 commit_mask,
  input  logic [HEADS-1:0]                 descriptor_written,
  input  logic [HEADS-1:0]                 clear_pending,
  output logic [HEADS-1:0]                 pending,
  output logic [HEADS-1:0]                 scanning,
  output logic [EPOCH_BITS-1:0]            last_epoch,

  // heads
  input  logic [HEADS-1:0]                 head_busy,
  output logic [HEADS-1:0]                 epoch_start,
  output logic [HEADS-1:0]                 epoch_swap,
  output logic [HEADS-1:0][EPOCH_BITS-1:0] head_epoch
);

  logic [HEADS-1:0]      launched;
  logic [HEADS-1:0]      dirty;
  logic                  start;
  logic [EPOCH_BITS-1:0] next_epoch;

  // A started head counts as scanning until its busy flag has been seen, so a commit
  // that follows at once still waits for the scan.
  assign scanning = launched | head_busy;
  assign start = (|pending) && !(|(pending & (scanning | clear_pending)));
  assign next_epoch = last_epoch + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      launched <= '0;
      dirty <= '0;
      last_epoch <= '0;
      epoch_start <= '0;
      epoch_swap <= '0;
    end else begin
      epoch_start <= '0;
      epoch_swap <= '0;
      launched <= launched & ~head_busy;
      dirty <= dirty | descriptor_written;
      if (commit_valid) begin
        pending <= commit_mask;
      end else if (start) begin
        pending <= '0;
        launched <= (launched & ~head_busy) | pending;
        dirty <= (dirty | descriptor_written) & ~pending;
        last_epoch <= next_epoch;
        epoch_start <= pending;
        epoch_swap <= pending & dirty;
      end
    end
  end

  // epoch number of each head, used by the heads and by the table state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_epoch <= '0;
    end else if (start) begin
      for (int head = 0; head < HEADS; head++) begin
        if (pending[head]) begin
          head_epoch[head] <= next_epoch;
        end
      end
    end
  end

endmodule
