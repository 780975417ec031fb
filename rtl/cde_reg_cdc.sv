// Four-phase handshake that carries one register access from clk_reg to clk_core and back.
// Address and data are held in clk_reg flops for the whole access and the response in
// clk_core flops while the acknowledge is up, so only the request and acknowledge pass
// through synchronizers. A core reset during an access ends it with an error, and the
// register side ignores the acknowledge until the core domain reports ready again.
module cde_reg_cdc (
  // register domain
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        scan_enable,
  input  logic        start,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready_sync,

  // core domain
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [10:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_DRAIN
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  reg_state_t  reg_state;
  core_state_t core_state;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] core_rdata;
  logic        core_error;

  // register side
  cde_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  cde_sync u_ready_sync (
    .clk      (clk_reg),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (start) begin
            request <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (acknowledge_sync || !core_ready_sync) begin
            request <= 1'b0;
            response_valid <= 1'b1;
            reg_state <= REG_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_sync || !core_ready_sync) begin
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  logic hold_clk;
  logic response_clk;

  cde_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      ((reg_state == REG_IDLE) && start),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= write;
    access_address <= address;
    access_wdata <= wdata;
  end

  // An acknowledge that arrives together with the reset still carries a valid answer.
  cde_clock_gate u_response_gate (
    .clk         (clk_reg),
    .enable      (reg_state == REG_REQUEST),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= acknowledge_sync ? core_rdata : 32'd0;
    response_error <= acknowledge_sync ? core_error : 1'b1;
  end

  assign idle = (reg_state == REG_IDLE);

  // core side
  cde_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && core_ready) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  logic core_response_clk;

  cde_clock_gate u_core_response_gate (
    .clk         (clk_core),
    .enable      ((core_state == CORE_ACCESS) && access_done),
    .test_enable (scan_enable),
    .gated_clk   (core_response_clk)
  );

  always_ff @(posedge core_response_clk) begin
    core_rdata <= access_rdata;
    core_error <= access_error;
  end

  assign access_valid = (core_state == CORE_ACCESS);

endmodule
