module vrf_slice_scan_tb;

  import vrf_scan_pkg::*;

  localparam int CHAINS = 10;

  // PORTS
  logic clk;
  logic rst_n;
  logic cg_enable;
  logic rd_valid;
  logic [6:0] rd_row;
  logic [23:0] rd_swizzle;
  logic rd_bank_layout;
  logic wr_valid;
  logic [6:0] wr_row;
  logic [511:0] wr_data;
  logic [31:0] wr_mask;
  wire rsp_valid;
  wire [511:0] rsp_data;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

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

  scan_chain chains [$];
  scan_chain chain;
  real period_ns;
  string chain_file;
  bit from_unknown;
  int seed;
  int lengths [$];
  int edges;
  int failed;

  // CLOCK
  // The shift clock, 10 ns unless +period_ns says otherwise
  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // FUNCTIONAL INPUTS
  // Random in every cycle: with scan_en high no flop may take them.
  function automatic void scramble_inputs();
    rst_n = 1'($urandom());
    cg_enable = 1'($urandom());
    rd_valid = 1'($urandom());
    rd_row = 7'($urandom());
    rd_swizzle = 24'($urandom());
    rd_bank_layout = 1'($urandom());
    wr_valid = 1'($urandom());
    wr_row = 7'($urandom());
    for (int word = 0; word < 16; word++) begin
      wr_data[32*word +: 32] = $urandom();
    end
    wr_mask = $urandom();
  endfunction

  initial begin
    // Unknown until the shift begins, so that a four-state run sees no known bit arrive early.
    scan_en = 1;
    scan_in = 'x;
    failed = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    from_unknown = $test$plusargs("from_unknown");
    scramble_inputs();

    // CHAINS
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $fatal(1);
    end
    read_chain_file(chain_file, lengths);
    if (lengths.size() != CHAINS) begin
      $display("SCAN FAIL %s gives %0d chains, the slice has %0d", chain_file, lengths.size(), CHAINS);
      $fatal(1);
    end
    edges = 0;
    for (int index = 0; index < CHAINS; index++) begin
      chain = new($sformatf("chain %0d", index), index, lengths[index]);
      chains.push_back(chain);
      if (2 * lengths[index] + 4 > edges) begin
        edges = 2 * lengths[index] + 4;
      end
    end
    $display("slice: %0d chains from %s, %0d shift edges at %0.1f ns", CHAINS, chain_file, edges, period_ns);

    // SHIFT
    @(negedge clk);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      foreach (chains[index]) begin
        scan_in[chains[index].port] = chains[index].next_bit();
      end
      scramble_inputs();
      @(negedge clk);
      foreach (chains[index]) begin
        chains[index].check(edge_number, scan_out[chains[index].port], from_unknown);
      end
    end

    // REPORT
    foreach (chains[index]) begin
      $display("%s %s", chains[index].passed() ? "pass" : "FAIL", chains[index].summary());
      if (!chains[index].passed()) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS slice: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL slice: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
