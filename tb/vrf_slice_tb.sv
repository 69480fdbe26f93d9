module vrf_slice_tb;

  import vrf_slice_model_pkg::*;
  import vrf_slice_stimulus_pkg::*;

  localparam int SCAN_WIDTH = 10;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic cg_enable;
  real period_ns;

  // READ PORT
  logic rd_valid;
  logic [6:0] rd_row;
  logic [23:0] rd_swizzle;
  logic rd_bank_layout;

  // WRITE PORT
  logic wr_valid;
  logic [6:0] wr_row;
  logic [DATA_BITS-1:0] wr_data;
  logic [HALFWORDS-1:0] wr_mask;

  // RESPONSE
  wire rsp_valid;
  wire [DATA_BITS-1:0] rsp_data;

  // SCAN
  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire [SCAN_WIDTH-1:0] scan_out;

  vrf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .cg_enable(cg_enable),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .rd_swizzle(rd_swizzle),
    .rd_bank_layout(rd_bank_layout),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  vrf_slice_model model;
  vrf_slice_stimulus stimulus;
  string test_name;
  int seed;
  int watchdog_cycles;
  int power_up_cycles;
  int initial_reset_cycles;

  int edge_number;          // the edge that the current cycle leads to
  bit checks_active;
  int failures;
  int responses_seen;
  int idle_cycles;
  event cycle_done;

  // CLOCK
  initial begin
    real clock_period_ns;
    real low_ns;
    real high_ns;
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
  // Runs in the cycle before the edge, so it sees what the consumer samples at that edge.
  function automatic void observe();
    response_t expected;
    bit [DATA_BITS-1:0] difference;

    if (!checks_active) begin
      return;
    end

    if ($isunknown(rsp_valid)) begin
      fail("rsp_valid unknown");
      return;
    end

    if (model.responses.size() > 0 && model.responses[0].due_edge < edge_number) begin
      fail($sformatf("response for the read sampled at edge %0d never came", model.responses[0].sample_edge));
      void'(model.responses.pop_front());
    end

    if (rsp_valid === 1'b1) begin
      responses_seen++;
      if (model.responses.size() == 0) begin
        fail("rsp_valid with no read outstanding");
      end else if (model.responses[0].due_edge != edge_number) begin
        fail($sformatf("rsp_valid early: the oldest read, sampled at edge %0d, is due at edge %0d",
                       model.responses[0].sample_edge, model.responses[0].due_edge));
      end else begin
        expected = model.responses.pop_front();
        difference = (rsp_data ^ expected.data) & expected.known;
        if ($isunknown(rsp_data & expected.known) || difference !== '0) begin
          for (int halfword = 0; halfword < HALFWORDS; halfword++) begin
            if (expected.known[16*halfword] && rsp_data[16*halfword +: 16] !== expected.data[16*halfword +: 16]) begin
              fail($sformatf("read of row %0d sampled at edge %0d (swizzle %h, bank layout %0d): halfword %0d is %h, expected %h",
                             expected.row, expected.sample_edge, expected.swizzle, expected.bank_layout,
                             halfword, rsp_data[16*halfword +: 16], expected.data[16*halfword +: 16]));
              break;
            end
          end
        end
      end
    end else if (model.responses.size() > 0 && model.responses[0].due_edge == edge_number) begin
      fail($sformatf("no rsp_valid for the read of row %0d sampled at edge %0d",
                     model.responses[0].row, model.responses[0].sample_edge));
      void'(model.responses.pop_front());
    end
  endfunction

  // ONE CYCLE
  // Called in the cycle before each edge: checks what that edge samples, then drives the inputs
  // for it. Inputs that no valid covers carry random values. An empty queue gives idle cycles.
  function automatic void cycle();
    cycle_t next;

    edge_number++;
    observe();

    if (stimulus.busy()) begin
      next = stimulus.queue.pop_front();
    end else begin
      next.read = stimulus.no_read();
      next.write = stimulus.no_write();
      next.reset_level = 1;
      next.gate_level = stimulus.gate_level;
    end

    rst_n = next.reset_level;
    cg_enable = next.gate_level;
    scan_in = SCAN_WIDTH'($urandom());

    rd_valid = next.read.valid;
    rd_row = next.read.valid ? next.read.row : 7'($urandom());
    rd_swizzle = next.read.valid ? next.read.swizzle : 24'($urandom());
    rd_bank_layout = next.read.valid ? next.read.bank_layout : 1'($urandom());

    wr_valid = next.write.valid;
    wr_row = next.write.valid ? next.write.row : 7'($urandom());
    wr_data = next.write.valid ? next.write.data : stimulus.random_data();
    wr_mask = next.write.valid ? next.write.mask : stimulus.random_mask(50);

    model.sample(edge_number, next.reset_level, next.read, next.write);
    if (!next.read.valid && !next.write.valid) begin
      idle_cycles++;
    end

    // outputs are judged from the first edge after a reset edge on
    if (!next.reset_level) begin
      checks_active = 1;
    end
  endfunction

  // DRIVER
  task automatic driver();
    forever begin
      @(negedge clk);
      cycle();
      -> cycle_done;
    end
  endtask

  task automatic run();
    while (stimulus.busy()) begin
      @(cycle_done);
    end
  endtask

  // TRAFFIC TEST
  // One read and one masked write in every cycle.
  function automatic void test_traffic();
    stimulus.fill_memory();
    for (int cycle = 0; cycle < 2000; cycle++) begin
      stimulus.push(stimulus.random_read(), stimulus.random_write());
    end
    stimulus.push_idle(RESPONSE_DELAY + 1);
    stimulus.check_all_rows(0, 0);
    stimulus.check_all_rows(1, 0);
  endfunction

  // HAZARDS TEST
  function automatic void test_hazards();
    int row;
    int other_row;
    int rows [3];
    write_t between;

    stimulus.fill_memory();

    // read 0 to 5 cycles after a partial write, with the cycles between idle, writing other rows
    // or writing the same row again
    for (int round = 0; round < 6; round++) begin
      for (int distance = 0; distance <= 5; distance++) begin
        row = $urandom_range(ROWS - 1);
        other_row = (row + 1 + $urandom_range(ROWS - 2)) % ROWS;
        stimulus.push((distance == 0) ? stimulus.read_of(row, stimulus.random_swizzle(), 0) : stimulus.no_read(),
                      stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
        for (int cycle = 1; cycle <= distance; cycle++) begin
          case (round % 3)
            0: between = stimulus.no_write();
            1: between = stimulus.write_of((other_row + cycle) % ROWS, stimulus.random_data(), stimulus.pattern_mask());
            default: between = stimulus.write_of(row, stimulus.random_data(), stimulus.random_mask(25));
          endcase
          stimulus.push((cycle == distance) ? stimulus.read_of(row, stimulus.random_swizzle(), 1'(round / 3)) : stimulus.no_read(), between);
        end
        stimulus.push_idle(round % 3);
      end
    end

    // five back-to-back partial writes to one row, reads in every cycle around them
    for (int round = 0; round < 16; round++) begin
      row = $urandom_range(ROWS - 1);
      for (int cycle = 0; cycle < 10; cycle++) begin
        stimulus.push(stimulus.read_of(row, (cycle % 3 == 0) ? IDENTITY_SWIZZLE : stimulus.random_swizzle(), (cycle % 4 == 3)),
                      (cycle >= 1 && cycle <= 5) ? stimulus.write_of(row, stimulus.random_data(), stimulus.random_mask(15 + 10 * (round % 6))) : stimulus.no_write());
      end
      stimulus.push_idle(round % 4);
    end

    // read and write of one row in the same cycle, and of neighbouring rows
    for (int round = 0; round < 24; round++) begin
      row = $urandom_range(ROWS - 1);
      other_row = (row + 1) % ROWS;
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(other_row, stimulus.random_swizzle(), 0), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.write_of(other_row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(other_row, stimulus.random_swizzle(), 1), stimulus.write_of(other_row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(row, IDENTITY_SWIZZLE, 0), stimulus.no_write());
      stimulus.push_idle(round % 3);
    end

    // dense traffic on three rows
    for (int round = 0; round < 3; round++) begin
      rows[0] = $urandom_range(ROWS - 1);
      rows[1] = (rows[0] + 32) % ROWS;
      rows[2] = (rows[0] + 1 + $urandom_range(ROWS - 2)) % ROWS;
      for (int cycle = 0; cycle < 200; cycle++) begin
        stimulus.push(($urandom_range(99) < 85) ? stimulus.read_of(rows[$urandom_range(2)], stimulus.random_swizzle(), ($urandom_range(7) == 0)) : stimulus.no_read(),
                      ($urandom_range(99) < 85) ? stimulus.write_of(rows[$urandom_range(2)], stimulus.random_data(), stimulus.pattern_mask()) : stimulus.no_write());
      end
    end

    stimulus.push_idle(RESPONSE_DELAY + 1);
    stimulus.check_all_rows(0, 0);
  endfunction

  // SWIZZLE TEST
  function automatic void test_swizzle();
    int row;
    bit [23:0] swizzle;

    stimulus.fill_memory();

    // broadcast of each halfword, then of each component
    for (int source = 0; source < 8; source++) begin
      stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), {8{3'(source)}}, 0), stimulus.no_write());
    end
    for (int component = 0; component < 4; component++) begin
      for (int k = 0; k < 8; k++) begin
        swizzle[3*k +: 3] = 3'(2 * component + k % 2);
      end
      stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), swizzle, 0), stimulus.no_write());
    end

    // fixed orders: identity, reversed, halves swapped, components reversed
    stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), IDENTITY_SWIZZLE, 0), stimulus.no_write());
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(7 - k);
    end
    stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), swizzle, 0), stimulus.no_write());
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(k ^ 1);
    end
    stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), swizzle, 0), stimulus.no_write());
    for (int k = 0; k < 8; k++) begin
      swizzle[3*k +: 3] = 3'(2 * (3 - k / 2) + k % 2);
    end
    stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), swizzle, 0), stimulus.no_write());

    // each select in each position, then random selects and bank layout with selects to ignore
    for (int position = 0; position < 8; position++) begin
      for (int source = 0; source < 8; source++) begin
        swizzle = 24'($urandom());
        swizzle[3*position +: 3] = 3'(source);
        stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), swizzle, 0), stimulus.no_write());
      end
    end
    for (int round = 0; round < 200; round++) begin
      stimulus.push(stimulus.read_of($urandom_range(ROWS - 1), 24'($urandom()), (round % 4 == 3)), stimulus.no_write());
    end

    // swizzles and bank layout on data still in the merge buffer
    for (int round = 0; round < 40; round++) begin
      row = $urandom_range(ROWS - 1);
      stimulus.push(stimulus.read_of(row, 24'($urandom()), 0), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(row, 24'($urandom()), 1), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
      stimulus.push(stimulus.read_of(row, 24'($urandom()), 1), stimulus.no_write());
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
    end

    stimulus.push_idle(RESPONSE_DELAY + 1);
    stimulus.check_all_rows(1, 0);
    stimulus.check_all_rows(0, 0);
  endfunction

  // GATING TEST
  // The root clock gate may close whenever the slice is idle and cg_enable is set. Nothing of it
  // may show at the ports.
  function automatic void test_gating();
    int row;
    int other_row;

    stimulus.fill_memory();

    // single accesses after idle gaps of every length up to past the pipeline
    for (int gap = 0; gap <= 12; gap++) begin
      stimulus.gate_level = (gap % 4 != 3);
      row = $urandom_range(ROWS - 1);
      stimulus.push(stimulus.no_read(), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_idle(gap);
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
      stimulus.push_idle(gap);
      stimulus.push(stimulus.read_of(row, IDENTITY_SWIZZLE, 1), stimulus.write_of((row + 7) % ROWS, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.push_idle(gap);
      stimulus.window_check();
      stimulus.push_idle(gap + 4);
    end

    // cg_enable changes in the cycle of a transfer and in the cycles around it
    for (int round = 0; round < 40; round++) begin
      row = $urandom_range(ROWS - 1);
      other_row = (row + 1 + $urandom_range(ROWS - 2)) % ROWS;
      stimulus.gate_level = 1;
      stimulus.push_idle(6);
      stimulus.gate_level = 1'(round % 2);
      stimulus.push(stimulus.no_read(), stimulus.write_of(row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.gate_level = !stimulus.gate_level;
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
      stimulus.gate_level = 1;
      stimulus.push_idle($urandom_range(0, 3));
      stimulus.gate_level = 1'($urandom());
      stimulus.push(stimulus.read_of(other_row, stimulus.random_swizzle(), 1), stimulus.write_of(other_row, stimulus.random_data(), stimulus.pattern_mask()));
      stimulus.gate_level = 1;
      stimulus.push_idle($urandom_range(0, 5));
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
    end

    // sparse traffic with cg_enable drawn again in every cycle
    stimulus.gate_random = 1;
    for (int cycle = 0; cycle < 600; cycle++) begin
      stimulus.push(($urandom_range(99) < 20) ? stimulus.random_read() : stimulus.no_read(),
                    ($urandom_range(99) < 20) ? stimulus.random_write() : stimulus.no_write());
    end
    stimulus.gate_random = 0;

    // every row read back after long idle gaps, with the gate free to close
    stimulus.gate_level = 1;
    stimulus.push_idle(30);
    stimulus.check_all_rows(0, 5);
    stimulus.gate_level = 0;
    stimulus.push_idle(8);
    stimulus.check_all_rows(1, 1);
    stimulus.gate_level = 1;
  endfunction

  // RESET TEST
  // Traffic up to a reset of the given length. Each write of the burst goes to its own row and
  // each cycle reads a row written shortly before, so the rows read back afterwards tell exactly
  // which writes committed, and any response to a read in flight shows as a response with no
  // read outstanding.
  function automatic void reset_in_traffic(int burst, int gap, int length, bit carry, bit first_access);
    int rows [$];
    int first_row;
    int row;

    first_row = $urandom_range(ROWS - 1);
    for (int cycle = 0; cycle < burst; cycle++) begin
      row = (first_row + cycle) % ROWS;
      rows.push_back(row);
      stimulus.push((cycle > 0) ? stimulus.read_of(rows[$urandom_range(rows.size() - 1)], stimulus.random_swizzle(), 1'($urandom())) : stimulus.no_read(),
                    stimulus.write_of(row, stimulus.random_data(), (cycle % 3 == 0) ? '1 : stimulus.pattern_mask()));
    end
    stimulus.push_idle(gap);

    // the first reset cycle may carry transfers, which must be dropped
    stimulus.push_reset(length, carry ? stimulus.read_of(rows[$], stimulus.random_swizzle(), 0) : stimulus.no_read(),
                        carry ? stimulus.write_of(rows[$], stimulus.random_data(), '1) : stimulus.no_write());

    // an access in the first cycle after reset, then the rows of the burst
    row = (first_row + burst) % ROWS;
    if (first_access) begin
      stimulus.push(stimulus.read_of(rows[$], IDENTITY_SWIZZLE, 0), stimulus.write_of(row, stimulus.random_data(), stimulus.random_mask(50)));
      stimulus.push(stimulus.read_of(row, stimulus.random_swizzle(), 0), stimulus.no_write());
    end
    for (int index = rows.size() - 1; index >= 0; index--) begin
      stimulus.push(stimulus.read_of(rows[index], IDENTITY_SWIZZLE, 0), stimulus.no_write());
    end
    stimulus.window_check();
    stimulus.push_idle(RESPONSE_DELAY + 1);
  endfunction

  function automatic void test_reset();
    stimulus.fill_memory();

    // reset alone, with the gate free to close and with it held open
    for (int round = 0; round < 6; round++) begin
      stimulus.gate_level = (round != 2);
      stimulus.push_idle(8);
      stimulus.push_reset(1 + round % 4, stimulus.no_read(), stimulus.no_write());
      stimulus.push_idle(round % 3);
      stimulus.window_check();
      stimulus.push_idle(RESPONSE_DELAY + 1);
    end
    stimulus.gate_level = 1;

    // one-cycle resets at every position behind the last transfer, and each with transfers in
    // its first cycle
    for (int gap = 0; gap <= 6; gap++) begin
      reset_in_traffic(8, gap, 1, 0, 1'(gap % 2));
      reset_in_traffic(8, gap, 1, 1, 1);
    end

    // longer resets in mid-traffic, with the gate held open in some
    for (int round = 0; round < 8; round++) begin
      stimulus.gate_level = (round % 4 != 1);
      reset_in_traffic($urandom_range(4, 10), $urandom_range(0, 3), $urandom_range(2, 4), 1'(round % 2), 1'($urandom_range(1)));
    end
    stimulus.gate_level = 1;

    stimulus.push_idle(RESPONSE_DELAY + 1);
    stimulus.check_all_rows(0, 0);
  endfunction

  // RANDOM TEST
  // Random traffic in phases of their own density, cg_enable toggling, idle gaps and an
  // occasional reset, with every row read back after each quiet period.
  function automatic void test_random();
    int read_percent;
    int write_percent;

    stimulus.fill_memory();
    for (int phase = 0; phase < 5; phase++) begin
      read_percent = $urandom_range(10, 100);
      write_percent = $urandom_range(10, 100);
      stimulus.gate_random = (phase % 2 == 0);
      for (int cycle = 0; cycle < 400; cycle++) begin
        stimulus.push(($urandom_range(99) < read_percent) ? stimulus.random_read() : stimulus.no_read(),
                      ($urandom_range(99) < write_percent) ? stimulus.random_write() : stimulus.no_write());
        if ($urandom_range(49) == 0) begin
          stimulus.push_idle($urandom_range(1, 12));
        end
        if ($urandom_range(299) == 0) begin
          stimulus.push_reset($urandom_range(1, 3), ($urandom_range(1) == 0) ? stimulus.random_read() : stimulus.no_read(),
                              ($urandom_range(1) == 0) ? stimulus.random_write() : stimulus.no_write());
        end
      end
      stimulus.gate_random = 0;
      stimulus.gate_level = 1'($urandom());
      stimulus.push_idle($urandom_range(4, 20));
      stimulus.check_all_rows(1'(phase % 2), phase % 3);
    end
    stimulus.gate_level = 1;
  endfunction

  // MAIN
  initial begin
    rst_n = 1;
    cg_enable = 1;
    rd_valid = 0;
    rd_row = 0;
    rd_swizzle = 0;
    rd_bank_layout = 0;
    wr_valid = 0;
    wr_row = 0;
    wr_data = '0;
    wr_mask = '0;
    scan_en = 0;
    scan_in = '0;

    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no +period_ns");
      $finish;
    end

    test_name = "traffic";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    watchdog_cycles = 20000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    power_up_cycles = 6;
    void'($value$plusargs("power_up_cycles=%d", power_up_cycles));
    initial_reset_cycles = 1 + seed % 3;
    void'($value$plusargs("reset_cycles=%d", initial_reset_cycles));
    void'($urandom(seed));

    fork
      watchdog();
    join_none

    model = new();
    stimulus = new();
    stimulus.srandom(seed);
    edge_number = 0;
    checks_active = 0;
    failures = 0;
    responses_seen = 0;
    idle_cycles = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Power-up: the clock runs before reset with the inputs idle and the gate free to close, so
    // the slice may look idle with its state still random when reset comes.
    stimulus.push_idle(power_up_cycles);
    stimulus.push_reset(initial_reset_cycles, stimulus.no_read(), stimulus.no_write());

    case (test_name)
      "traffic": test_traffic();
      "hazards": test_hazards();
      "swizzle": test_swizzle();
      "gating": test_gating();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    stimulus.push_idle(RESPONSE_DELAY + 2);
    fork
      driver();
    join_none
    run();
    if (model.responses.size() != 0) begin
      fail($sformatf("%0d reads never answered", model.responses.size()));
    end

    $display("FIGURE cycles %0d", edge_number);
    $display("%0d reads, %0d writes, %0d responses, %0d resets, %0d reads and %0d writes lost in reset, %0d idle cycles",
             model.reads, model.writes, responses_seen, model.resets, model.dropped_reads, model.lost_writes, idle_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    end
    $finish;
  end

endmodule
