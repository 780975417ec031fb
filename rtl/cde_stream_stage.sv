// Two-entry stream buffer, registered in both directions
module cde_stream_stage #(
  parameter int WIDTH = 281
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_load;
  logic             out_data_load;
  logic             skid_data_load;
  logic             out_clk;
  logic             skid_clk;

  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // data registers on gated clocks
  assign out_data_load = out_load && (skid_valid || accept);
  assign skid_data_load = accept && !out_load;

  cde_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  cde_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_data_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
