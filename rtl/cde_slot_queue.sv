// Two-entry queue of tile-buffer slot numbers
module cde_slot_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_slot,
  input  logic pop,
  output logic head_valid,
  output logic head_slot
);

  logic [1:0] count;
  logic       first;
  logic       second;

  assign head_valid = (count != 2'd0);
  assign head_slot = first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  // A push into a full queue cannot happen, because there are only two slots.
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      first <= second;
    end else if (push && (count == 2'd0 || (pop && count == 2'd1))) begin
      first <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop))) begin
      second <= push_slot;
    end
  end

endmodule
