// Sizes shared by the register file top and its slices.
package vrf_pkg;

  localparam int MERGE_DEPTH = 6;       // merge-buffer entries, 2 to 6
  localparam int THREADS = 16;
  localparam int SLICES = 4;
  localparam int ROW_BITS = 7;

  // SCAN CHAINS
  localparam int SLICE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

endpackage
