// CRC-32 tile signature over one 256-bit beat per cycle.
// The data term of a beat is computed and registered one stage ahead, so the
// loop holds only the 32x32 state matrix, the start-of-tile select and one XOR.
// Byte k of a beat is data[8k+7:8k] and bits enter LSB first, which gives the
// same value as zlib.crc32 over the tile's bytes in stream order.
module cde_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         signature_valid,
  output logic [31:0]  signature
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int BEAT_BITS = 256;

  // one zero bit through the reflected register
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    logic [31:0] shifted;
    shifted = state >> 1;
    if (state[0]) begin
      shifted = shifted ^ POLYNOMIAL;
    end
    return shifted;
  endfunction

  // row i holds the beat bits that reach state bit i
  function automatic logic [32*BEAT_BITS-1:0] build_data_matrix();
    logic [32*BEAT_BITS-1:0] matrix;
    logic [31:0] column;
    matrix = '0;
    column = POLYNOMIAL;
    for (int bit_index = BEAT_BITS - 1; bit_index >= 0; bit_index--) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row*BEAT_BITS + bit_index] = column[row];
      end
      column = shift_zero(column);
    end
    return matrix;
  endfunction

  // row i holds the old state bits that reach state bit i
  function automatic logic [32*32-1:0] build_state_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      column = 32'h1 << state_bit;
      for (int step = 0; step < BEAT_BITS; step++) begin
        column = shift_zero(column);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row*32 + state_bit] = column[row];
      end
    end
    return matrix;
  endfunction

  // all-ones initial value advanced over one beat
  function automatic logic [31:0] build_initial_term();
    logic [31:0] state;
    state = '1;
    for (int step = 0; step < BEAT_BITS; step++) begin
      state = shift_zero(state);
    end
    return state;
  endfunction

  localparam logic [32*BEAT_BITS-1:0] DATA_MATRIX = build_data_matrix();
  localparam logic [32*32-1:0] STATE_MATRIX = build_state_matrix();
  localparam logic [31:0] INITIAL_TERM = build_initial_term();

  logic [31:0] data_term;
  logic [31:0] data_term_q;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] feedback;

  // data term, one stage ahead
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      data_term[row] = ^(beat_data & DATA_MATRIX[row*BEAT_BITS +: BEAT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_first <= beat_first;
      term_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      data_term_q <= data_term;
    end
  end

  // one-cycle loop
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_term[row] = ^(state & STATE_MATRIX[row*32 +: 32]);
    end
  end

  assign feedback = term_first ? INITIAL_TERM : state_term;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      state <= feedback ^ data_term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signature_valid <= 1'b0;
    end else begin
      signature_valid <= term_valid & term_last;
    end
  end

  assign signature = ~state;

endmodule
