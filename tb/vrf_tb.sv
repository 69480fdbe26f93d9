module vrf_tb;

  import vrf_model_pkg::*;
  import vrf_stimulus_pkg::*;

  localparam int SCAN_WIDTH = 56;
  localparam int LATENCY = 7;
  localparam int ERROR_DELAY = 2;
  localparam int QUIET_OPEN = 32'h7FFFFFFF;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real period_ns;
  real low_ns;
  real high_ns;

  // REQUEST CHANNEL
  logic req_valid;
  wire req_ready;
  logic req_config;
  logic [1:0] req_warp;
  logic [4:0] req_reg;
  logic [23:0] req_swizzle;
  logic req_bank_layout;

  // WRITE-BACK CHANNEL
  logic wb_valid;
  wire wb_ready;
  logic [1:0] wb_warp;
  logic [4:0] wb_reg;
  logic [DATA_BITS-1:0] wb_data;
  logic [HALFWORDS-1:0] wb_mask;
  wire wb_error;

  // RESPONSE
  wire rsp_valid;
  wire [DATA_BITS-1:0] rsp_data;
  wire rsp_error;

  // SCAN
  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire [SCAN_WIDTH-1:0] scan_out;

  vrf dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_config(req_config),
    .req_warp(req_warp),
    .req_reg(req_reg),
    .req_swizzle(req_swizzle),
    .req_bank_layout(req_bank_layout),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_data(wb_data),
    .wb_mask(wb_mask),
    .wb_error(wb_error),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_error(rsp_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  vrf_model model;
  vrf_stimulus stimulus;
  string test_name;
  int seed;
  bit allow_holds;
  int hold_limit;
  int merge_depth;
  int watchdog_cycles;
  int initial_reset_cycles;
  int power_up_cycles;
  bit fixed_idle;                  // idle fields at fixed values, so that no random number is drawn

  int edge_number;                 // the edge that the current cycle leads to
  bit reset_level;                 // rst_n for the next edge
  bit previous_reset_level;        // rst_n sampled at the previous edge
  bit checks_active;
  int reset_edge;
  int quiet_first;                 // rsp_data and rsp_error are 0 at these sampling edges
  int quiet_last;
  int failures;
  event cycle_done;

  // STATISTICS
  int maximum_latency;
  int responses_seen;
  int error_pulses_seen;
  int refused_offers;
  bit measuring;
  int window_cycles;
  int window_reads;
  int window_writes;
  realtime window_start_ns;        // steady traffic, for the power window
  realtime window_end_ns;

  // CLOCK
  initial begin
    real clock_period_ns;
    clock_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    low_ns = $floor(clock_period_ns * 500.0) / 1000.0;
    high_ns = clock_period_ns - low_ns;
    clk = 0;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // WATCHDOG
  task automatic watchdog();
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
    $finish;
  endtask

  // FAILURES
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, edge_number, message);
    if (failures >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, failures);
      $finish;
    end
  endfunction

  // OUTPUT CHECKS
  // Runs in the cycle before the edge, so it sees what that edge samples. The model is in its
  // state after the previous edge.
  function automatic void observe();
    response_t expected;
    pulse_t pulse;
    bit expected_ready;
    int latency;
    int late;
    bit [DATA_BITS-1:0] difference;

    if (!checks_active) begin
      return;
    end

    if ($isunknown({req_ready, wb_ready, rsp_valid, rsp_error, wb_error})) begin
      fail($sformatf("control output unknown: req_ready %b wb_ready %b rsp_valid %b rsp_error %b wb_error %b",
                     req_ready, wb_ready, rsp_valid, rsp_error, wb_error));
    end

    // outputs cleared at R+1 until a transfer after the reset reaches them
    if (edge_number >= quiet_first && edge_number <= quiet_last && (rsp_data !== '0 || rsp_error !== 1'b0)) begin
      fail($sformatf("rsp_data or rsp_error not cleared after the reset at edge %0d (rsp_error %b)", reset_edge, rsp_error));
    end

    // readies
    expected_ready = previous_reset_level && model.ready();
    if (!previous_reset_level) begin
      if (req_ready !== 1'b0 || wb_ready !== 1'b0) begin
        fail($sformatf("ready high after an edge that sampled reset: req_ready %b wb_ready %b", req_ready, wb_ready));
      end
    end else if (!allow_holds && (req_ready !== expected_ready || wb_ready !== expected_ready)) begin
      fail($sformatf("req_ready %b wb_ready %b, expected %b", req_ready, wb_ready, expected_ready));
    end else if (req_ready !== wb_ready) begin
      fail($sformatf("req_ready %b and wb_ready %b differ", req_ready, wb_ready));
    end

    // responses
    if (rsp_valid === 1'b1) begin
      responses_seen++;
      if (model.responses.size() == 0) begin
        fail("response with no read outstanding");
      end else begin
        expected = model.responses.pop_front();
        latency = edge_number - expected.accept_edge;
        if (latency > maximum_latency) begin
          maximum_latency = latency;
        end
        if (allow_holds ? (latency < LATENCY) : (expected.issue_edge == NOT_ISSUED || edge_number != expected.issue_edge + LATENCY)) begin
          fail($sformatf("read accepted at edge %0d (issued at %0d) answered after %0d cycles",
                         expected.accept_edge, expected.issue_edge, latency));
        end
        if (rsp_error !== expected.error) begin
          fail($sformatf("read accepted at edge %0d (row %0d): rsp_error %b, expected %b",
                         expected.accept_edge, expected.row, rsp_error, expected.error));
        end
        difference = (rsp_data ^ expected.data) & expected.known;
        if (difference !== '0) begin
          for (int halfword = 0; halfword < HALFWORDS; halfword++) begin
            if (difference[16*halfword +: 16] !== 16'h0000) begin
              fail($sformatf("read accepted at edge %0d (row %0d, error %0d): halfword %0d (bit %0d) is %h, expected %h",
                             expected.accept_edge, expected.row, expected.error,
                             halfword, 16 * halfword, rsp_data[16*halfword +: 16], expected.data[16*halfword +: 16]));
              break;
            end
          end
        end
      end
    end else if (model.responses.size() > 0) begin
      expected = model.responses[0];
      late = allow_holds ? (edge_number >= expected.accept_edge + LATENCY + hold_limit)
                         : (expected.issue_edge != NOT_ISSUED && edge_number >= expected.issue_edge + LATENCY);
      if (late) begin
        fail($sformatf("no response at edge %0d for the read accepted at edge %0d (issued at %0d)",
                       edge_number, expected.accept_edge, expected.issue_edge));
        void'(model.responses.pop_front());
      end
    end

    // write errors
    if (wb_error === 1'b1) begin
      error_pulses_seen++;
      if (model.pulses.size() == 0) begin
        fail("wb_error with no dropped write");
      end else begin
        pulse = model.pulses.pop_front();
        if (allow_holds ? (edge_number < pulse.accept_edge + ERROR_DELAY)
                        : (pulse.issue_edge == NOT_ISSUED || edge_number != pulse.issue_edge + ERROR_DELAY)) begin
          fail($sformatf("wb_error for the write dropped at edge %0d (issued at %0d) sampled at edge %0d",
                         pulse.accept_edge, pulse.issue_edge, edge_number));
        end
      end
    end else if (model.pulses.size() > 0) begin
      pulse = model.pulses[0];
      late = allow_holds ? (edge_number >= pulse.accept_edge + ERROR_DELAY + hold_limit)
                         : (pulse.issue_edge != NOT_ISSUED && edge_number >= pulse.issue_edge + ERROR_DELAY);
      if (late) begin
        fail($sformatf("no wb_error at edge %0d for the write dropped at edge %0d (issued at %0d)",
                       edge_number, pulse.accept_edge, pulse.issue_edge));
        void'(model.pulses.pop_front());
      end
    end
  endfunction

  // ONE CYCLE
  // Called by the driver in the cycle before each edge, after the previous edge has settled.
  function automatic void cycle();
    request_t accepted_request;
    write_t accepted_write;
    request_item_t request_item;
    write_item_t write_item;
    bit request_offered;
    bit write_offered;

    edge_number++;
    observe();

    rst_n = reset_level;
    request_offered = 0;
    write_offered = 0;
    accepted_request = stimulus.idle_request();
    accepted_write = stimulus.idle_write();

    // request channel
    if (stimulus.request_queue.size() > 0) begin
      if (!stimulus.request_queue[0].transfer.valid) begin
        void'(stimulus.request_queue.pop_front());
      end else if (reset_level) begin
        request_offered = 1;
      end
    end
    req_valid = request_offered;
    if (request_offered) begin
      req_config = stimulus.request_queue[0].transfer.packet;
      req_warp = stimulus.request_queue[0].transfer.warp;
      req_reg = stimulus.request_queue[0].transfer.register_number;
      req_swizzle = stimulus.request_queue[0].transfer.swizzle;
      req_bank_layout = stimulus.request_queue[0].transfer.bank_layout;
    end else if (fixed_idle) begin
      req_config = 0;
      req_warp = 0;
      req_reg = 0;
      req_swizzle = 0;
      req_bank_layout = 0;
    end else begin
      req_config = 1'($urandom());
      req_warp = 2'($urandom());
      req_reg = 5'($urandom());
      req_swizzle = 24'($urandom());
      req_bank_layout = 1'($urandom());
    end

    // write-back channel
    if (stimulus.write_queue.size() > 0) begin
      if (!stimulus.write_queue[0].transfer.valid) begin
        void'(stimulus.write_queue.pop_front());
      end else if (reset_level) begin
        write_offered = 1;
      end
    end
    wb_valid = write_offered;
    if (write_offered) begin
      wb_warp = stimulus.write_queue[0].transfer.warp;
      wb_reg = stimulus.write_queue[0].transfer.register_number;
      wb_data = stimulus.write_queue[0].transfer.data;
      wb_mask = stimulus.write_queue[0].transfer.mask;
    end else if (fixed_idle) begin
      wb_warp = 0;
      wb_reg = 0;
      wb_mask = '0;
    end else begin
      wb_warp = 2'($urandom());
      wb_reg = 5'($urandom());
      wb_mask = stimulus.random_mask(50);
    end

    // acceptance at this edge
    if (request_offered) begin
      if (req_ready === 1'b1) begin
        request_item = stimulus.request_queue.pop_front();
        accepted_request = request_item.transfer;
      end else begin
        refused_offers++;
        if (stimulus.request_queue[0].withdraw) begin
          void'(stimulus.request_queue.pop_front());
        end
      end
    end
    if (write_offered) begin
      if (wb_ready === 1'b1) begin
        write_item = stimulus.write_queue.pop_front();
        accepted_write = write_item.transfer;
      end else begin
        refused_offers++;
        if (stimulus.write_queue[0].withdraw) begin
          void'(stimulus.write_queue.pop_front());
        end
      end
    end

    model.accept(edge_number, accepted_request, accepted_write);
    if ((accepted_request.valid || accepted_write.valid) && quiet_last == QUIET_OPEN) begin
      quiet_last = edge_number + LATENCY - 1;
    end

    if (measuring && request_offered && write_offered) begin
      window_cycles++;
      window_reads += accepted_request.valid;
      window_writes += accepted_write.valid;
    end

    // At the first edge that samples reset, whatever is in flight and not yet sampled is gone.
    if (!reset_level && previous_reset_level) begin
      reset_edge = edge_number;
      quiet_first = edge_number + 2;
      quiet_last = QUIET_OPEN;
      model.reset(edge_number);
      if (!checks_active) begin
        checks_active = 1;
      end
    end
    previous_reset_level = reset_level;
  endfunction

  // DRIVER
  task automatic driver();
    forever begin
      @(negedge clk);
      cycle();
      -> cycle_done;
    end
  endtask

  // The test process waits on the driver, so that only the driver holds the cycle's work.
  task automatic run();
    while (stimulus.busy()) begin
      @(cycle_done);
    end
  endtask

  task automatic idle(int cycles);
    stimulus.push_idle(cycles);
    run();
  endtask

  task automatic reset_for(int cycles);
    reset_level = 0;
    repeat (cycles) @(cycle_done);
    reset_level = 1;
  endtask

  // POWER-UP
  // The clock runs from power-up with rst_n high and the state as it came up, before the first
  // reset. A clock-gate packet lets every slice stop its clock, and the idle cycles after it let
  // the slices drain whatever their random state started, so each slice sits idle with its gate
  // closed and its merge state as it came up when reset arrives. Reset must still reach every
  // register, through the clock gates that it holds open (interface, Reset: every clock gate is
  // held open from R+1 to X). Nothing is judged before the first reset edge, and no random number
  // is drawn here, so the test after the reset sees the same stimulus as without this phase.
  task automatic power_up(int cycles);
    request_t gate_packet;
    gate_packet = stimulus.idle_request();
    gate_packet.valid = 1;
    gate_packet.packet = 1;
    gate_packet.register_number = {3'b000, OPCODE_GATE};
    gate_packet.swizzle = 24'h00000F;
    fixed_idle = 1;
    stimulus.push_cycle(gate_packet, stimulus.idle_write());
    stimulus.push_idle(cycles);
    run();
    fixed_idle = 0;
  endtask

  // COMMON SEQUENCES
  // Every row written in full, each read back in the same cycle
  task automatic fill_memory();
    for (int row = 0; row < ROWS; row++) begin
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 1'($urandom())), stimulus.write_row(row, (row % 2) ? stimulus.random_data() : stimulus.labelled_data(row), '1));
    end
    run();
  endtask

  // Reads every row through the reset table, in thread or bank layout
  task automatic check_all_rows(bit bank_layout);
    stimulus.restore_table();
    for (int row = 0; row < ROWS; row++) begin
      stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, bank_layout), stimulus.idle_write());
    end
    stimulus.push_idle(LATENCY + 2);
    run();
  endtask

  // WORKLOAD TEST
  // One read and one masked write every cycle, all legal.
  task automatic test_workload();
    int cycles;
    cycles = 2000;
    void'($value$plusargs("cycles=%d", cycles));
    fill_memory();

    for (int cycle = 0; cycle < 16; cycle++) begin
      stimulus.push_cycle(stimulus.random_read(32), stimulus.write_of(2'($urandom()), 5'($urandom()), stimulus.random_data(), stimulus.random_mask(50)));
    end
    run();

    measuring = 1;
    window_start_ns = $realtime;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus.push_cycle(stimulus.random_read(32), stimulus.write_of(2'($urandom()), 5'($urandom()), stimulus.random_data(), stimulus.random_mask(50)));
      if (cycle % 64 == 63) begin
        run();
      end
    end
    run();
    measuring = 0;
    window_end_ns = $realtime;

    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(0);

    if (window_cycles == 0) begin
      fail("no measurement window");
    end else begin
      $display("FIGURE reads_per_kcycle %0d", (window_reads * 1000) / window_cycles);
      $display("FIGURE writes_per_kcycle %0d", (window_writes * 1000) / window_cycles);
      $display("window of %0d cycles: %0d reads, %0d writes", window_cycles, window_reads, window_writes);
      $display("FIGURE steady_start_ns %0.3f", window_start_ns);
      $display("FIGURE steady_end_ns %0.3f", window_end_ns);
    end
  endtask

  // HAZARDS TEST
  task automatic test_hazards();
    int row;
    int other_row;
    int rows [3];
    bit [HALFWORDS-1:0] mask;

    fill_memory();

    // read 0 to 6 cycles after one partial write
    for (int round = 0; round < 4; round++) begin
      for (int distance = 0; distance <= 6; distance++) begin
        row = $urandom_range(ROWS - 1);
        mask = (round == 0) ? stimulus.random_mask(50) : stimulus.pattern_mask();
        stimulus.push_cycle((distance == 0) ? stimulus.read_row(row, stimulus.random_swizzle(), 0) : stimulus.idle_request(), stimulus.write_row(row, stimulus.random_data(), mask));
        for (int cycle = 1; cycle <= distance; cycle++) begin
          stimulus.push_cycle((cycle == distance) ? stimulus.read_row(row, stimulus.random_swizzle(), 0) : stimulus.idle_request(), stimulus.idle_write());
        end
        stimulus.push_idle(3);
      end
    end
    run();

    // five back-to-back partial writes to one row, reads in every cycle around them
    for (int round = 0; round < 16; round++) begin
      row = $urandom_range(ROWS - 1);
      for (int cycle = 0; cycle < 12; cycle++) begin
        stimulus.push_cycle(stimulus.read_row(row, (cycle % 3 == 0) ? IDENTITY_SWIZZLE : stimulus.random_swizzle(), (cycle % 5 == 4)),
                   (cycle >= 1 && cycle <= 5) ? stimulus.write_row(row, stimulus.random_data(), stimulus.random_mask(15 + 10 * round % 60)) : stimulus.idle_write());
      end
      stimulus.push_idle(round % 4);
    end
    run();

    // read and write of one row in the same cycle, and of neighbouring rows
    for (int round = 0; round < 24; round++) begin
      row = $urandom_range(ROWS - 1);
      other_row = (row + 1) % ROWS;
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(other_row, stimulus.random_swizzle(), 0), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.write_row(other_row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(other_row, stimulus.random_swizzle(), 1), stimulus.write_row(other_row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      stimulus.push_idle(round % 3);
    end
    run();

    // dense traffic on three rows
    for (int round = 0; round < 3; round++) begin
      rows[0] = $urandom_range(ROWS - 1);
      rows[1] = (rows[0] + 32) % ROWS;
      rows[2] = $urandom_range(ROWS - 1);
      for (int cycle = 0; cycle < 200; cycle++) begin
        stimulus.push_cycle(($urandom_range(99) < 85) ? stimulus.read_row(rows[$urandom_range(2)], stimulus.random_swizzle(), ($urandom_range(7) == 0)) : stimulus.idle_request(),
                   ($urandom_range(99) < 85) ? stimulus.write_row(rows[$urandom_range(2)], stimulus.random_data(), stimulus.pattern_mask()) : stimulus.idle_write());
      end
      run();
    end

    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(0);
  endtask

  // SWIZZLE TEST
  task automatic test_swizzle();
    int row;
    bit [23:0] swizzle;

    fill_memory();

    // broadcast of each halfword, then of each component
    for (int source = 0; source < 8; source++) begin
      stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), {8{3'(source)}}, 0), stimulus.idle_write());
    end
    for (int component = 0; component < 4; component++) begin
      for (int k = 0; k < 8; k++) begin
        swizzle[3*k +: 3] = 3'(2 * component + k % 2);
      end
      stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), swizzle, 0), stimulus.idle_write());
    end

    // fixed orders: identity, reversed, halves swapped, components reversed
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(7 - k);
    end
    stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), swizzle, 0), stimulus.idle_write());
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(k ^ 1);
    end
    stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), swizzle, 0), stimulus.idle_write());
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(2 * (3 - k / 2) + k % 2);
    end
    stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), swizzle, 0), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), IDENTITY_SWIZZLE, 0), stimulus.idle_write());

    // random selects, and bank layout with random selects that must be ignored
    for (int round = 0; round < 200; round++) begin
      stimulus.push_cycle(stimulus.read_row($urandom_range(ROWS - 1), 24'($urandom()), (round % 4 == 3)), stimulus.idle_write());
    end
    run();

    // swizzles and bank layout on data still in the merge buffer
    for (int round = 0; round < 40; round++) begin
      row = $urandom_range(ROWS - 1);
      stimulus.push_cycle(stimulus.read_row(row, 24'($urandom()), 0), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(row, 24'($urandom()), 1), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row(row, 24'($urandom()), 1), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.idle_write());
    end
    run();

    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(1);
    check_all_rows(0);
  endtask

  // ERRORS TEST
  // Warp 0 holds rows 0 to 7, and warp 3 is placed over rows 8 to 39 so that a dropped write of
  // warp 0 that leaked would show there. Warp 1 at base 100 runs past row 127 from register 28 on,
  // where a leak would wrap to rows 0 to 3. Warp 2 has no registers.
  task automatic configure_errors();
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 0, 24'd63), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_of(0, 31, IDENTITY_SWIZZLE, 0), stimulus.write_of(0, 31, stimulus.random_data(), stimulus.random_mask(50)));
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 0, 24'd8), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 1, 24'd100), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 1, 24'd40), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 2, 24'd0), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 2, 24'd64), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 3, 24'd8), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 3, 24'd33), stimulus.idle_write());
  endtask

  task automatic test_errors();
    fill_memory();
    configure_errors();
    run();

    // boundaries
    stimulus.push_cycle(stimulus.read_of(0, 7, stimulus.random_swizzle(), 0), stimulus.write_of(0, 7, stimulus.random_data(), stimulus.pattern_mask()));
    stimulus.push_cycle(stimulus.read_of(0, 8, stimulus.random_swizzle(), 0), stimulus.write_of(0, 8, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.read_of(1, 27, stimulus.random_swizzle(), 0), stimulus.write_of(1, 27, stimulus.random_data(), stimulus.pattern_mask()));
    stimulus.push_cycle(stimulus.read_of(1, 28, stimulus.random_swizzle(), 1), stimulus.write_of(1, 28, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.read_of(2, 0, stimulus.random_swizzle(), 0), stimulus.write_of(2, 0, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.read_of(3, 31, stimulus.random_swizzle(), 0), stimulus.write_of(3, 31, stimulus.random_data(), stimulus.pattern_mask()));
    stimulus.push_idle(LATENCY + 2);

    // dropped writes back to back, between legal ones
    for (int round = 0; round < 8; round++) begin
      stimulus.push_cycle(stimulus.read_of(3, 5'($urandom_range(31)), stimulus.random_swizzle(), 0), stimulus.write_of(0, 5'($urandom_range(8, 31)), stimulus.random_data(), '1));
      stimulus.push_cycle(stimulus.read_of(0, 5'($urandom_range(31)), stimulus.random_swizzle(), 0), stimulus.write_of(1, 5'($urandom_range(28, 31)), stimulus.random_data(), '1));
      stimulus.push_cycle(stimulus.read_of(2, 5'($urandom_range(31)), stimulus.random_swizzle(), 0), stimulus.write_of(3, 5'($urandom_range(31)), stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(2, 5'($urandom_range(31)), stimulus.random_data(), '1));
      stimulus.push_idle(round % 4);
    end
    run();

    // dropped write and a legal read of the row it names, in the same cycle and after
    for (int round = 0; round < 16; round++) begin
      int register_number;
      register_number = $urandom_range(8, 31);
      stimulus.push_cycle(stimulus.read_of(3, 5'(register_number - 8), stimulus.random_swizzle(), 0), stimulus.write_of(0, 5'(register_number), stimulus.random_data(), '1));
      stimulus.push_cycle(stimulus.read_of(3, 5'(register_number - 8), stimulus.random_swizzle(), 0), stimulus.idle_write());
      stimulus.push_cycle(stimulus.idle_request(), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_of(3, 5'(register_number - 8), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    end
    run();

    // mixed traffic
    for (int cycle = 0; cycle < 600; cycle++) begin
      stimulus.push_cycle(($urandom_range(99) < 80) ? stimulus.random_read(32) : stimulus.idle_request(),
                 ($urandom_range(99) < 80) ? stimulus.random_write(32) : stimulus.idle_write());
    end
    run();

    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(0);
  endtask

  // CONFIG TEST
  task automatic test_config();
    bit [HALFWORDS-1:0] mask;
    int row;
    int value;
    bit [1:0] warp;

    fill_memory();

    // base change behind a write in flight, so the read goes to the new row
    stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(0, 3, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 0, 24'd64), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_of(0, 3, IDENTITY_SWIZZLE, 0), stimulus.idle_write());

    // a write in the same cycle as a packet uses the old table
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 0, 24'd0), stimulus.write_of(0, 5, stimulus.random_data(), stimulus.pattern_mask()));
    stimulus.push_cycle(stimulus.read_of(0, 5, IDENTITY_SWIZZLE, 0), stimulus.write_of(0, 5, stimulus.random_data(), stimulus.random_mask(50)));
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 0, 24'd64), stimulus.write_of(0, 5, stimulus.random_data(), stimulus.random_mask(50)));
    stimulus.push_cycle(stimulus.read_of(0, 5, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_of(0, 3, IDENTITY_SWIZZLE, 0), stimulus.idle_write());

    // count change behind writes in flight
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 1, 24'd4), stimulus.write_of(1, 6, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.read_of(1, 6, IDENTITY_SWIZZLE, 0), stimulus.write_of(1, 6, stimulus.random_data(), '1));
    stimulus.push_cycle(stimulus.read_of(1, 3, IDENTITY_SWIZZLE, 0), stimulus.write_of(1, 3, stimulus.random_data(), stimulus.pattern_mask()));
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 1, 24'd32), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_of(1, 6, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    stimulus.push_idle(LATENCY + 2);
    run();

    // warps 1 and 2 over the same rows two registers apart, partial writes through both
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 2, 24'd34), stimulus.idle_write());
    for (int cycle = 0; cycle < 120; cycle++) begin
      warp = 2'(1 + $urandom_range(1));
      stimulus.push_cycle(stimulus.read_of(2'(1 + $urandom_range(1)), 5'($urandom_range(2, 8)), stimulus.random_swizzle(), ($urandom_range(7) == 0)),
                 stimulus.write_of(warp, 5'((warp == 1) ? $urandom_range(2, 8) : $urandom_range(0, 6)), stimulus.random_data(), stimulus.pattern_mask()));
    end
    run();

    // packets in every spare request slot, moving bases and counts under write traffic
    for (int cycle = 0; cycle < 900; cycle++) begin
      request_t request;
      if ($urandom_range(99) < 20) begin
        case ($urandom_range(5))
          0, 1: begin
            case ($urandom_range(7))
              0: value = 0;
              1: value = 8;
              2: value = 32;
              3: value = 60;
              4: value = 96;
              5: value = 100;
              6: value = 120;
              default: value = 127;
            endcase
            request = stimulus.packet_of(OPCODE_BASE, 2'($urandom()), 24'(value));
          end
          2, 3: begin
            case ($urandom_range(7))
              0: value = 0;
              1: value = 1;
              2: value = 4;
              3: value = 16;
              4: value = 31;
              5: value = 33;
              6: value = 63;
              default: value = 32;
            endcase
            request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(value));
          end
          4: request = stimulus.packet_of(OPCODE_GATE, 2'($urandom()), 24'($urandom()));
          default: request = stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom()));
        endcase
      end else if ($urandom_range(99) < 85) begin
        request = stimulus.random_read(32);
      end else begin
        request = stimulus.idle_request();
      end
      stimulus.push_cycle(request, ($urandom_range(99) < 75) ? stimulus.random_write(32) : stimulus.idle_write());
      if (cycle % 150 == 149) begin
        stimulus.push_idle($urandom_range(12, 24));
      end
    end
    run();
    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(0);

    // the last write before a quiet table change is never issued again
    for (int round = 0; round < 8; round++) begin
      int register_number;
      warp = 2'($urandom());
      register_number = $urandom_range(4, 31);
      if (round % 2 == 0) begin
        stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(warp, 5'(register_number), stimulus.random_data(), stimulus.pattern_mask()));
        stimulus.push_idle(4);
        stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, warp, 24'((32 * warp + 40 + 8 * round) % 96)), stimulus.idle_write());
        stimulus.push_idle(6);
        stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, warp, 24'(register_number)), stimulus.idle_write());
        stimulus.push_idle(6);
        stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, warp, 24'd32), stimulus.idle_write());
        stimulus.push_idle(4);
        stimulus.push_cycle(stimulus.read_of(warp, 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
        stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, warp, 24'(32 * warp)), stimulus.idle_write());
        stimulus.push_cycle(stimulus.read_of(warp, 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      end else begin
        stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, warp, 24'd4), stimulus.idle_write());
        stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(warp, 5'(register_number), stimulus.random_data(), '1));
        stimulus.push_idle(4);
        stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, warp, 24'd32), stimulus.idle_write());
        stimulus.push_idle(6);
        stimulus.push_cycle(stimulus.read_of(warp, 5'(register_number), IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      end
      stimulus.push_idle(LATENCY + 2);
    end
    run();

    // clock-gate enables: idle long enough for the gates to close, then single accesses
    for (int round = 0; round < 8; round++) begin
      stimulus.push_cycle(stimulus.packet_of(OPCODE_GATE, 2'($urandom()), (round < 2) ? 24'(round == 0 ? 4'hF : 4'h0) : 24'($urandom())), stimulus.idle_write());
      stimulus.push_idle(12);
      row = $urandom_range(ROWS - 1);
      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_idle(10);
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.idle_write());
      stimulus.push_idle(10);
      stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, 1), stimulus.write_row((row + 5) % ROWS, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.idle_request(), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row((row + 5) % ROWS, stimulus.random_swizzle(), 0), stimulus.idle_write());
      stimulus.push_cycle(stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom())), stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.idle_write());
      stimulus.push_idle(12);
    end
    run();
    check_all_rows(0);
  endtask

  // RESET TEST
  // Traffic up to a reset of the given length. Each write in the burst goes to its own row,
  // so the rows read back afterwards tell exactly which writes committed. The transfers offered
  // in the cycle in which reset ends are held or withdrawn.
  task automatic reset_in_traffic(int burst, int gap, int length, bit withdraw, bit with_packets);
    int rows [$];
    int first_row;
    int shared_row;
    int row;

    first_row = $urandom_range(ROWS - 1);
    shared_row = (first_row + 64) % ROWS;
    for (int cycle = 0; cycle < burst; cycle++) begin
      request_t request;
      write_t write;
      row = (first_row + cycle) % ROWS;
      rows.push_back(row);
      case (cycle % 4)
        0: write = stimulus.write_row(row, stimulus.random_data(), '1);
        1: write = stimulus.write_row(shared_row, stimulus.random_data(), stimulus.random_mask(30));
        2: write = stimulus.write_row(row, stimulus.random_data(), stimulus.pattern_mask());
        default: write = stimulus.write_of(2'($urandom()), 5'($urandom()), stimulus.random_data(), stimulus.random_mask(60));
      endcase
      if (with_packets && cycle >= burst - 3) begin
        request = stimulus.packet_of(2'($urandom_range(2)), 2'($urandom()), 24'($urandom()));
      end else begin
        request = stimulus.read_row((cycle % 2) ? shared_row : $urandom_range(ROWS - 1), stimulus.random_swizzle(), 0);
      end
      stimulus.push_cycle(request, write);
    end
    if (with_packets) begin
      stimulus.push_cycle(stimulus.idle_request(), stimulus.write_of(0, 5'($urandom()), stimulus.random_data(), '1));
      stimulus.push_cycle(stimulus.idle_request(), stimulus.idle_write());
      stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 0, 24'd0), stimulus.write_of(0, 5'($urandom()), stimulus.random_data(), '1));
    end
    run();
    if (gap > 0) begin
      idle(gap);
    end

    reset_for(length);

    // offered in the cycle in which rst_n rises
    row = $urandom_range(ROWS - 1);
    if (withdraw) begin
      stimulus.push_withdrawn_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.write_row(row, stimulus.random_data(), '1));
    end else begin
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.write_row(row, stimulus.random_data(), stimulus.random_mask(50)));
    end

    // at once, the rows of the writes lost in the reset, and the row offered
    stimulus.push_cycle(stimulus.read_row(shared_row, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    for (int index = rows.size() - 1; index >= 0 && index >= rows.size() - 6; index--) begin
      stimulus.push_cycle(stimulus.read_row(rows[index], IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    end
    stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    rows.push_back(row);
    stimulus.push_idle(LATENCY + 2);
    run();

    // every row, for lost writes that came back
    check_all_rows(withdraw);
  endtask

  task automatic test_reset();
    fill_memory();

    // reset alone, after a table change and with the gates free to close
    stimulus.push_cycle(stimulus.packet_of(OPCODE_BASE, 0, 24'd64), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 3, 24'd2), stimulus.idle_write());
    stimulus.push_cycle(stimulus.packet_of(OPCODE_GATE, 0, 24'hF), stimulus.idle_write());
    stimulus.push_idle(16);
    run();
    reset_for(5);
    idle(12);
    for (int row = 0; row < ROWS; row += 3) begin
      stimulus.push_cycle(stimulus.read_row(row, IDENTITY_SWIZZLE, 0), stimulus.idle_write());
    end
    run();

    // Merge entries are left by committed writes while the slices sleep, and then the design is
    // reset alone. The first reads and writes of those rows after it must not see the old entries.
    for (int round = 0; round < 4; round++) begin
      int rows [4];
      for (int index = 0; index < 4; index++) begin
        rows[index] = $urandom_range(ROWS - 1);
      end
      for (int index = 0; index < 8; index++) begin
        stimulus.push_cycle(stimulus.idle_request(), stimulus.write_row(rows[index % 4], stimulus.random_data(), stimulus.random_mask(60)));
      end
      stimulus.push_idle(20);
      run();
      reset_for(1 + round);
      stimulus.push_cycle(stimulus.read_row(rows[0], IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row(rows[1], IDENTITY_SWIZZLE, 0), stimulus.write_row(rows[2], stimulus.random_data(), stimulus.random_mask(40)));
      stimulus.push_cycle(stimulus.read_row(rows[2], IDENTITY_SWIZZLE, 0), stimulus.write_row(rows[3], stimulus.random_data(), stimulus.random_mask(40)));
      stimulus.push_cycle(stimulus.read_row(rows[3], IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row(rows[2], IDENTITY_SWIZZLE, 1), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_row(rows[3], IDENTITY_SWIZZLE, 0), stimulus.idle_write());
      stimulus.push_idle(LATENCY + 2);
      run();
    end

    // one-cycle resets at every position behind the last write
    for (int gap = 0; gap <= 8; gap++) begin
      reset_in_traffic(10, gap, 1, gap % 2, 0);
    end

    // longer resets in mid-traffic
    for (int round = 0; round < 6; round++) begin
      reset_in_traffic($urandom_range(8, 14), $urandom_range(0, 2), $urandom_range(2, 4), round % 2, (round % 3 == 2));
    end

    // dropped writes up to the reset edge, which pulse at R-2 and earlier but not at R-1
    for (int gap = 0; gap < 3; gap++) begin
      stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 2, 24'd0), stimulus.idle_write());
      for (int cycle = 0; cycle < 3; cycle++) begin
        stimulus.push_cycle(stimulus.read_of(2, 5'(cycle), IDENTITY_SWIZZLE, 0), stimulus.write_of(2, 5'(cycle), stimulus.random_data(), '1));
      end
      run();
      if (gap > 0) begin
        idle(gap);
      end
      reset_for(1 + gap);
      idle(LATENCY + 2);
    end

    // one-cycle resets with packets and dropped writes in flight
    for (int round = 0; round < 3; round++) begin
      stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 2, 24'd1), stimulus.idle_write());
      stimulus.push_cycle(stimulus.read_of(2, 3, stimulus.random_swizzle(), 0), stimulus.write_of(2, 3, stimulus.random_data(), '1));
      stimulus.push_cycle(stimulus.read_of(2, 0, stimulus.random_swizzle(), 0), stimulus.write_of(2, 5, stimulus.random_data(), '1));
      run();
      reset_in_traffic(6, round, 1, 0, 1);
    end

    stimulus.push_idle(LATENCY + 2);
    run();
    check_all_rows(0);
  endtask

  // RANDOM TEST
  // Random valids and idle gaps on both channels, packets among the reads, and a full read-back
  // after each quiet period.
  task automatic test_random();
    int read_percent;
    int write_percent;
    int packet_percent;
    int value;
    request_t request;
    request_item_t request_item;
    write_item_t write_item;

    fill_memory();
    for (int phase = 0; phase < 5; phase++) begin
      read_percent = $urandom_range(20, 100);
      write_percent = $urandom_range(20, 100);
      packet_percent = $urandom_range(0, 8);

      // the channels are queued apart so that their gaps fall independently
      for (int cycle = 0; cycle < 400; cycle++) begin
        if ($urandom_range(99) < packet_percent) begin
          case ($urandom_range(3))
            0: begin
              value = (($urandom_range(3) == 0) ? $urandom_range(127) : 32 * $urandom_range(3));
              request = stimulus.packet_of(OPCODE_BASE, 2'($urandom()), 24'(value));
            end
            1: request = stimulus.packet_of(OPCODE_COUNT, 2'($urandom()), 24'(($urandom_range(3) == 0) ? $urandom_range(63) : 32));
            2: request = stimulus.packet_of(OPCODE_GATE, 2'($urandom()), 24'($urandom()));
            default: request = stimulus.packet_of(OPCODE_NONE, 2'($urandom()), 24'($urandom()));
          endcase
        end else if ($urandom_range(99) < read_percent) begin
          request = stimulus.random_read(32);
        end else begin
          request = stimulus.idle_request();
        end
        request_item.transfer = request;
        request_item.withdraw = 0;
        stimulus.request_queue.push_back(request_item);
        if ($urandom_range(49) == 0) begin
          for (int gap = $urandom_range(1, 12); gap > 0; gap--) begin
            request_item.transfer = stimulus.idle_request();
            stimulus.request_queue.push_back(request_item);
          end
        end

        write_item.transfer = ($urandom_range(99) < write_percent) ? stimulus.random_write(32) : stimulus.idle_write();
        write_item.withdraw = 0;
        stimulus.write_queue.push_back(write_item);
        if ($urandom_range(49) == 0) begin
          for (int gap = $urandom_range(1, 12); gap > 0; gap--) begin
            write_item.transfer = stimulus.idle_write();
            stimulus.write_queue.push_back(write_item);
          end
        end
      end
      run();

      // quiet, then every row read back
      idle($urandom_range(10, 30));
      check_all_rows(phase % 2);
    end
  endtask

  // X RESET TEST
  // Short run for the four-state simulation, in which every control output must be known from
  // the edge after reset on.
  task automatic test_x_reset();
    idle(10);
    for (int row = 0; row < 8; row++) begin
      stimulus.push_cycle(stimulus.read_row(row + 8, stimulus.random_swizzle(), 0), stimulus.write_row(row, stimulus.random_data(), '1));
    end
    for (int row = 0; row < 8; row++) begin
      stimulus.push_cycle(stimulus.read_row(row, stimulus.random_swizzle(), 0), stimulus.write_of(2'($urandom()), 5'($urandom()), stimulus.random_data(), '1));
    end
    stimulus.push_cycle(stimulus.packet_of(OPCODE_COUNT, 0, 24'd0), stimulus.idle_write());
    stimulus.push_cycle(stimulus.read_of(0, 0, IDENTITY_SWIZZLE, 0), stimulus.write_of(0, 0, stimulus.random_data(), '1));
    stimulus.push_idle(LATENCY + 2);
    run();
  endtask

  // MAIN
  initial begin
    rst_n = 0;
    req_valid = 0;
    req_config = 0;
    req_warp = 0;
    req_reg = 0;
    req_swizzle = 0;
    req_bank_layout = 0;
    wb_valid = 0;
    wb_warp = 0;
    wb_reg = 0;
    wb_data = '0;
    wb_mask = '0;
    scan_en = 0;
    scan_in = '0;

    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no +period_ns");
      $finish;
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    allow_holds = $test$plusargs("allow_holds");
    hold_limit = 6;
    void'($value$plusargs("hold_limit=%d", hold_limit));
    watchdog_cycles = 20000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    initial_reset_cycles = 3;
    void'($value$plusargs("reset_cycles=%d", initial_reset_cycles));
    // The workload keeps its timeline, which the power window and the recorded figures count on.
    power_up_cycles = (test_name == "workload" || test_name == "x_reset") ? 0 : 12;
    void'($value$plusargs("power_up_cycles=%d", power_up_cycles));
    fixed_idle = 0;
    void'($urandom(seed));

    fork
      watchdog();
    join_none

    merge_depth = 4;
    void'($value$plusargs("merge_depth=%d", merge_depth));
    model = new(merge_depth);
    stimulus = new();
    stimulus.srandom(seed);
    edge_number = 0;
    previous_reset_level = 1;
    checks_active = 0;
    quiet_first = 0;
    quiet_last = -1;
    failures = 0;
    maximum_latency = 0;
    responses_seen = 0;
    error_pulses_seen = 0;
    refused_offers = 0;
    measuring = 0;
    window_cycles = 0;
    window_reads = 0;
    window_writes = 0;
    $display("test %s seed %0d period %0.3f ns merge depth %0d", test_name, seed, period_ns, merge_depth);
    if (allow_holds) begin
      $display("holds allowed, up to %0d cycles", hold_limit);
    end
    if (power_up_cycles > 0 && initial_reset_cycles > 0) begin
      $display("power-up of %0d cycles before the first reset", power_up_cycles + 1);
    end

    // first reset, after the power-up phase if there is one, or without a reset the outputs are
    // judged from edge 4 on
    reset_level = (initial_reset_cycles == 0 || power_up_cycles > 0);
    rst_n = reset_level;
    fork
      driver();
    join_none
    if (initial_reset_cycles > 0) begin
      if (power_up_cycles > 0) begin
        power_up(power_up_cycles);
      end
      reset_for(initial_reset_cycles);
    end else begin
      repeat (3) @(cycle_done);
      checks_active = 1;
    end

    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "swizzle": test_swizzle();
      "errors": test_errors();
      "config": test_config();
      "reset": test_reset();
      "random": test_random();
      "x_reset": test_x_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    stimulus.push_idle(LATENCY + hold_limit + 2);
    run();
    if (model.responses.size() != 0) begin
      fail($sformatf("%0d reads never answered", model.responses.size()));
    end
    if (model.pulses.size() != 0) begin
      fail($sformatf("%0d dropped writes never signalled", model.pulses.size()));
    end

    if (test_name == "workload") begin
      $display("FIGURE read_latency_cycles %0d", maximum_latency);
    end
    $display("FIGURE cycles %0d", edge_number);
    $display("%0d reads (%0d errors), %0d writes (%0d dropped), %0d packets, %0d responses, %0d wb_error pulses, %0d refused offers, latency up to %0d",
             model.reads, model.read_errors, model.writes, model.write_errors, model.packets,
             responses_seen, error_pulses_seen, refused_offers, maximum_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    end
    $finish;
  end


endmodule
