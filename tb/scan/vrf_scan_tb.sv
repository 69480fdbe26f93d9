module vrf_scan_tb;

  import vrf_scan_pkg::*;

  localparam int TOP_CHAINS = 16;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 10;
  localparam int CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // PORTS
  logic clk;
  logic rst_n;
  logic req_valid;
  wire req_ready;
  logic req_config;
  logic [1:0] req_warp;
  logic [4:0] req_reg;
  logic [23:0] req_swizzle;
  logic req_bank_layout;
  logic wb_valid;
  wire wb_ready;
  logic [1:0] wb_warp;
  logic [4:0] wb_reg;
  logic [2047:0] wb_data;
  logic [127:0] wb_mask;
  wire wb_error;
  wire rsp_valid;
  wire [2047:0] rsp_data;
  wire rsp_error;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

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

  scan_chain chains [$];
  real period_ns;
  string top_file;
  string slice_file;
  bit from_unknown;
  int seed;
  int top_lengths [$];
  int slice_lengths [$];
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
    req_valid = 1'($urandom());
    req_config = 1'($urandom());
    req_warp = 2'($urandom());
    req_reg = 5'($urandom());
    req_swizzle = 24'($urandom());
    req_bank_layout = 1'($urandom());
    wb_valid = 1'($urandom());
    wb_warp = 2'($urandom());
    wb_reg = 5'($urandom());
    for (int word = 0; word < 64; word++) begin
      wb_data[32*word +: 32] = $urandom();
    end
    for (int word = 0; word < 4; word++) begin
      wb_mask[32*word +: 32] = $urandom();
    end
  endfunction

  function automatic void add_chains(string owner, int first_port, int lengths [$]);
    scan_chain chain;
    foreach (lengths[index]) begin
      chain = new($sformatf("%s chain %0d", owner, index), first_port + index, lengths[index]);
      chains.push_back(chain);
      if (2 * lengths[index] + 4 > edges) begin
        edges = 2 * lengths[index] + 4;
      end
    end
  endfunction

  initial begin
    // Unknown until the shift begins, so that a four-state run sees no known bit arrive early.
    scan_en = 1;
    scan_in = 'x;
    failed = 0;
    edges = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    from_unknown = $test$plusargs("from_unknown");
    scramble_inputs();

    // CHAINS
    // scan_in[15:0] feed the top's own chains, scan_in[16+10s+k] chain k of slice s.
    if (!$value$plusargs("chains=%s", top_file) || !$value$plusargs("slice_chains=%s", slice_file)) begin
      $display("SCAN FAIL no +chains=FILE or +slice_chains=FILE");
      $fatal(1);
    end
    read_chain_file(top_file, top_lengths);
    read_chain_file(slice_file, slice_lengths);
    if (top_lengths.size() != TOP_CHAINS || slice_lengths.size() != SLICE_CHAINS) begin
      $display("SCAN FAIL %s gives %0d chains and %s %0d, the design has %0d and %0d",
               top_file, top_lengths.size(), slice_file, slice_lengths.size(), TOP_CHAINS, SLICE_CHAINS);
      $fatal(1);
    end
    add_chains("top", 0, top_lengths);
    for (int slice = 0; slice < SLICES; slice++) begin
      add_chains($sformatf("u_slice%0d", slice), TOP_CHAINS + SLICE_CHAINS * slice, slice_lengths);
    end
    $display("top: %0d chains from %s and %s, %0d shift edges at %0.1f ns", CHAINS, top_file, slice_file, edges, period_ns);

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
      $display("SCAN PASS top: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL top: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
