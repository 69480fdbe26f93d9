// Mirror of the slices' merge entries, and read holds for a merge buffer of fewer than four entries.
module vrf_scoreboard
  import vrf_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                write_issue,    // legal write issues in this cycle
  input  logic [ROW_BITS-1:0] write_row,
  input  logic                read_request,   // legal read tries to issue in this cycle
  input  logic [ROW_BITS-1:0] read_row,
  output logic                hold
);

  localparam int ENTRIES = MERGE_DEPTH;
  localparam logic [2:0] FREE_AGE = 3'd4;

  // ENTRY MIRROR
  // The age counts the edges since the entry's last write issued. A write
  // that issues four edges later fills the entry at its own edge 2, just
  // after the last read of the old write has merged it. The pointer is
  // one-hot and moves only when a write takes its entry.
  logic [ENTRIES-1:0] pointer_q;
  logic [ENTRIES-1:0][2:0] age_q;
  logic [ENTRIES-1:0] free;
  logic takes_entry;
  logic misses_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      free[e] = age_q[e] == FREE_AGE;
  end

  assign takes_entry = write_issue && (pointer_q & free) != '0;
  assign misses_entry = write_issue && !takes_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= ENTRIES'(1);
      for (int e = 0; e < ENTRIES; e++)
        age_q[e] <= FREE_AGE;
    end else begin
      if (takes_entry)
        pointer_q <= {pointer_q[ENTRIES-2:0], pointer_q[ENTRIES-1]};
      for (int e = 0; e < ENTRIES; e++) begin
        if (takes_entry && pointer_q[e])
          age_q[e] <= 3'd1;
        else if (!free[e])
          age_q[e] <= age_q[e] + 3'd1;
      end
    end
  end

  // WRITES WITHOUT AN ENTRY
  // Index k holds the write that issued k edges before this cycle.
  logic [2:1] missed_q;
  logic [2:1][ROW_BITS-1:0] missed_row_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      missed_q <= '0;
      missed_row_q <= '0;
    end else begin
      missed_q[1] <= misses_entry;
      missed_row_q[1] <= write_row;
      missed_q[2] <= missed_q[1];
      missed_row_q[2] <= missed_row_q[1];
    end
  end

  // HOLD
  // A read merges the writes that issued in its own cycle and the two before.
  // One of them without an entry can be merged from nowhere, so the read
  // waits until that write is in the banks.
  logic missed_now;
  logic missed_before;
  logic missed_earlier;

  assign missed_now = misses_entry && write_row == read_row;
  assign missed_before = missed_q[1] && missed_row_q[1] == read_row;
  assign missed_earlier = missed_q[2] && missed_row_q[2] == read_row;
  assign hold = read_request && (missed_now || missed_before || missed_earlier);

endmodule
