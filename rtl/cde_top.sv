// Valbonne-CDE top level: four head partitions around the tile-state table, with the
// read and stream merges, the epoch sequencer, the registers and the PLL. Every transfer
// port is registered at the block edge, and the forwarded clocks come from the core tree.
// The SRAM macros and the PLL are instantiated here so that the floorplan finds them by
// their instance names.
module cde_top
  import cde_pkg::*;
(
  // north edge, AXI4 read master
  output logic                 m_axi_aclk,
  output logic                 m_axi_aresetn,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  output logic [ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [1:0]           m_axi_arid,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  input  logic [DATA_BITS-1:0] m_axi_rdata,
  input  logic [1:0]           m_axi_rid,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,

  // east edge, AXI4-Stream to the encoder
  output logic                  m_axis_aclk,
  output logic                  m_axis_aresetn,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [DATA_BITS-1:0]  m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [1:0]            m_axis_tid,
  output logic [TUSER_BITS-1:0] m_axis_tuser,

  // south edge
  input  logic                 clk_reg,
  input  logic                 clk_ref,
  input  logic                 clk_test,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n,
  input  logic                 reg_req,
  output logic                 reg_ack,
  input  logic                 reg_write,
  input  logic [10:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,
  input  logic                 test_mode,
  input  logic                 scan_enable,
  input  logic [19:0]          scan_in,
  output logic [19:0]          scan_out
);

  localparam int STREAM_BITS = 2 + TUSER_BITS + 1 + DATA_BITS;
  localparam int PAIR_BITS = STREAM_BITS - 1;
  localparam int LAST_BIT = DATA_BITS;

  // clocks
  logic clk_core;
  logic clk_reg_root;
  logic pll_lock;
  logic pll_bypass;
  logic [6:0] pll_fb_div;
  logic [1:0] pll_post_div;

  cde_pll u_pll (
    .ref_clk  (clk_ref),
    .test_clk (clk_test),
    .bypass   (pll_bypass),
    .fb_div   (pll_fb_div),
    .post_div (pll_post_div),
    .clk_out  (clk_core),
    .lock     (pll_lock)
  );

  // In shift mode the register-clock tree runs on the core clock, so one clock shifts
  // every chain.
  cde_clock_mux u_reg_clock_mux (
    .clk0    (clk_reg),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_reg_root)
  );

  assign m_axi_aclk = clk_core;
  assign m_axis_aclk = clk_core;

  // resets
  logic             reg_rst_n;
  logic             core_rst_n;
  logic [HEADS-1:0] head_rst_n;
  logic             axi_rst_n;
  logic             axis_rst_n;
  logic             pll_enable;

  cde_reset_ctrl u_reset_ctrl (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg_root),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .pll_enable (pll_enable),
    .pll_lock   (pll_lock),
    .test_mode  (test_mode),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .head_rst_n (head_rst_n),
    .axi_rst_n  (axi_rst_n),
    .axis_rst_n (axis_rst_n)
  );

  assign m_axi_aresetn = axi_rst_n;
  assign m_axis_aresetn = axis_rst_n;

  // register port and PLL control
  logic        pll_write;
  logic [10:0] pll_wdata;
  logic        pll_refused;
  logic [10:0] pll_value;
  logic        core_start;
  logic        core_write;
  logic [10:0] core_address;
  logic [31:0] core_wdata;
  logic        core_idle;
  logic        core_response_valid;
  logic [31:0] core_response_rdata;
  logic        core_response_error;
  logic        core_ready_sync;

  cde_reg_port u_reg_port (
    .clk                 (clk_reg_root),
    .rst_n               (reg_rst_n),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_err             (reg_err),
    .pll_write           (pll_write),
    .pll_wdata           (pll_wdata),
    .pll_refused         (pll_refused),
    .pll_value           (pll_value),
    .pll_lock            (pll_lock),
    .core_start          (core_start),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_wdata          (core_wdata),
    .core_idle           (core_idle),
    .core_response_valid (core_response_valid),
    .core_response_rdata (core_response_rdata),
    .core_response_error (core_response_error),
    .core_ready          (core_ready_sync)
  );

  cde_pll_ctrl u_pll_ctrl (
    .clk          (clk_reg_root),
    .rst_n        (reg_rst_n),
    .test_mode    (test_mode),
    .write        (pll_write),
    .wdata        (pll_wdata),
    .refused      (pll_refused),
    .value        (pll_value),
    .enable       (pll_enable),
    .pll_bypass   (pll_bypass),
    .pll_fb_div   (pll_fb_div),
    .pll_post_div (pll_post_div)
  );

  // register handshake into the core domain
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        core_ready;

  cde_reg_cdc u_reg_cdc (
    .clk_reg         (clk_reg_root),
    .reg_rst_n       (reg_rst_n),
    .scan_enable     (scan_enable),
    .start           (core_start),
    .write           (core_write),
    .address         (core_address),
    .wdata           (core_wdata),
    .idle            (core_idle),
    .response_valid  (core_response_valid),
    .response_rdata  (core_response_rdata),
    .response_error  (core_response_error),
    .core_ready_sync (core_ready_sync),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // core-side registers
  logic [BANKS-1:0]            init_busy;
  logic [BANKS-1:0][HEADS-1:0] bank_clear_busy;
  logic [BANKS-1:0]            command_done;
  logic [BANKS-1:0][38:0]      command_entry;
  logic [BANKS-1:0]            command_request;
  logic [10:0]                 command_row;
  logic                        command_invalidate;
  logic [HEADS-1:0]            clear_request;
  logic [HEADS-1:0]            clear_pending;
  logic                        commit_valid;
  logic [HEADS-1:0]            commit_mask;
  logic [HEADS-1:0]            descriptor_written;
  logic [HEADS-1:0]            commit_pending;
  logic [HEADS-1:0]            scanning;
  logic [EPOCH_BITS-1:0]       last_epoch;
  logic [HEADS-1:0]            read_error;
  logic [HEADS-1:0]            csr_valid;
  logic [5:0]                  csr_address;
  logic [63:0]                 csr_wdata;
  logic [HEADS-1:0]            csr_ack;
  logic [HEADS-1:0][6:0]       tiles_x;
  logic [HEADS-1:0][5:0]       tiles_y;
  logic [HEADS-1:0][31:0]      background;

  cde_core_regs u_core_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_ready         (core_ready),
    .init_busy          (init_busy),
    .bank_clear_busy    (bank_clear_busy),
    .command_done       (command_done),
    .command_entry      (command_entry),
    .command_request    (command_request),
    .command_row        (command_row),
    .command_invalidate (command_invalidate),
    .clear_request      (clear_request),
    .clear_pending      (clear_pending),
    .commit_valid       (commit_valid),
    .commit_mask        (commit_mask),
    .descriptor_written (descriptor_written),
    .commit_pending     (commit_pending),
    .scanning           (scanning),
    .last_epoch         (last_epoch),
    .read_error_set     (read_error),
    .csr_valid          (csr_valid),
    .csr_address        (csr_address),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .tiles_x            (tiles_x),
    .tiles_y            (tiles_y),
    .background         (background)
  );

  // epoch sequencer
  logic [HEADS-1:0]                 head_busy;
  logic [HEADS-1:0]                 epoch_start;
  logic [HEADS-1:0]                 epoch_swap;
  logic [HEADS-1:0][EPOCH_BITS-1:0] head_epoch;

  cde_epoch_seq u_epoch_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .commit_valid       (commit_valid),
    .commit_mask        (commit_mask),
    .descriptor_written (descriptor_written),
    .clear_pending      (clear_pending),
    .pending            (commit_pending),
    .scanning           (scanning),
    .last_epoch         (last_epoch),
    .head_busy          (head_busy),
    .epoch_start        (epoch_start),
    .epoch_swap         (epoch_swap),
    .head_epoch         (head_epoch)
  );

  // tile-state table
  logic [HEADS-1:0]                     lookup_valid;
  logic [HEADS-1:0][TILE_BITS-1:0]      lookup_tile;
  logic [HEADS-1:0][SIGNATURE_BITS-1:0] lookup_signature;
  logic [HEADS-1:0]                     lookup_done;
  logic [HEADS-1:0]                     lookup_changed;
  logic [BANKS-1:0][HEADS-1:0]          bank_request;
  logic [HEADS-1:0][8:0]                bank_row;
  logic [HEADS-1:0][SIGNATURE_BITS-1:0] bank_signature;
  logic [HEADS-1:0][5:0]                bank_epoch;
  logic [BANKS-1:0]                     verdict_valid;
  logic [BANKS-1:0][1:0]                verdict_head;
  logic [BANKS-1:0]                     verdict_changed;
  logic [BANKS-1:0]                     sram_enable;
  logic [BANKS-1:0]                     sram_write;
  logic [BANKS-1:0][10:0]               sram_address;
  logic [BANKS-1:0][38:0]               sram_write_data;
  logic [BANKS-1:0][38:0]               sram_read_data;

  cde_lookup_xbar u_lookup_xbar (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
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

  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      bank_epoch[head] = head_epoch[head][5:0];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cde_table_bank u_channel (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_enable        (scan_enable),
      .lookup_request     (bank_request[bank]),
      .lookup_row         (bank_row),
      .lookup_signature   (bank_signature),
      .head_epoch         (bank_epoch),
      .command_request    (command_request[bank]),
      .command_row        (command_row),
      .command_invalidate (command_invalidate),
      .clear_request      (clear_request),
      .sram_enable        (sram_enable[bank]),
      .sram_write         (sram_write[bank]),
      .sram_address       (sram_address[bank]),
      .sram_write_data    (sram_write_data[bank]),
      .sram_read_data     (sram_read_data[bank]),
      .verdict_valid      (verdict_valid[bank]),
      .verdict_head       (verdict_head[bank]),
      .verdict_changed    (verdict_changed[bank]),
      .command_done       (command_done[bank]),
      .entry              (command_entry[bank]),
      .clear_busy         (bank_clear_busy[bank]),
      .init_busy          (init_busy[bank])
    );
  end

  cde_sram_2048x39 u_bank0 (
    .clk        (clk_core),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  cde_sram_2048x39 u_bank1 (
    .clk        (clk_core),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  cde_sram_2048x39 u_bank2 (
    .clk        (clk_core),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  cde_sram_2048x39 u_bank3 (
    .clk        (clk_core),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  cde_sram_2048x39 u_bank4 (
    .clk        (clk_core),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[4])
  );

  cde_sram_2048x39 u_bank5 (
    .clk        (clk_core),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (sram_read_data[5])
  );

  cde_sram_2048x39 u_bank6 (
    .clk        (clk_core),
    .enable     (sram_enable[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .read_data  (sram_read_data[6])
  );

  cde_sram_2048x39 u_bank7 (
    .clk        (clk_core),
    .enable     (sram_enable[7]),
    .write      (sram_write[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[7]),
    .read_data  (sram_read_data[7])
  );

  // read merge
  logic [HEADS-1:0]                head_arvalid;
  logic [HEADS-1:0]                head_arready;
  logic [HEADS-1:0][ADDR_BITS-1:0] head_araddr;
  logic [HEADS-1:0][7:0]           head_arlen;
  logic [HEADS-1:0][1:0]           head_arid;
  logic [HEADS-1:0]                head_rvalid;
  logic [HEADS-1:0]                head_rready;
  logic [DATA_BITS-1:0]            head_rdata;
  logic                            head_rlast;

  cde_read_merge u_read_merge (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (axi_rst_n),
    .scan_enable   (scan_enable),
    .head_arvalid  (head_arvalid),
    .head_arready  (head_arready),
    .head_araddr   (head_araddr),
    .head_arlen    (head_arlen),
    .head_arid     (head_arid),
    .head_rvalid   (head_rvalid),
    .head_rready   (head_rready),
    .head_rdata    (head_rdata),
    .head_rlast    (head_rlast),
    .read_error    (read_error),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  // heads
  logic [HEADS-1:0]                  stream_tvalid;
  logic [HEADS-1:0]                  stream_tready;
  logic [HEADS-1:0][DATA_BITS-1:0]   stream_tdata;
  logic [HEADS-1:0]                  stream_tlast;
  logic [HEADS-1:0][TUSER_BITS-1:0]  stream_tuser;

  cde_head u_head0 (
    .clk              (clk_core),
    .rst_n            (head_rst_n[0]),
    .head_id          (2'd0),
    .read_arvalid     (head_arvalid[0]),
    .read_arready     (head_arready[0]),
    .read_araddr      (head_araddr[0]),
    .read_arlen       (head_arlen[0]),
    .read_arid        (head_arid[0]),
    .read_rvalid      (head_rvalid[0]),
    .read_rready      (head_rready[0]),
    .read_rdata       (head_rdata),
    .read_rlast       (head_rlast),
    .lookup_valid     (lookup_valid[0]),
    .lookup_tile      (lookup_tile[0]),
    .lookup_signature (lookup_signature[0]),
    .lookup_done      (lookup_done[0]),
    .lookup_changed   (lookup_changed[0]),
    .csr_valid        (csr_valid[0]),
    .csr_addr         (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack[0]),
    .csr_tiles_x      (tiles_x[0]),
    .csr_tiles_y      (tiles_y[0]),
    .csr_background   (background[0]),
    .epoch_start      (epoch_start[0]),
    .epoch_swap       (epoch_swap[0]),
    .epoch_number     (head_epoch[0]),
    .epoch_busy       (head_busy[0]),
    .stream_tvalid    (stream_tvalid[0]),
    .stream_tready    (stream_tready[0]),
    .stream_tdata     (stream_tdata[0]),
    .stream_tlast     (stream_tlast[0]),
    .stream_tuser     (stream_tuser[0]),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  cde_head u_head1 (
    .clk              (clk_core),
    .rst_n            (head_rst_n[1]),
    .head_id          (2'd1),
    .read_arvalid     (head_arvalid[1]),
    .read_arready     (head_arready[1]),
    .read_araddr      (head_araddr[1]),
    .read_arlen       (head_arlen[1]),
    .read_arid        (head_arid[1]),
    .read_rvalid      (head_rvalid[1]),
    .read_rready      (head_rready[1]),
    .read_rdata       (head_rdata),
    .read_rlast       (head_rlast),
    .lookup_valid     (lookup_valid[1]),
    .lookup_tile      (lookup_tile[1]),
    .lookup_signature (lookup_signature[1]),
    .lookup_done      (lookup_done[1]),
    .lookup_changed   (lookup_changed[1]),
    .csr_valid        (csr_valid[1]),
    .csr_addr         (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack[1]),
    .csr_tiles_x      (tiles_x[1]),
    .csr_tiles_y      (tiles_y[1]),
    .csr_background   (background[1]),
    .epoch_start      (epoch_start[1]),
    .epoch_swap       (epoch_swap[1]),
    .epoch_number     (head_epoch[1]),
    .epoch_busy       (head_busy[1]),
    .stream_tvalid    (stream_tvalid[1]),
    .stream_tready    (stream_tready[1]),
    .stream_tdata     (stream_tdata[1]),
    .stream_tlast     (stream_tlast[1]),
    .stream_tuser     (stream_tuser[1]),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  cde_head u_head2 (
    .clk              (clk_core),
    .rst_n            (head_rst_n[2]),
    .head_id          (2'd2),
    .read_arvalid     (head_arvalid[2]),
    .read_arready     (head_arready[2]),
    .read_araddr      (head_araddr[2]),
    .read_arlen       (head_arlen[2]),
    .read_arid        (head_arid[2]),
    .read_rvalid      (head_rvalid[2]),
    .read_rready      (head_rready[2]),
    .read_rdata       (head_rdata),
    .read_rlast       (head_rlast),
    .lookup_valid     (lookup_valid[2]),
    .lookup_tile      (lookup_tile[2]),
    .lookup_signature (lookup_signature[2]),
    .lookup_done      (lookup_done[2]),
    .lookup_changed   (lookup_changed[2]),
    .csr_valid        (csr_valid[2]),
    .csr_addr         (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack[2]),
    .csr_tiles_x      (tiles_x[2]),
    .csr_tiles_y      (tiles_y[2]),
    .csr_background   (background[2]),
    .epoch_start      (epoch_start[2]),
    .epoch_swap       (epoch_swap[2]),
    .epoch_number     (head_epoch[2]),
    .epoch_busy       (head_busy[2]),
    .stream_tvalid    (stream_tvalid[2]),
    .stream_tready    (stream_tready[2]),
    .stream_tdata     (stream_tdata[2]),
    .stream_tlast     (stream_tlast[2]),
    .stream_tuser     (stream_tuser[2]),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  cde_head u_head3 (
    .clk              (clk_core),
    .rst_n            (head_rst_n[3]),
    .head_id          (2'd3),
    .read_arvalid     (head_arvalid[3]),
    .read_arready     (head_arready[3]),
    .read_araddr      (head_araddr[3]),
    .read_arlen       (head_arlen[3]),
    .read_arid        (head_arid[3]),
    .read_rvalid      (head_rvalid[3]),
    .read_rready      (head_rready[3]),
    .read_rdata       (head_rdata),
    .read_rlast       (head_rlast),
    .lookup_valid     (lookup_valid[3]),
    .lookup_tile      (lookup_tile[3]),
    .lookup_signature (lookup_signature[3]),
    .lookup_done      (lookup_done[3]),
    .lookup_changed   (lookup_changed[3]),
    .csr_valid        (csr_valid[3]),
    .csr_addr         (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack[3]),
    .csr_tiles_x      (tiles_x[3]),
    .csr_tiles_y      (tiles_y[3]),
    .csr_background   (background[3]),
    .epoch_start      (epoch_start[3]),
    .epoch_swap       (epoch_swap[3]),
    .epoch_number     (head_epoch[3]),
    .epoch_busy       (head_busy[3]),
    .stream_tvalid    (stream_tvalid[3]),
    .stream_tready    (stream_tready[3]),
    .stream_tdata     (stream_tdata[3]),
    .stream_tlast     (stream_tlast[3]),
    .stream_tuser     (stream_tuser[3]),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // stream merge: west pair and east pair in the band, then the center, then the east edge
  logic [HEADS-1:0][PAIR_BITS-1:0]   head_stream;
  logic                              west_valid;
  logic                              west_ready;
  logic [PAIR_BITS-1:0]              west_data;
  logic                              east_valid;
  logic                              east_ready;
  logic [PAIR_BITS-1:0]              east_data;
  logic [STREAM_BITS-1:0]            west_tagged;
  logic [STREAM_BITS-1:0]            east_tagged;
  logic                              center_valid;
  logic                              center_ready;
  logic [STREAM_BITS-1:0]            center_data;
  logic                              output_valid;
  logic [STREAM_BITS-1:0]            output_data;

  // The low head bit is constant within each pair, so it is added at the center. Carried
  // through the pairs, it would sit in data registers that synthesis removes.
  always_comb begin
    for (int head = 0; head < HEADS; head++) begin
      head_stream[head] = {1'(head >> 1), stream_tuser[head], stream_tlast[head], stream_tdata[head]};
    end
  end

  assign west_tagged = {west_data[PAIR_BITS-1], 1'b0, west_data[PAIR_BITS-2:0]};
  assign east_tagged = {east_data[PAIR_BITS-1], 1'b1, east_data[PAIR_BITS-2:0]};

  cde_stream_merge #(
    .WIDTH    (PAIR_BITS),
    .LAST_BIT (LAST_BIT)
  ) u_stream_west (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_enable),
    .first_valid  (stream_tvalid[0]),
    .first_ready  (stream_tready[0]),
    .first_data   (head_stream[0]),
    .second_valid (stream_tvalid[2]),
    .second_ready (stream_tready[2]),
    .second_data  (head_stream[2]),
    .out_valid    (west_valid),
    .out_ready    (west_ready),
    .out_data     (west_data)
  );

  cde_stream_merge #(
    .WIDTH    (PAIR_BITS),
    .LAST_BIT (LAST_BIT)
  ) u_stream_east (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_enable),
    .first_valid  (stream_tvalid[1]),
    .first_ready  (stream_tready[1]),
    .first_data   (head_stream[1]),
    .second_valid (stream_tvalid[3]),
    .second_ready (stream_tready[3]),
    .second_data  (head_stream[3]),
    .out_valid    (east_valid),
    .out_ready    (east_ready),
    .out_data     (east_data)
  );

  cde_stream_merge #(
    .WIDTH    (STREAM_BITS),
    .LAST_BIT (LAST_BIT)
  ) u_stream_center (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_enable),
    .first_valid  (west_valid),
    .first_ready  (west_ready),
    .first_data   (west_tagged),
    .second_valid (east_valid),
    .second_ready (east_ready),
    .second_data  (east_tagged),
    .out_valid    (center_valid),
    .out_ready    (center_ready),
    .out_data     (center_data)
  );

  cde_stream_stage #(
    .WIDTH (STREAM_BITS)
  ) u_stream_output (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .in_valid    (center_valid),
    .in_ready    (center_ready),
    .in_data     (center_data),
    .out_valid   (output_valid),
    .out_ready   (m_axis_tready && axis_rst_n),
    .out_data    (output_data)
  );

  assign m_axis_tvalid = output_valid && axis_rst_n;
  assign m_axis_tdata = output_data[DATA_BITS-1:0];
  assign m_axis_tlast = output_data[LAST_BIT];
  assign m_axis_tuser = output_data[LAST_BIT+TUSER_BITS:LAST_BIT+1];
  assign m_axis_tid = output_data[STREAM_BITS-1:STREAM_BITS-2];

endmodule
