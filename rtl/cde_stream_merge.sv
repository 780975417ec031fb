// Two-input stream merge that grants whole transfers round-robin.
// The owner of the output is held in a flop until the beat with tlast is taken, and the
// ready of each input is the AND of that flop and the buffer's own flop, so no ready
// runs combinationally from one stage into the next.
module cde_stream_merge #(
  parameter int WIDTH = 281,
  parameter int LAST_BIT = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             first_valid,
  output logic             first_ready,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  output logic             second_ready,
  input  logic [WIDTH-1:0] second_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             locked;
  logic             owner;
  logic             stage_valid;
  logic             stage_ready;
  logic [WIDTH-1:0] stage_data;
  logic             last_taken;
  logic             other_valid;

  // selected input
  assign stage_valid = locked && (owner ? second_valid : first_valid);
  assign stage_data = ({WIDTH{!owner}} & first_data) | ({WIDTH{owner}} & second_data);
  assign first_ready = locked && !owner && stage_ready;
  assign second_ready = locked && owner && stage_ready;

  // ownership, switched after the last beat of a transfer
  assign last_taken = stage_valid && stage_ready && stage_data[LAST_BIT];
  assign other_valid = owner ? first_valid : second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 1'b1;
    end else if (!locked) begin
      if (first_valid || second_valid) begin
        locked <= 1'b1;
        owner <= (first_valid && second_valid) ? !owner : second_valid;
      end
    end else if (last_taken) begin
      locked <= other_valid;
      owner <= other_valid ? !owner : owner;
    end
  end

  cde_stream_stage #(
    .WIDTH (WIDTH)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (stage_valid),
    .in_ready    (stage_ready),
    .in_data     (stage_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

endmodule
