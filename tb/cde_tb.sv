`timescale 1ns / 1ps

// Top-level testbench of cde_top, checked against the reference model
module cde_tb;

  import cde_model::*;

  // Clocks. The period given by +period_ns is not used, because it is that of
  // the first clock of whichever design this bench serves.
  logic clk_ref = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;

  always #5 clk_ref = !clk_ref;
  always #2.5 clk_reg = !clk_reg;
  always #5 clk_test = !clk_test;

  // resets and test pins
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [10:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_err;

  // read port
  logic m_axi_aclk;
  logic m_axi_aresetn;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [1:0] m_axi_arid;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // tile stream
  logic m_axis_aclk;
  logic m_axis_aresetn;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [1:0] m_axis_tid;
  logic [21:0] m_axis_tuser;

  cde_top dut (
    .m_axi_aclk     (m_axi_aclk),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axis_aclk    (m_axis_aclk),
    .m_axis_aresetn (m_axis_aresetn),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .clk_reg        (clk_reg),
    .clk_ref        (clk_ref),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // memory and encoder
  int latency = 64;
  bit interleave = 1'b0;
  int memory_stall = 0;
  bit error_armed = 1'b0;
  int burst_limit = 0;
  int stall_mode = 0;

  logic read_seen;
  logic [39:0] read_address;
  logic [7:0] read_length;
  logic [1:0] read_id;
  logic read_error_seen;
  realtime read_time;
  int bursts_due;

  logic beat_seen;
  logic [255:0] beat_data;
  logic beat_last;
  logic [1:0] beat_id;
  logic [21:0] beat_user;
  realtime beat_time;

  cde_tb_memory u_memory (
    .aclk          (m_axi_aclk),
    .aresetn       (m_axi_aresetn),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arid          (m_axi_arid),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready),
    .rdata         (m_axi_rdata),
    .rid           (m_axi_rid),
    .rresp         (m_axi_rresp),
    .rlast         (m_axi_rlast),
    .latency       (latency),
    .interleave    (interleave),
    .stall_percent (memory_stall),
    .error_armed   (error_armed),
    .burst_limit   (burst_limit),
    .seen_valid    (read_seen),
    .seen_address  (read_address),
    .seen_length   (read_length),
    .seen_id       (read_id),
    .seen_error    (read_error_seen),
    .seen_time     (read_time),
    .bursts_due    (bursts_due)
  );

  cde_tb_sink u_sink (
    .aclk       (m_axis_aclk),
    .aresetn    (m_axis_aresetn),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .tdata      (m_axis_tdata),
    .tlast      (m_axis_tlast),
    .tid        (m_axis_tid),
    .tuser      (m_axis_tuser),
    .stall_mode (stall_mode),
    .seen_valid (beat_seen),
    .seen_data  (beat_data),
    .seen_last  (beat_last),
    .seen_id    (beat_id),
    .seen_user  (beat_user),
    .seen_time  (beat_time)
  );

  design_model model;
  string test_name = "workload";
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  realtime watchdog_ns = 400000.0;

  // The first failure ends the run, and later checks in the same time step stay quiet.
  bit failed = 1'b0;

  function automatic void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", text, $realtime, core_cycles);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // own random numbers, repeatable with +seed
  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // core cycles, counted on the forwarded clock
  longint core_cycles = 0;
  realtime core_edge = 0;
  always @(posedge m_axi_aclk) begin
    core_cycles++;
    core_edge = $realtime;
  end

  // Reset sources applied by the bench. Transfers decided after the last
  // assertion belong to the new state of the model.
  bit core_reset_held = 1'b0;
  realtime reset_asserted = 0;
  realtime last_progress = 0;

  // stream and read statistics
  int transfer_head = -1;
  int transfer_beat = 0;
  longint tile_done_cycle[$];
  int tiles_sent[HEADS];
  int marks_sent[HEADS];
  int read_bursts = 0;

  function automatic string user_text(logic [21:0] user);
    return $sformatf("epoch %0d mark %0d row %0d column %0d", user[21:14], user[13], user[12:7], user[6:0]);
  endfunction

  function automatic void check_read(logic [39:0] address, logic [7:0] length, logic [1:0] id, bit error);
    string problem;
    if (core_reset_held) begin
      fail($sformatf("read burst %h accepted while the core is in reset", address));
    end
    if (length > 8'd3) begin
      fail($sformatf("head %0d burst at %h has arlen %0d, over 4 beats", id, address, length));
    end
    if (address[4:0] != 5'b0) begin
      fail($sformatf("head %0d burst address %h is not a multiple of 32", id, address));
    end
    if ({1'b0, address[11:0]} + 13'(32 * (int'(length) + 1)) > 13'h1000) begin
      fail($sformatf("head %0d burst at %h of %0d beats crosses a 4 KB boundary", id, address, length + 1));
    end
    problem = model.heads[id].take_read(longint'(address), int'(length) + 1);
    if (problem != "") begin
      fail(problem);
    end
    if (error) begin
      model.read_error[id] = 1'b1;
      error_armed = 1'b0;
    end
    read_bursts++;
    last_progress = $realtime;
  endfunction

  function automatic void check_beat(logic [255:0] data, logic last, logic [1:0] id, logic [21:0] user);
    beat_t expected;
    if (core_reset_held) begin
      fail($sformatf("stream beat of head %0d taken while the core is in reset", id));
    end
    if (transfer_head >= 0 && int'(id) != transfer_head) begin
      fail($sformatf("a beat of head %0d arrives inside a transfer of head %0d (beat %0d)", id, transfer_head, transfer_beat));
    end
    if (model.heads[id].stream.size() == 0) begin
      fail($sformatf("head %0d sends a beat (%s, tlast %0d) that the model does not expect", id, user_text(user), last));
      return;
    end
    expected = model.heads[id].stream.pop_front();
    if (user != expected.user) begin
      fail($sformatf("head %0d beat %0d: tuser is %s, expected %s", id, transfer_beat, user_text(user), user_text(expected.user)));
    end
    if (last != expected.last) begin
      fail($sformatf("head %0d beat %0d of %s: tlast is %0d, expected %0d", id, transfer_beat, user_text(user), last, expected.last));
    end
    if (data != expected.data) begin
      for (int i = 0; i < 8; i++) begin
        if (data[32 * i +: 32] != expected.data[32 * i +: 32]) begin
          $display("  pixel %0d: %h, expected %h", i, data[32 * i +: 32], expected.data[32 * i +: 32]);
        end
      end
      fail($sformatf("head %0d beat %0d of %s: tdata differs from the model", id, transfer_beat, user_text(user)));
    end
    if (transfer_beat == 0) begin
      check_turn(int'(id));
      check_order(int'(id));
    end
    transfer_beat++;
    transfer_head = int'(id);
    if (last) begin
      if (user[13]) begin
        marks_sent[id]++;
      end else begin
        tiles_sent[id]++;
        tile_done_cycle.push_back(core_cycles);
      end
      transfer_head = -1;
      transfer_beat = 0;
    end
    last_progress = $realtime;
  endfunction

  // Turns of the stream merge. While armed, every head in turn_waiting has a
  // composed tile ready, so none may start a second transfer before each of
  // the others has started one.
  bit turn_waiting[HEADS];
  int turns_taken[HEADS];
  int turn_rounds = 0;

  function automatic void check_turn(int head);
    bit round_done;
    if (turn_rounds == 0 || !turn_waiting[head]) begin
      return;
    end
    for (int other = 0; other < HEADS; other++) begin
      if (turn_waiting[other] && turns_taken[other] == 0 && turns_taken[head] != 0) begin
        fail($sformatf("head %0d starts a second transfer before waiting head %0d has sent one", head, other));
      end
    end
    turns_taken[head]++;
    round_done = 1'b1;
    for (int other = 0; other < HEADS; other++) begin
      round_done &= !turn_waiting[other] || turns_taken[other] != 0;
    end
    if (round_done) begin
      turn_rounds--;
      for (int other = 0; other < HEADS; other++) begin
        turns_taken[other] = 0;
      end
    end
  endfunction

  // Order of the stream merge for heads whose transfers all wait. Heads 0 and 2
  // share the west merge and heads 1 and 3 the east one, and the center
  // alternates the pairs. order_left counts the transfers each head still holds.
  // While both pairs hold transfers the pairs alternate, inside a pair the heads
  // alternate, and no waiting head sees more than three transfers of others.
  bit order_armed = 1'b0;
  int order_left[HEADS];
  int order_passed[HEADS];
  int order_last_head = -1;
  int order_last_of_pair[2] = '{-1, -1};
  string order_text = "";

  function automatic bit pair_waiting(int pair);
    return order_left[pair] + order_left[pair + 2] != 0;
  endfunction

  function automatic void check_order(int head);
    int pair;
    int partner;
    if (!order_armed) begin
      return;
    end
    pair = head % 2;
    partner = head ^ 2;
    order_text = {order_text, $sformatf(" %0d", head)};
    if (order_left[head] == 0) begin
      fail($sformatf("head %0d starts a transfer that it had not composed before the encoder was released (order%s)", head, order_text));
    end
    if (order_last_head >= 0 && order_last_head % 2 == pair && pair_waiting(1 - pair)) begin
      fail($sformatf("head %0d follows head %0d of its own pair while the other pair waits (order%s)",
                     head, order_last_head, order_text));
    end
    if (order_last_of_pair[pair] == head && order_left[partner] != 0) begin
      fail($sformatf("head %0d starts two transfers of its pair while head %0d waits (order%s)", head, partner, order_text));
    end
    for (int other = 0; other < HEADS; other++) begin
      if (other != head && order_left[other] != 0) begin
        order_passed[other]++;
        if (order_passed[other] > 3) begin
          fail($sformatf("waiting head %0d is passed by %0d transfers of other heads (order%s)",
                         other, order_passed[other], order_text));
        end
      end
    end
    order_passed[head] = 0;
    order_left[head]--;
    order_last_head = head;
    order_last_of_pair[pair] = head;
  endfunction

  // Transfers and reset behaviour, seen on the falling edge of the forwarded clock
  always @(negedge m_axi_aclk) begin
    if (read_seen && read_time > reset_asserted) begin
      check_read(read_address, read_length, read_id, read_error_seen);
    end
    if (beat_seen && beat_time > reset_asserted) begin
      check_beat(beat_data, beat_last, beat_id, beat_user);
    end
    if (core_reset_held && $realtime - reset_asserted >= 1.0) begin
      check_outputs_in_reset("on a clock edge");
    end
  end

  function automatic void check_outputs_in_reset(string when);
    if (m_axi_arvalid || m_axi_rready || m_axis_tvalid) begin
      fail($sformatf("in reset %s: arvalid %0d rready %0d tvalid %0d", when, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    end
    if ($realtime - reset_asserted >= 2.0 && (m_axi_aresetn || m_axis_aresetn)) begin
      fail($sformatf("in reset %s: m_axi_aresetn %0d m_axis_aresetn %0d", when, m_axi_aresetn, m_axis_aresetn));
    end
  endfunction

  // A valid that was not taken must stay, with the same payload. On a falling
  // edge the ready seen is still the one driven for the last rising edge.
  logic address_valid = 1'b0;
  logic [49:0] address_held = '0;
  logic beat_valid = 1'b0;
  logic [280:0] beat_held = '0;

  always @(negedge m_axi_aclk) begin
    if (!core_reset_held && $realtime - reset_asserted >= 2.0 && address_valid && !m_axi_arready
        && (!m_axi_arvalid || {m_axi_araddr, m_axi_arlen, m_axi_arid} != address_held)) begin
      fail($sformatf("arvalid or the burst at %h changed before arready", address_held[49:10]));
    end
    address_valid = m_axi_arvalid;
    address_held = {m_axi_araddr, m_axi_arlen, m_axi_arid};
  end

  always @(negedge m_axis_aclk) begin
    if (!core_reset_held && $realtime - reset_asserted >= 2.0 && beat_valid && !m_axis_tready
        && (!m_axis_tvalid || {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser} != beat_held)) begin
      fail($sformatf("tvalid or the beat of %s changed before tready", user_text(beat_held[21:0])));
    end
    beat_valid = m_axis_tvalid;
    beat_held = {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser};
  end

  // reg_ack rises only for a request, and stays low in a register reset
  logic request_at_edge = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge clk_reg) begin
    request_at_edge <= reg_req;
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n && $realtime - reset_asserted >= 1.0 && reg_ack) begin
      fail("reg_ack is high while rst_reg_n is low");
    end
    if (reg_ack && !ack_before && !request_at_edge) begin
      fail("reg_ack rises without reg_req");
    end
    ack_before = reg_ack;
  end

  // Register port

  realtime ack_time = 0;
  longint ack_cycle = 0;

  // clk_reg rising edges since the start, and the count when a core reset fell
  longint register_cycles = 0;
  longint core_reset_cycle = 0;

  always @(posedge clk_reg) begin
    register_cycles++;
  end

  // clk_reg edges since rst_reg_n was last released, for the answer times
  realtime register_released = 0;
  realtime register_edge = 0;
  int register_edges = 0;
  bit register_release_close = 1'b0;

  always @(posedge clk_reg) begin
    register_edges++;
    if (register_edges == 1 && $realtime - register_released < 0.002) begin
      register_release_close = 1'b1;
    end
    register_edge = $realtime;
  end

  always @(posedge rst_reg_n) begin
    register_released = $realtime;
    register_edges = 0;
    register_release_close = $realtime - register_edge < 0.002;
  end

  task automatic reg_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    int request_edge;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(negedge clk_reg);
    request_edge = register_edges;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
      end
    end
    ack_time = $realtime;
    ack_cycle = register_cycles;
    read_data = reg_rdata;
    error = reg_err;

    // Register-domain registers answer on the second clk_reg edge after the
    // request. The two-flop reset synchronizer keeps the domain in reset for
    // two edges after rst_reg_n rises, so a request made earlier is answered
    // on the fourth edge after the release.
    if ((address == PLL_CTRL || address == PLL_STATUS) && !(request_edge < 2 && register_release_close)
        && register_edges != (request_edge < 2 ? 2 : request_edge) + 2) begin
      fail($sformatf("access to %h (write %0d) made %0d clk_reg edges after the register reset is answered after edge %0d, expected %0d",
                     address, write, request_edge, register_edges, (request_edge < 2 ? 2 : request_edge) + 2));
    end

    // the block holds ack, data and error for as long as the request stays
    repeat (random_range(0, 3)) begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (!reg_ack || reg_rdata != read_data || reg_err != error) begin
        fail($sformatf("reg_ack %0d, reg_rdata %h or reg_err %0d changed while reg_req was held (access to %h)",
                       reg_ack, reg_rdata, reg_err, address));
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
      end
    end
  endtask

  task automatic reg_write_expect(logic [10:0] address, logic [31:0] data, bit refused);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    reg_access(1'b1, address, data, ignored, error, aborted);
    if (aborted) begin
      fail($sformatf("write of %h to %h cut by a register reset", data, address));
    end
    if (error != refused) begin
      fail($sformatf("write of %h to %h: reg_err %0d, expected %0d", data, address, error, refused));
    end
  endtask

  task automatic reg_read(logic [10:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    reg_access(1'b0, address, 32'b0, data, error, aborted);
    if (aborted || error) begin
      fail($sformatf("read of %h: reg_err %0d, cut by reset %0d", address, error, aborted));
    end
  endtask

  task automatic reg_read_expect(logic [10:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("read of %h gives %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic reg_read_refused(logic [10:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    reg_access(1'b0, address, 32'b0, data, error, aborted);
    if (aborted || !error) begin
      fail($sformatf("read of %h was not refused", address));
    end
  endtask

  // Configuration

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 3000; poll++) begin
      reg_read(PLL_STATUS, status);
      if (status[1]) begin
        return;
      end
    end
    fail("PLL_STATUS.core_ready never rises");
  endtask

  task automatic set_size(int head, int columns, int rows);
    reg_write_expect(head_size_address(head), head_size_value(columns, rows), 1'b0);
    void'(model.heads[head].set_size(columns, rows));
  endtask

  task automatic set_background(int head, logic [31:0] color);
    reg_write_expect(background_address(head), color, 1'b0);
    model.heads[head].background = color;
  endtask

  task automatic write_word(int head, int slot, int word, logic [63:0] value);
    reg_write_expect(descriptor_address(head, slot, word, 0), value[31:0], 1'b0);
    model.write_descriptor(head, slot, word, 0, value[31:0]);
    reg_write_expect(descriptor_address(head, slot, word, 1), value[63:32], 1'b0);
    model.write_descriptor(head, slot, word, 1, value[63:32]);
  endtask

  // A hidden slot needs only its format word.
  task automatic load_stack(int head, window_t stack[WINDOWS]);
    for (int slot = 0; slot < WINDOWS; slot++) begin
      if (stack[slot].visible) begin
        for (int word = 0; word < 4; word++) begin
          write_word(head, slot, word, window_word(stack[slot], word));
        end
      end else begin
        write_word(head, slot, 3, window_word(stack[slot], 3));
      end
    end
  endtask

  function automatic void clear_stack(output window_t stack[WINDOWS]);
    for (int slot = 0; slot < WINDOWS; slot++) begin
      stack[slot] = hidden_window();
    end
  endfunction

  // one ARGB8888 window over the whole monitor, as the model sizes it
  function automatic window_t screen_window(int head, longint base);
    int columns;
    columns = model.heads[head].tiles_x;
    return make_window(0, 0, 32 * columns, 32 * model.heads[head].tiles_y, base, 128 * columns, 1'b0);
  endfunction

  task automatic load_full_screen(int head, longint base);
    window_t stack[WINDOWS];
    clear_stack(stack);
    stack[0] = screen_window(head, base);
    load_stack(head, stack);
  endtask

  // The expected transfers are computed before the write, because the first
  // burst can leave before the acknowledge returns.
  task automatic commit(logic [3:0] mask);
    string problem;
    problem = model.commit(mask);
    if (problem != "") begin
      fail(problem);
    end
    reg_write_expect(EPOCH_COMMIT, {28'b0, mask}, 1'b0);
    $display("commit %b as epoch %0d at core cycle %0d", mask, model.last_epoch, core_cycles);
  endtask

  // Wait until every expected beat and burst was seen, then check that the
  // sequencer reports no pending commit and no scan.
  task automatic wait_idle(string what);
    logic [31:0] status;
    last_progress = $realtime;
    while (!model.idle()) begin
      @(negedge clk_reg);
      if ($realtime - last_progress > 30000.0) begin
        for (int head = 0; head < HEADS; head++) begin
          $display("  head %0d: %0d beats and %0d read beats still due", head,
                   model.heads[head].stream.size(), model.heads[head].reads.size());
        end
        fail($sformatf("%s: no transfer for 30 us", what));
      end
    end
    for (int poll = 0; poll < 50; poll++) begin
      reg_read(EPOCH_STATUS, status);
      if (status[7:0] == 8'b0) begin
        break;
      end
    end
    if (status[7:0] != 8'b0) begin
      fail($sformatf("%s: EPOCH_STATUS %h shows a scan or commit after the last mark", what, status));
    end
    if (status[23:16] != 8'(model.last_epoch)) begin
      fail($sformatf("%s: EPOCH_STATUS gives epoch %0d, expected %0d", what, status[23:16], model.last_epoch));
    end
    $display("%s done at core cycle %0d: tiles sent %0d %0d %0d %0d", what, core_cycles,
             tiles_sent[0], tiles_sent[1], tiles_sent[2], tiles_sent[3]);
  endtask

  task automatic expect_sent(int head, int tiles, int marks);
    if (tiles_sent[head] != tiles || marks_sent[head] != marks) begin
      fail($sformatf("head %0d sent %0d tiles and %0d marks, expected %0d and %0d",
                     head, tiles_sent[head], marks_sent[head], tiles, marks));
    end
  endtask

  function automatic void clear_counts();
    for (int head = 0; head < HEADS; head++) begin
      tiles_sent[head] = 0;
      marks_sent[head] = 0;
    end
    tile_done_cycle.delete();
  endfunction

  task automatic idle_cycles(int cycles);
    repeat (cycles) @(posedge clk_ref);
  endtask

  task automatic wait_core_cycles(int cycles);
    longint start;
    start = core_cycles;
    while (core_cycles < start + cycles) begin
      @(negedge clk_reg);
    end
  endtask

  // Table commands

  task automatic table_wait();
    logic [31:0] state;
    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(TABLE_STATE, state);
      if (!state[31]) begin
        return;
      end
    end
    fail("TABLE_STATE stays busy");
  endtask

  task automatic table_operation(int head, int tile, int operation);
    reg_write_expect(TABLE_CMD, table_command(head, tile, operation), 1'b0);
    table_wait();
    if (operation == TABLE_INVALIDATE) begin
      model.heads[head].invalidate(tile);
    end else if (operation == TABLE_CLEAR) begin
      model.heads[head].clear_table();
    end
  endtask

  // A refused clear has no effect, so neither its clear flag nor the busy bit rises.
  task automatic table_clear_refused(int head);
    reg_write_expect(TABLE_CMD, table_command(head, 0, TABLE_CLEAR), 1'b1);
    reg_read_expect(EPOCH_STATUS, 32'h0, 32'h0000_0f00);
    reg_read_expect(TABLE_STATE, 32'h0, 32'h8000_0000);
  endtask

  task automatic table_check(int head, int tile);
    logic [31:0] state;
    logic [31:0] signature;
    logic [6:0] expected;
    table_operation(head, tile, TABLE_READ);
    reg_read(TABLE_STATE, state);
    reg_read(TABLE_SIGNATURE, signature);
    expected = model.heads[head].entry_state(tile);
    if (state[0] != expected[0]) begin
      fail($sformatf("head %0d tile %0d: entry valid %0d, expected %0d", head, tile, state[0], expected[0]));
    end
    if (expected[0] && (state[6:0] != expected || signature != model.heads[head].signature[tile])) begin
      fail($sformatf("head %0d tile %0d: entry state %h signature %h, expected %h and %h", head, tile,
                     state[6:0], signature, expected, model.heads[head].signature[tile]));
    end
  endtask

  // Resets

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_held = 1'b1;
    reset_asserted = $realtime;
    #0.9;
    if (m_axi_arvalid || m_axi_rready || m_axis_tvalid || reg_ack || m_axi_aresetn || m_axis_aresetn) begin
      fail($sformatf("before the first clock edge: arvalid %0d rready %0d tvalid %0d reg_ack %0d aresetn %0d %0d",
                     m_axi_arvalid, m_axi_rready, m_axis_tvalid, reg_ack, m_axi_aresetn, m_axis_aresetn));
    end
    #40;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_held = 1'b0;
    model.reset();
    wait_core_ready();
  endtask

  // A reset pulse of the minimum length at the present time. core and reg
  // choose the resets; with both, one may be released later.
  task automatic reset_pulse(bit core, bit register, realtime core_length, realtime register_length);
    realtime start;
    start = $realtime;
    $display("reset core %0d register %0d at %0.3f ns, core cycle %0d, %0d bursts due, stream at beat %0d",
             core, register, start, core_cycles, bursts_due, transfer_beat);
    reset_asserted = start;
    core_reset_cycle = register_cycles;
    core_reset_held = 1'b1;
    transfer_head = -1;
    transfer_beat = 0;
    error_armed = 1'b0;
    model.reset();
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (register) begin
      rst_reg_n = 1'b0;
    end
    #10;
    check_outputs_in_reset("10 ns after assertion");
    while (rst_core_n == 1'b0 || rst_reg_n == 1'b0) begin
      #0.001;
      if (core && !rst_core_n && $realtime - start >= core_length) begin
        check_outputs_in_reset("at release");
        rst_core_n = 1'b1;
      end
      if (register && !rst_reg_n && $realtime - start >= register_length) begin
        check_outputs_in_reset("at release");
        rst_reg_n = 1'b1;
      end
    end
    core_reset_held = 1'b0;
    if (core && !register) begin
      fork
        check_reset_release();
      join_none
    end
  endtask

  // With the PLL locked, rst_core_n is the last core reset source, and both
  // port resets must rise on exactly the 8th core edge after its release. A
  // release in the time step of an edge may or may not count that edge.
  task automatic check_reset_release();
    realtime released;
    int edges;
    bit close;
    released = $realtime;
    close = released - core_edge < 0.002;
    edges = 0;
    while (edges < 12 && !(m_axi_aresetn && m_axis_aresetn)) begin
      @(posedge m_axi_aclk);
      if (edges == 0) begin
        close |= $realtime - released < 0.002;
      end
      #0.1;
      edges++;
      if (m_axi_aresetn != m_axis_aresetn) begin
        fail($sformatf("m_axi_aresetn %0d and m_axis_aresetn %0d differ %0d core edges after the release of rst_core_n",
                       m_axi_aresetn, m_axis_aresetn, edges));
      end
    end
    if (edges != 8 && !(close && edges == 9)) begin
      fail($sformatf("m_axi_aresetn %0d and m_axis_aresetn %0d after %0d core edges from the release of rst_core_n, expected 8",
                     m_axi_aresetn, m_axis_aresetn, edges));
    end
  endtask

  // Tests

  function automatic longint head_base(int head);
    return 64'h10_0000_0000 + 64'h100_0000 * head;
  endfunction

  function automatic int tile_count(int head);
    return model.heads[head].tiles_x * model.heads[head].tiles_y;
  endfunction

  // Sizes that are not multiples of the bank count, so that scans end on
  // every bank and counters of tiles in flight do not wrap to zero at the end.
  task automatic configure_mixed();
    int columns[HEADS];
    int rows[HEADS];
    columns = '{4, 3, 5, 2};
    rows = '{2, 3, 2, 3};
    for (int head = 0; head < HEADS; head++) begin
      set_size(head, columns[head], rows[head]);
      load_full_screen(head, head_base(head));
    end
  endtask

  function automatic int throughput(int skip);
    longint cycles;
    int count;
    count = tile_done_cycle.size();
    if (count < 2 * skip + 2) begin
      fail($sformatf("only %0d tiles to measure throughput", count));
      return 0;
    end
    cycles = tile_done_cycle[count - 1 - skip] - tile_done_cycle[skip];
    return int'((longint'(count - 1 - 2 * skip) * TILE_PIXELS * 1000 + cycles / 2) / cycles);
  endfunction

  task automatic test_workload();
    int figure;
    power_up();
    for (int head = 0; head < HEADS; head++) begin
      set_size(head, 8, 4);
      load_full_screen(head, head_base(head));
    end
    clear_counts();
    commit(4'hf);
    wait_idle("workload");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 32, 1);
    end
    figure = throughput(8);
    $display("FIGURE pixels_per_kcycle %0d", figure);
    if (figure < 7800) begin
      fail($sformatf("workload composes %0d pixels per 1,000 cycles, below 7,800", figure));
    end
  endtask

  task automatic test_one_head();
    int figure;
    latency = 64;
    power_up();
    set_size(0, 8, 4);
    load_full_screen(0, head_base(0));
    clear_counts();
    commit(4'h1);
    wait_idle("one head");
    expect_sent(0, 32, 1);
    figure = throughput(4);
    $display("FIGURE one_head_pixels_per_kcycle %0d", figure);

    // One head alone must keep 97.5% of its lanes busy at 64 cycles of read latency.
    if (figure * 40 < cde_pkg::PIXEL_LANES * 1000 * 39) begin
      fail($sformatf("one head composes %0d pixels per 1,000 cycles, below %0d for %0d lanes",
                     figure, cde_pkg::PIXEL_LANES * 975, cde_pkg::PIXEL_LANES));
    end
  endtask

  // Heads with equal content look up tile t in one bank at about the same time.
  task automatic test_table();
    window_t stack[WINDOWS];
    power_up();
    for (int head = 0; head < HEADS; head++) begin
      set_size(head, 3, 3);
      load_full_screen(head, head_base(1));
    end
    clear_counts();
    commit(4'hf);
    wait_idle("four equal heads");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 9, 1);
    end

    // two heads change together, two stay
    load_full_screen(0, head_base(2));
    load_full_screen(1, head_base(2));
    clear_counts();
    commit(4'hf);
    wait_idle("two changed heads");
    expect_sent(0, 9, 1);
    expect_sent(1, 9, 1);
    expect_sent(2, 0, 1);
    expect_sent(3, 0, 1);

    // Three heads change together. Head 0 rescans unchanged entries, which
    // TABLE_CMD reads at the same time as a fifth requester of the banks.
    for (int head = 1; head < HEADS; head++) begin
      load_full_screen(head, head_base(3));
    end
    clear_counts();
    commit(4'hf);
    for (int tile = 0; tile < 9; tile++) begin
      table_check(0, tile);
    end
    wait_idle("three changed heads");
    expect_sent(0, 0, 1);
    for (int head = 1; head < HEADS; head++) begin
      expect_sent(head, 9, 1);
    end

    // a few tiles change
    clear_stack(stack);
    stack[0] = screen_window(1, head_base(3));
    stack[1] = make_window(70, 5, 80, 9, head_base(0), 64, 1'b0);
    load_stack(1, stack);
    stack[1] = make_window(20, 40, 40, 50, head_base(0) + 4, 64, 1'b1);
    load_stack(2, stack);
    clear_counts();
    commit(4'hf);
    wait_idle("a few changed tiles");
    expect_sent(0, 0, 1);
    expect_sent(1, 1, 1);
    expect_sent(2, 2, 1);
    expect_sent(3, 0, 1);

    // stored entries
    for (int head = 0; head < HEADS; head++) begin
      for (int tile = 0; tile < 9; tile++) begin
        table_check(head, tile);
      end
    end

    // an invalidated entry is sent again
    table_operation(2, 3, TABLE_INVALIDATE);
    table_check(2, 3);
    clear_counts();
    commit(4'h4);
    wait_idle("invalidated tile");
    expect_sent(2, 1, 1);
    table_check(2, 3);

    // the longest row and the longest column
    set_size(0, 80, 1);
    load_full_screen(0, head_base(0));
    set_size(1, 1, 50);
    load_full_screen(1, head_base(1));
    clear_counts();
    commit(4'h3);
    wait_idle("80 x 1 and 1 x 50 tiles");
    expect_sent(0, 80, 1);
    expect_sent(1, 50, 1);
    table_check(0, 79);
    table_check(1, 49);
    table_check(1, 8);
  endtask

  // Back-pressure strong enough to fill both tile-buffer slots, first on one
  // head at the full rate and then on several. Each such epoch is followed by
  // an unchanged one, which shows that the stored signatures are right.
  task automatic test_stalls();
    interleave = 1'b1;
    burst_limit = 24;
    power_up();

    // The merge order comes first. It states the order exactly, so an unfair
    // merge fails here before the turns below can show it.
    three_heads_waiting();

    configure_mixed();
    set_size(0, 5, 3);
    load_full_screen(0, head_base(0));

    stall_mode = 3;
    clear_counts();
    commit(4'h1);
    wait_idle("long stalls on one head");
    expect_sent(0, 15, 1);

    stall_mode = 1;
    clear_counts();
    commit(4'h6);
    wait_idle("random stalls on two heads");
    expect_sent(1, 9, 1);
    expect_sent(2, 10, 1);

    stall_mode = 3;
    clear_counts();
    commit(4'hf);
    wait_idle("unchanged after stalls");
    expect_sent(0, 0, 1);
    expect_sent(1, 0, 1);
    expect_sent(2, 0, 1);
    expect_sent(3, 6, 1);

    for (int head = 0; head < HEADS; head++) begin
      load_full_screen(head, head_base(head) + 64'h40_0000);
    end
    stall_mode = 2;
    clear_counts();
    commit(4'hf);
    wait_idle("stalls on four heads");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, tile_count(head), 1);
    end

    stall_mode = 3;
    clear_counts();
    commit(4'hf);
    wait_idle("unchanged after stalls on four heads");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 0, 1);
    end

    // Encoder held off until every head has filled both tile slots, then
    // two rounds of whole transfers, one from each head in turn
    for (int head = 0; head < HEADS; head++) begin
      load_full_screen(head, head_base(head) + 64'h80_0000);
    end
    stall_mode = 4;
    clear_counts();
    commit(4'hf);
    wait_core_cycles(3000);
    for (int head = 0; head < HEADS; head++) begin
      turn_waiting[head] = model.heads[head].stream.size() > 2 * TILE_BEATS;
      turns_taken[head] = 0;
    end
    turn_rounds = 2;
    stall_mode = 0;
    wait_idle("turns after a long stall");
    if (turn_rounds != 0) begin
      fail($sformatf("%0d rounds of turns left after the long stall", turn_rounds));
    end
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, tile_count(head), 1);
    end

    stall_mode = 3;
    clear_counts();
    commit(4'hf);
    wait_idle("unchanged after the long stall");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 0, 1);
    end
    for (int tile = 0; tile < 10; tile++) begin
      table_check(2, tile);
    end
  endtask

  // Three heads of two tiles each compose both tiles against a stalled
  // encoder. A head then holds three transfers (two tiles and its end-of-epoch
  // beat) and needs no further reads, so none of them can block the shared
  // read port for the others. Head 1 has no partner in the east pair.
  task automatic three_heads_waiting();
    for (int head = 0; head < 3; head++) begin
      set_size(head, 2, 1);
      load_full_screen(head, head_base(head) + 64'hc0_0000);
    end
    stall_mode = 4;
    clear_counts();
    commit(4'h7);
    wait_core_cycles(3000);
    for (int head = 0; head < HEADS; head++) begin
      order_left[head] = head < 3 ? 3 : 0;
      order_passed[head] = 0;
    end
    order_last_head = -1;
    order_last_of_pair = '{-1, -1};
    order_text = "";
    order_armed = 1'b1;
    stall_mode = 0;
    wait_idle("three heads waiting");
    order_armed = 1'b0;
    $display("merge order of three waiting heads:%s", order_text);
    for (int head = 0; head < 3; head++) begin
      expect_sent(head, 2, 1);
    end
  endtask

  task automatic test_static();
    window_t stack[WINDOWS];
    longint desktop;
    power_up();
    configure_mixed();
    clear_counts();
    commit(4'hf);
    wait_idle("static, first epoch");

    // nothing changed
    clear_counts();
    commit(4'hf);
    wait_idle("static desktop");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 0, 1);
    end

    // one changed tile, the last one of head 2 (5 x 2 tiles)
    clear_stack(stack);
    stack[0] = screen_window(2, head_base(2));
    stack[1] = make_window(140, 40, 148, 44, head_base(0), 32, 1'b0);
    load_stack(2, stack);
    clear_counts();
    commit(4'hf);
    wait_idle("one changed tile");
    expect_sent(0, 0, 1);
    expect_sent(1, 0, 1);
    expect_sent(2, 1, 1);
    expect_sent(3, 0, 1);

    // a window across heads 0 (4 x 2 tiles) and 1 (3 x 3 tiles), side by side
    // on one desktop surface 224 pixels wide
    desktop = 64'h20_0000_0000;
    clear_stack(stack);
    stack[0] = screen_window(0, head_base(0));
    stack[5] = make_window(100, 20, 128, 50, desktop + 20 * 896 + 100 * 4, 896, 1'b0);
    load_stack(0, stack);
    stack[0] = screen_window(1, head_base(1));
    stack[5] = make_window(0, 20, 40, 50, desktop + 20 * 896 + 128 * 4, 896, 1'b0);
    load_stack(1, stack);
    clear_counts();
    commit(4'h3);
    wait_idle("window across two heads");
    expect_sent(0, 2, 1);
    expect_sent(1, 4, 1);
    expect_sent(2, 0, 0);
    expect_sent(3, 0, 0);

    // the first tile of head 3 alone
    clear_stack(stack);
    stack[0] = screen_window(3, head_base(3));
    stack[3] = make_window(0, 0, 2, 1, head_base(2), 16, 1'b1);
    load_stack(3, stack);
    clear_counts();
    commit(4'h8);
    wait_idle("first tile changed");
    expect_sent(3, 1, 1);
  endtask

  task automatic test_commit();
    power_up();
    configure_mixed();
    for (int head = 0; head < HEADS; head++) begin
      set_background(head, 32'h8000_0000 | head);
    end

    // nothing moves without a commit
    wait_core_cycles(3000);
    reg_read_expect(EPOCH_STATUS, 32'h0, 32'h00ff_ffff);
    if (read_bursts != 0 || tiles_sent[0] + tiles_sent[1] + tiles_sent[2] + tiles_sent[3] != 0) begin
      fail("transfers without a commit");
    end

    clear_counts();
    commit(4'hf);
    wait_idle("first commit");

    // heads 0 and 1 swap, heads 2 and 3 keep their live bank
    load_full_screen(0, head_base(0) + 64'h1000);
    load_full_screen(1, head_base(1) + 64'h1000);
    clear_counts();
    commit(4'hf);
    wait_idle("swap on two heads");
    expect_sent(0, tile_count(0), 1);
    expect_sent(1, tile_count(1), 1);
    expect_sent(2, 0, 1);
    expect_sent(3, 0, 1);

    // A commit without descriptors keeps the live bank, which the cleared
    // tables show in full.
    clear_counts();
    commit(4'hf);
    wait_idle("commit without descriptors");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 0, 1);
    end
    table_operation(0, 0, TABLE_CLEAR);
    table_operation(2, 0, TABLE_CLEAR);
    clear_counts();
    commit(4'hf);
    wait_idle("cleared tables");
    expect_sent(0, tile_count(0), 1);
    expect_sent(1, 0, 1);
    expect_sent(2, tile_count(2), 1);
    expect_sent(3, 0, 1);

    // one head alone, and then two heads in one epoch
    load_full_screen(3, head_base(2) + 64'h2000);
    clear_counts();
    commit(4'h8);
    wait_idle("head 3 alone");
    expect_sent(3, tile_count(3), 1);
    expect_sent(0, 0, 0);
    load_full_screen(1, head_base(1) + 64'h3000);
    load_full_screen(2, head_base(2) + 64'h3000);
    clear_counts();
    commit(4'h6);
    wait_idle("heads 1 and 2 together");
    expect_sent(1, tile_count(1), 1);
    expect_sent(2, tile_count(2), 1);

    // Epoch numbers wrap after 255, and an entry keeps six bits of the epoch
    // in which its tile last changed.
    for (int head = 0; head < HEADS; head++) begin
      set_size(head, 1, 1);
    end
    while (model.last_epoch != 2) begin
      commit(4'hf);
      wait_idle("epoch numbers");
    end
    table_operation(1, 0, TABLE_INVALIDATE);
    commit(4'hf);
    wait_idle("epoch 3");
    table_check(1, 0);
    table_check(2, 0);
  endtask

  task automatic test_registers();
    window_t stack[WINDOWS];
    power_up();

    // reset values
    reg_read_expect(PLL_CTRL, PLL_CTRL_RESET, 32'hffff_ffff);
    reg_read_expect(PLL_STATUS, 32'h3, 32'hffff_ffff);
    reg_read_expect(EPOCH_COMMIT, 32'h0, 32'hffff_ffff);
    reg_read_expect(EPOCH_STATUS, 32'h0, 32'hffff_ffff);
    reg_read_expect(READ_ERROR, 32'h0, 32'hffff_ffff);
    for (int head = 0; head < HEADS; head++) begin
      reg_read_expect(head_size_address(head), HEAD_SIZE_RESET, 32'hffff_ffff);
      reg_read_expect(background_address(head), BACKGROUND_RESET, 32'hffff_ffff);
    end

    // unmapped addresses and write-only registers
    begin
      logic [10:0] unmapped[10];
      unmapped = '{11'h000, 11'h003, 11'h00f, 11'h016, 11'h0ff, 11'h3ff, 11'h402, 11'h47f, 11'h602, 11'h77f};
      foreach (unmapped[k]) begin
        reg_read_refused(unmapped[k]);
        reg_write_expect(unmapped[k], 32'h5a5a_5a5a, 1'b1);
      end
    end
    reg_read_refused(TABLE_CMD);
    reg_read_refused(descriptor_address(0, 0, 0, 0));
    reg_read_refused(descriptor_address(3, 15, 3, 1));

    // read and write back
    reg_write_expect(background_address(2), 32'h1234_5678, 1'b0);
    reg_read_expect(background_address(2), 32'h1234_5678, 32'hffff_ffff);
    model.heads[2].background = 32'h1234_5678;
    reg_write_expect(head_size_address(1), head_size_value(80, 50), 1'b0);
    reg_read_expect(head_size_address(1), head_size_value(80, 50), 32'hffff_ffff);

    // fields not listed read as zero and are ignored on write
    reg_write_expect(head_size_address(3), 32'hffff_c283, 1'b0);
    reg_read_expect(head_size_address(3), head_size_value(3, 2), 32'hffff_ffff);
    void'(model.heads[3].set_size(3, 2));
    reg_write_expect(PLL_CTRL, PLL_CTRL_RESET | 32'hffff_f800, 1'b0);
    reg_read_expect(PLL_CTRL, PLL_CTRL_RESET, 32'hffff_ffff);

    // head size out of range
    reg_write_expect(head_size_address(1), head_size_value(0, 2), 1'b1);
    reg_write_expect(head_size_address(1), head_size_value(81, 2), 1'b1);
    reg_write_expect(head_size_address(1), head_size_value(4, 0), 1'b1);
    reg_write_expect(head_size_address(1), head_size_value(4, 51), 1'b1);
    reg_read_expect(head_size_address(1), head_size_value(80, 50), 32'hffff_ffff);

    // dividers are fixed while the PLL is enabled
    reg_write_expect(PLL_CTRL, PLL_CTRL_RESET, 1'b0);
    reg_write_expect(PLL_CTRL, {21'b0, 2'd2, 7'd44, 1'b0, 1'b1}, 1'b1);
    reg_write_expect(PLL_CTRL, {21'b0, 2'd1, 7'd45, 1'b0, 1'b1}, 1'b1);
    reg_write_expect(PLL_CTRL, {21'b0, 2'd2, 7'd45, 1'b1, 1'b1}, 1'b1);
    reg_read_expect(PLL_CTRL, PLL_CTRL_RESET, 32'hffff_ffff);

    // refusals around a scan of head 0
    configure_mixed();
    set_size(0, 8, 4);
    load_full_screen(0, head_base(0));
    clear_counts();
    commit(4'h1);
    reg_read_expect(EPOCH_STATUS, 32'h0001_0010, 32'h00ff_ffff);
    reg_write_expect(head_size_address(0), head_size_value(4, 4), 1'b1);
    commit(4'h1);
    reg_read_expect(EPOCH_COMMIT, 32'h1, 32'hffff_ffff);
    reg_read_expect(EPOCH_STATUS, 32'h0001_0011, 32'h00ff_ffff);
    reg_write_expect(EPOCH_COMMIT, 32'h2, 1'b1);
    reg_write_expect(descriptor_address(0, 4, 3, 0), 32'h1, 1'b1);
    reg_write_expect(descriptor_address(0, 4, 3, 1), 32'h0, 1'b1);
    reg_write_expect(head_size_address(0), head_size_value(4, 4), 1'b1);
    reg_write_expect(background_address(1), 32'hff00_00ff, 1'b0);
    model.heads[1].background = 32'hff00_00ff;
    write_word(1, 4, 3, 64'h0);
    wait_idle("scan with refusals");
    expect_sent(0, 32, 2);
    reg_read_expect(head_size_address(0), head_size_value(8, 4), 32'hffff_ffff);

    // a new size clears the table of that head only
    load_full_screen(1, head_base(1));
    clear_counts();
    commit(4'he);
    wait_idle("first scan of heads 1 to 3");
    set_size(1, 2, 4);
    reg_read_expect(EPOCH_STATUS, 32'h0000_0200, 32'h0000_0f00);
    set_size(2, 5, 2);
    clear_counts();
    commit(4'hf);
    wait_idle("after a new size");
    expect_sent(0, 0, 1);
    expect_sent(1, 8, 1);
    expect_sent(2, 0, 1);
    expect_sent(3, 0, 1);

    // an invalidated tile is sent again
    table_operation(0, 5, TABLE_INVALIDATE);
    clear_counts();
    commit(4'hf);
    wait_idle("invalidated tile");
    expect_sent(0, 1, 1);
    expect_sent(1, 0, 1);

    // an error response sets READ_ERROR and the data are used as returned
    table_operation(3, 0, TABLE_CLEAR);
    error_armed = 1'b1;
    clear_counts();
    commit(4'h8);
    wait_idle("error response");
    expect_sent(3, tile_count(3), 1);
    reg_read_expect(READ_ERROR, {28'b0, model.read_error}, 32'hffff_ffff);
    reg_write_expect(READ_ERROR, 32'h0, 1'b0);
    reg_read_expect(READ_ERROR, {28'b0, model.read_error}, 32'hffff_ffff);
    reg_write_expect(READ_ERROR, 32'hf, 1'b0);
    reg_read_expect(READ_ERROR, 32'h0, 32'hffff_ffff);

    // head 0 at 2 x 1 tiles, entries valid
    set_size(0, 2, 1);
    load_full_screen(0, head_base(0));
    clear_counts();
    commit(4'h1);
    wait_idle("head 0 at 2 x 1 tiles");
    expect_sent(0, 2, 1);

    // A stall of 100% holds arready low, so head 0 stays in its scan.
    memory_stall = 100;
    clear_counts();
    commit(4'h1);
    begin
      logic [31:0] status;
      status = 32'h0;
      for (int poll = 0; poll < 50 && !status[4]; poll++) begin
        reg_read(EPOCH_STATUS, status);
      end
      if (!status[4]) begin
        fail("head 0 does not start its scan while arready is held low");
      end
    end

    // clear and size refused while head 0 scans
    table_clear_refused(0);
    reg_write_expect(head_size_address(0), head_size_value(4, 4), 1'b1);
    reg_read_expect(head_size_address(0), head_size_value(2, 1), 32'hffff_ffff);

    // head 1 is idle, but its commit waits for head 0
    commit(4'h3);
    reg_read_expect(EPOCH_STATUS, 32'h0000_0013, 32'h0000_0fff);
    table_clear_refused(1);
    table_clear_refused(0);
    reg_write_expect(head_size_address(1), head_size_value(4, 4), 1'b1);

    // an idle head without a commit is cleared
    reg_write_expect(TABLE_CMD, table_command(2, 0, TABLE_CLEAR), 1'b0);
    reg_read_expect(TABLE_STATE, 32'h8000_0000, 32'h8000_0000);
    reg_read_expect(EPOCH_STATUS, 32'h0000_0413, 32'h0000_0fff);
    table_wait();
    model.heads[2].clear_table();

    // entries of the refused heads are kept
    for (int tile = 0; tile < 2; tile++) begin
      table_check(0, tile);
    end
    for (int tile = 0; tile < 8; tile++) begin
      table_check(1, tile);
    end
    table_check(2, 0);

    // memory released
    memory_stall = 0;
    wait_idle("clears refused in a scan");
    expect_sent(0, 0, 2);
    expect_sent(1, 0, 1);
    expect_sent(2, 0, 0);
    clear_counts();
    commit(4'h4);
    wait_idle("after the clear of head 2");
    expect_sent(2, tile_count(2), 1);

    // The PLL disabled holds the core in reset. New dividers then change the
    // core clock, here to 100 MHz x 80 / 8.
    disable_pll();
    reg_read_expect(PLL_STATUS, 32'h0, 32'h2);
    begin
      logic [31:0] data;
      bit error;
      bit aborted;
      reg_access(1'b0, EPOCH_STATUS, 32'b0, data, error, aborted);
      if (!error) begin
        fail("a core-side read is answered while the PLL is disabled");
      end
    end
    reg_write_expect(PLL_CTRL, {21'b0, 2'd3, 7'd80, 1'b0, 1'b0}, 1'b0);
    reg_read_expect(PLL_CTRL, {21'b0, 2'd3, 7'd80, 1'b0, 1'b0}, 32'hffff_ffff);
    reg_read_expect(PLL_STATUS, 32'h0, 32'h1);
    reg_write_expect(PLL_CTRL, {21'b0, 2'd3, 7'd80, 1'b0, 1'b1}, 1'b0);
    core_reset_held = 1'b0;
    wait_core_ready();
    check_core_period(1.0);
    reg_read_expect(head_size_address(0), HEAD_SIZE_RESET, 32'hffff_ffff);
    disable_pll();
    reg_write_expect(PLL_CTRL, PLL_CTRL_RESET, 1'b0);
    core_reset_held = 1'b0;
    wait_core_ready();
    check_core_period(0.8889);

    // a short scan after the clock change
    set_size(2, 3, 1);
    load_full_screen(2, head_base(2));
    clear_counts();
    commit(4'h4);
    wait_idle("after the clock change");
    expect_sent(2, 3, 1);
    reg_read_expect(EPOCH_STATUS, 32'h0001_0000, 32'h00ff_ffff);

    // in bypass the core runs on clk_test
    disable_pll();
    reg_write_expect(PLL_CTRL, PLL_CTRL_RESET & ~32'h1 | 32'h2, 1'b0);
    reg_write_expect(PLL_CTRL, PLL_CTRL_RESET | 32'h2, 1'b0);
    core_reset_held = 1'b0;
    wait_core_ready();
    check_core_period(10.0);
    set_size(3, 1, 1);
    load_full_screen(3, head_base(3));
    clear_counts();
    commit(4'h8);

    // At 100 MHz the bank load after the swap spans several register accesses,
    // so these writes wait for the descriptor SRAM while the next ones arrive.
    // The commit first waits for the table clear of the new size.
    begin
      logic [31:0] status;
      status = 32'hf;
      for (int poll = 0; poll < 2000 && status[3]; poll++) begin
        reg_read(EPOCH_STATUS, status);
      end
      if (status[3]) begin
        fail("the commit of head 3 stays pending in bypass");
      end
    end
    clear_stack(stack);
    stack[0] = make_window(0, 0, 32, 32, head_base(3) + 64'h6000, 128, 1'b0);
    stack[1] = make_window(4, 6, 20, 30, head_base(2) + 64'h100, 256, 1'b1);
    stack[7] = make_window(10, 0, 32, 9, head_base(1) + 64'h40, 96, 1'b0);
    load_stack(3, stack);
    wait_idle("bypass");
    expect_sent(3, 1, 1);
    clear_counts();
    commit(4'h8);
    wait_idle("descriptors written during the bank load");
    expect_sent(3, 1, 1);
  endtask

  task automatic disable_pll();
    logic [31:0] control;
    reg_read(PLL_CTRL, control);
    reg_write_expect(PLL_CTRL, control & ~32'h1, 1'b0);
    core_reset_held = 1'b1;
    reset_asserted = ack_time;
    model.reset();
    idle_cycles(2);
  endtask

  task automatic check_core_period(real expected);
    realtime first;
    realtime period;
    @(posedge m_axi_aclk);
    first = $realtime;
    repeat (100) @(posedge m_axi_aclk);
    period = ($realtime - first) / 100.0;
    if (period < 0.99 * expected || period > 1.01 * expected) begin
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns", period, expected));
    end
  endtask

  // Random stacks: overlapping, partial, empty and hidden windows in both formats
  function automatic window_t random_window(int width, int height);
    window_t window;
    int size;
    window = hidden_window();
    window.rgb565 = random_range(0, 9) < 4;
    size = window.rgb565 ? 2 : 4;
    window.x0 = random_range(0, width + 8);
    window.y0 = random_range(0, height + 4);
    window.x1 = window.x0 + random_range(1, width);
    window.y1 = window.y0 + random_range(1, height);
    if (random_range(0, 9) == 0) begin
      window.x1 = window.x0 - random_range(0, 3);
    end
    if (random_range(0, 9) == 0) begin
      window.y1 = window.y0;
    end
    window.base = (64'h30_0000_0000 + 64'(random_range(0, 1 << 20)) * 64) + size * random_range(0, 15);
    window.stride = size * (window.x1 - window.x0 + random_range(0, 40));
    if (window.stride <= 0) begin
      window.stride = size * random_range(1, 64);
    end
    window.visible = random_range(0, 9) < 8;
    return window;
  endfunction

  task automatic random_stacks();
    window_t stack[WINDOWS];
    for (int head = 0; head < 2; head++) begin
      for (int slot = 0; slot < WINDOWS; slot++) begin
        stack[slot] = random_window(32 * model.heads[head].tiles_x, 32 * model.heads[head].tiles_y);
        // hidden windows carry a full descriptor too
        if (!stack[slot].visible) begin
          write_word(head, slot, 0, window_word(stack[slot], 0));
          write_word(head, slot, 1, window_word(stack[slot], 1));
          write_word(head, slot, 2, window_word(stack[slot], 2));
        end
      end
      load_stack(head, stack);
    end
  endtask

  task automatic test_formats();
    window_t stack[WINDOWS];
    interleave = 1'b1;
    memory_stall = 20;
    burst_limit = 6;
    latency = random_range(10, 80);
    $display("latency %0d", latency);
    power_up();
    set_size(0, 5, 3);
    set_size(1, 4, 3);
    set_size(2, 3, 3);
    set_size(3, 5, 2);
    set_background(0, 32'hff20_4060);
    set_background(1, 32'h0012_3456);
    random_stacks();

    // Head 0: an ARGB8888 window whose edges and base fall inside lane groups,
    // and over it eight strips one pixel wide, one on each lane of a beat
    // (x = 8, 25, 42 and so on). Each strip is a run of its own, so every lane
    // takes a one-pixel segment.
    for (int word = 0; word < 4; word++) begin
      write_word(0, 7, word, window_word(make_window(13, 7, 151, 90, 64'h23_4567_8004, 8004, 1'b0), word));
    end
    for (int lane = 0; lane < 8; lane++) begin
      window_t strip;
      strip = make_window(17 * lane + 8, 3 + 4 * lane, 17 * lane + 9, 70 + 2 * lane, 64'h23_4568_0004 + 64'h1000 * lane, 36, 1'b0);
      for (int word = 0; word < 4; word++) begin
        write_word(0, 8 + lane, word, window_word(strip, word));
      end
    end

    // head 2: RGB565 on a misaligned base, runs across a 4 KB boundary
    clear_stack(stack);
    stack[0] = make_window(0, 0, 128, 64, 64'h40_0000_0002, 262, 1'b1);
    stack[1] = make_window(10, 3, 90, 60, 64'h40_0001_0000 - 100, 4096 + 36, 1'b0);
    stack[2] = make_window(33, 33, 34, 34, 64'h40_0002_0ffc, 4, 1'b0);
    stack[3] = make_window(60, 10, 124, 20, 64'h40_0003_0ffe, 130, 1'b1);
    load_stack(2, stack);
    set_background(2, 32'hff00_ff00);

    // head 3: windows partly on tiles, off the monitor, empty and hidden
    clear_stack(stack);
    stack[0] = make_window(17, 9, 49, 41, 64'h50_0000_0004, 4 * 40, 1'b0);
    stack[1] = make_window(120, 60, 300, 200, 64'h50_0010_0000, 4 * 200, 1'b0);
    stack[2] = make_window(40, 10, 40, 30, 64'h50_0020_0000, 64, 1'b0);
    stack[3] = make_window(50, 30, 90, 30, 64'h50_0020_0000, 64, 1'b0);
    stack[4] = make_window(0, 0, 128, 64, 64'h50_0030_0000, 512, 1'b0);
    stack[4].visible = 1'b0;
    stack[5] = make_window(31, 31, 33, 33, 64'h50_0040_0006, 64, 1'b1);
    stack[15] = make_window(100, 0, 101, 64, 64'h50_0050_0000, 32, 1'b1);
    for (int slot = 6; slot < 15; slot++) begin
      stack[slot] = make_window(8 * slot, 2 * slot, 8 * slot + 20, 2 * slot + 7, 64'h50_0060_0000 + 64'h1000 * slot + 4 * slot, 80 + 8 * slot, slot % 2);
    end
    write_word(3, 4, 0, window_word(stack[4], 0));
    write_word(3, 4, 1, window_word(stack[4], 1));
    write_word(3, 4, 2, window_word(stack[4], 2));
    load_stack(3, stack);

    clear_counts();
    commit(4'hf);
    wait_idle("formats, first epoch");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, tile_count(head), 1);
    end

    // new random stacks on heads 0 and 1, nothing new on 2 and 3
    random_stacks();
    clear_counts();
    commit(4'hf);
    wait_idle("formats, second epoch");
    expect_sent(2, 0, 1);
    expect_sent(3, 0, 1);

    clear_counts();
    commit(4'hf);
    wait_idle("formats, third epoch");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, 0, 1);
    end
  endtask

  // A core-side access that a reset may cut. The core may have finished it just
  // before rst_core_n fell, and its acknowledge then still crosses to clk_reg
  // in two synchronizer stages and two more registers. Such an answer may come
  // without reg_err up to the fourth clk_reg edge after the fall, and any later
  // one must carry reg_err.
  task automatic access_during_reset(bit core_only, bit write);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime started;
    started = $realtime;
    reg_access(write, write ? background_address(1) : EPOCH_STATUS, 32'hff11_2233, data, error, aborted);
    if (core_only && !aborted && !error && ack_time > reset_asserted && reset_asserted > started
        && ack_cycle - core_reset_cycle > 4) begin
      fail($sformatf("a core-side access cut by a core reset is answered without reg_err on clk_reg edge %0d after the reset fell, at most 4 allowed",
                     ack_cycle - core_reset_cycle));
    end
    $display("access around the reset: error %0d aborted %0d, answered on clk_reg edge %0d after the reset fell",
             error, aborted, ack_cycle - core_reset_cycle);
  endtask

  // Resets at random points of the traffic, one of them inside a register
  // handshake, each followed by an access in the first register cycle after it
  task automatic reset_test(bit core, bit register);
    realtime core_length;
    realtime register_length;
    latency = 64;
    interleave = 1'b1;
    stall_mode = 1;
    power_up();

    // with other dividers, a register reset must restore PLL_CTRL
    if (register) begin
      disable_pll();
      reg_write_expect(PLL_CTRL, {21'b0, 2'd3, 7'd88, 1'b0, 1'b0}, 1'b0);
      reg_write_expect(PLL_CTRL, {21'b0, 2'd3, 7'd88, 1'b0, 1'b1}, 1'b0);
      core_reset_held = 1'b0;
      wait_core_ready();
      check_core_period(1.0 / 1.1);
    end

    for (int round = 0; round < 3; round++) begin
      configure_mixed();
      clear_counts();
      commit(4'hf);
      wait_core_cycles(random_range(200, 2500));
      core_length = 20.0;
      register_length = 20.0;
      if (core && register && round != 0) begin
        if (random_range(0, 1) == 1) begin
          core_length += random_range(0, 10000) / 1000.0;
        end else begin
          register_length += random_range(0, 10000) / 1000.0;
        end
      end

      if (round == 0) begin
        #(random_range(0, 5000) / 1000.0);
        reset_pulse(core, register, core_length, register_length);
      end else begin
        fork
          access_during_reset(!register, round == 2);
          begin
            @(posedge reg_req);
            #(random_range(0, 25000) / 1000.0);
            reset_pulse(core, register, core_length, register_length);
          end
        join
      end
      after_reset(register);
      wait_core_ready();
      reg_read_expect(EPOCH_STATUS, 32'h0, 32'h00ff_ffff);
      reg_read_expect(head_size_address(0), HEAD_SIZE_RESET, 32'hffff_ffff);
      reg_read_expect(background_address(1), BACKGROUND_RESET, 32'hffff_ffff);
    end

    // a full epoch after the last reset
    configure_mixed();
    clear_counts();
    commit(4'hf);
    wait_idle("after the resets");
    for (int head = 0; head < HEADS; head++) begin
      expect_sent(head, tile_count(head), 1);
    end
  endtask

  task automatic after_reset(bit register);
    logic [31:0] data;
    bit error;
    bit aborted;
    if (register) begin
      reg_read_expect(PLL_CTRL, PLL_CTRL_RESET, 32'hffff_ffff);
    end else begin
      reg_read_expect(PLL_STATUS, 32'h1, 32'h3);
    end
    reg_access(1'b0, EPOCH_STATUS, 32'b0, data, error, aborted);
    if (!error) begin
      fail("a core-side read right after a reset is answered before core_ready");
    end
  endtask

  // Run

  initial begin
    model = new();
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("latency=%d", latency)) begin
    end
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5678;
    if (random_state == 32'b0) begin
      random_state = 32'h1;
    end
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
  end

  initial begin
    #0.1;

    // known values of the model
    if (crc32_text("123456789") != 32'hcbf4_3926) begin
      fail($sformatf("model CRC-32 of 123456789 is %h", crc32_text("123456789")));
    end
    if (crc32_fill(32'h0, 1024) != 32'hc71c_0011 || crc32_fill(32'h0000_00ff, 1024) != 32'h049e_a761) begin
      fail("model CRC-32 of a plain tile is wrong");
    end
    if (widen_rgb565(16'hf81f) != 32'hffff_00ff || widen_rgb565(16'h07e0) != 32'hff00_ff00) begin
      fail("model RGB565 widening is wrong");
    end

    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "table": test_table();
      "stalls": test_stalls();
      "static": test_static();
      "reset_core": reset_test(1'b1, 1'b0);
      "reset_reg": reset_test(1'b0, 1'b1);
      "reset_both": reset_test(1'b1, 1'b1);
      "registers": test_registers();
      "formats": test_formats();
      "one_head": test_one_head();
      "commit": test_commit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle_cycles(10);
    if (!model.idle()) begin
      fail("transfers still due at the end");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
