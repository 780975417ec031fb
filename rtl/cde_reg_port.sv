// Register port in clk_reg: the four-phase handshake towards the master, the PLL
// registers, and the hand-over of core-side accesses to the clock-domain crossing.
// Register-domain accesses and refused accesses are answered two edges after the
// request. A core-side access made before the core domain reports ready is refused.
module cde_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // PLL registers
  output logic        pll_write,
  output logic [10:0] pll_wdata,
  input  logic        pll_refused,
  input  logic [10:0] pll_value,
  input  logic        pll_lock,

  // core-side accesses
  output logic        core_start,
  output logic        core_write,
  output logic [10:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_idle,
  input  logic        core_response_valid,
  input  logic [31:0] core_response_rdata,
  input  logic        core_response_error,
  input  logic        core_ready
);

  localparam logic [10:0] PLL_CTRL = 11'h001;
  localparam logic [10:0] PLL_STATUS = 11'h002;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        request;
  logic        write;
  logic [10:0] address;
  logic [31:0] wdata;
  logic        acknowledge;
  logic        lock_sync;
  logic        core_space;

  // port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    wdata <= reg_wdata;
  end

  cde_sync u_lock_sync (
    .clk      (clk),
    .async_in (pll_lock),
    .sync_out (lock_sync)
  );

  // decode
  assign core_space = address[10] || ((address[10:3] == 8'h02) && (address[2:0] <= 3'd5));
  assign pll_write = (state == PORT_IDLE) && request && write && (address == PLL_CTRL) && !pll_refused;
  assign pll_wdata = wdata[10:0];
  assign core_start = (state == PORT_IDLE) && request && core_space && core_ready && core_idle;
  assign core_write = write;
  assign core_address = address;
  assign core_wdata = wdata;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (core_start) begin
            state <= PORT_CORE;
          end else if (request && !(core_space && core_ready)) begin
            acknowledge <= 1'b1;
            state <= PORT_ACKNOWLEDGE;
          end
        end
        PORT_CORE: begin
          if (core_response_valid) begin
            acknowledge <= 1'b1;
            state <= PORT_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PORT_CORE) begin
      reg_rdata <= core_response_rdata;
      reg_err <= core_response_error;
    end else if (state == PORT_IDLE) begin
      reg_rdata <= '0;
      reg_err <= 1'b1;
      if (address == PLL_CTRL) begin
        reg_rdata <= {21'd0, pll_value};
        reg_err <= write && pll_refused;
      end else if (address == PLL_STATUS) begin
        reg_rdata <= {30'd0, core_ready, lock_sync};
        reg_err <= write;
      end
    end
  end

  assign reg_ack = acknowledge && rst_n;

endmodule
