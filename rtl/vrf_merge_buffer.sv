// Pending masked writes of the slice and their merge over the bank read data.
module vrf_merge_buffer
  import vrf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write_valid,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [511:0]        write_data,
  input  logic [31:0]         write_mask,
  input  logic                read_valid,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic [511:0]        sram_data,      // bank layout
  output logic [511:0]        merged_data     // thread layout
);

  localparam int WINDOW = 3;
  localparam int HALFWORDS = 32;

  logic reset;

  assign reset = !rst_n;

  // ENTRY ALLOCATION
  logic [MERGE_DEPTH-1:0] next_entry_q;             // one-hot, round robin
  logic [MERGE_DEPTH-1:0] written_q [WINDOW];       // entry written at each of the last three edges, youngest first
  logic entry_taken;

  // Below four entries the entry at the pointer can still be written at one
  // of the last three edges. The write then takes no entry and the pointer
  // stays, and the top holds every read that would need that write.
  if (MERGE_DEPTH < 4) begin : gen_free_check
    assign entry_taken = write_valid && (next_entry_q & ~(written_q[0] | written_q[1] | written_q[2])) != '0;
  end else begin : gen_always_free
    assign entry_taken = write_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_entry_q <= MERGE_DEPTH'(1);
      for (int k = 0; k < WINDOW; k++)
        written_q[k] <= '0;
    end else begin
      if (entry_taken)
        next_entry_q <= {next_entry_q[MERGE_DEPTH-2:0], next_entry_q[MERGE_DEPTH-1]};
      written_q[0] <= entry_taken ? next_entry_q : '0;
      for (int k = 1; k < WINDOW; k++)
        written_q[k] <= written_q[k-1];
    end
  end

  // ENTRIES
  logic [ROW_BITS-1:0] entry_row [MERGE_DEPTH];
  logic [31:0]         entry_mask [MERGE_DEPTH];
  logic [511:0]        entry_data [MERGE_DEPTH];

  for (genvar i = 0; i < MERGE_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [ROW_BITS-1:0] row_q;
    logic [31:0] mask_q;
    logic [511:0] data_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_taken & next_entry_q[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= write_row;
      mask_q <= write_mask;
      data_q <= write_data;
    end

    assign entry_row[i] = row_q;
    assign entry_mask[i] = mask_q;
    assign entry_data[i] = data_q;
  end

  // HIT COMPARE
  // Only the writes accepted at the read's own edge and the two before are
  // compared. Older writes are in the bank already, and their entries may be
  // taken again before this read merges.
  logic [MERGE_DEPTH-1:0] row_match;
  logic [MERGE_DEPTH-1:0] hit_q [WINDOW];

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++)
      row_match[i] = entry_row[i] == read_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < WINDOW; k++)
        hit_q[k] <= '0;
    end else begin
      for (int k = 0; k < WINDOW; k++)
        hit_q[k] <= written_q[k] & row_match & {MERGE_DEPTH{read_valid}};
    end
  end

  // HALFWORD SELECT
  // The selects come from registers only, so they settle while the banks read.
  logic [HALFWORDS-1:0] stage_mask [WINDOW];
  logic [HALFWORDS-1:0] stage_select [WINDOW];
  logic [HALFWORDS-1:0] entry_select [MERGE_DEPTH];
  logic [HALFWORDS-1:0] sram_select;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      stage_mask[k] = '0;
      for (int i = 0; i < MERGE_DEPTH; i++)
        stage_mask[k] = stage_mask[k] | ({HALFWORDS{hit_q[k][i]}} & entry_mask[i]);
    end
  end

  always_comb begin
    sram_select = '1;
    for (int k = 0; k < WINDOW; k++) begin
      stage_select[k] = stage_mask[k] & sram_select;
      sram_select = sram_select & ~stage_mask[k];
    end
  end

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      entry_select[i] = '0;
      for (int k = 0; k < WINDOW; k++)
        entry_select[i] = entry_select[i] | ({HALFWORDS{hit_q[k][i]}} & stage_select[k]);
    end
  end

  // MERGE
  // A write that commits at the bank's read edge leaves unknown data on its
  // bits. That write is always in the window, so those halfwords never take
  // the bank data.
  always_comb begin
    logic [15:0] entry_part;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        for (int h = 0; h < 2; h++) begin
          entry_part = '0;
          for (int i = 0; i < MERGE_DEPTH; i++)
            entry_part = entry_part | ({16{entry_select[i][8*t + 2*c + h]}} & entry_data[i][128*t + 32*c + 16*h +: 16]);
          if (sram_select[8*t + 2*c + h])
            merged_data[128*t + 32*c + 16*h +: 16] = sram_data[128*c + 32*t + 16*h +: 16];
          else
            merged_data[128*t + 32*c + 16*h +: 16] = entry_part;
        end
      end
    end
  end

endmodule
