// Register file slice holding four threads in eight bank memories.
module vrf_slice
  import vrf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cg_enable,
  input  logic                         rd_valid,
  input  logic [ROW_BITS-1:0]          rd_row,
  input  logic [23:0]                  rd_swizzle,
  input  logic                         rd_bank_layout,
  input  logic                         wr_valid,
  input  logic [ROW_BITS-1:0]          wr_row,
  input  logic [511:0]                 wr_data,
  input  logic [31:0]                  wr_mask,
  output logic                         rsp_valid,
  output logic [511:0]                 rsp_data,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic reset;

  assign reset = !rst_n;

  // SCAN
  // The chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // ROOT CLOCK GATE
  logic clk_root;
  logic slice_busy;
  logic rd_valid_q;
  logic read_stage_valid_q;
  logic rsp_valid_q;
  logic wr_valid_q;
  logic transpose_valid_q;
  logic [3:0] sram_write_enable_q;

  assign slice_busy = rd_valid_q | read_stage_valid_q | rsp_valid_q | wr_valid_q | transpose_valid_q | (|sram_write_enable_q);

  logic root_enable;

  assign root_enable = !cg_enable | rd_valid | wr_valid | slice_busy | reset;

  vrf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // SRAM CLOCK GATE
  // The bank clock pins take their own gate with the root gate's enable, so
  // the tree can give them an earlier branch than the registers.
  logic clk_sram;

  vrf_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sram)
  );

  // VALID BITS
  always_ff @(posedge clk_root) begin
    if (reset) begin
      rd_valid_q <= 1'b0;
      read_stage_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
      transpose_valid_q <= 1'b0;
      sram_write_enable_q <= '0;
    end else begin
      rd_valid_q <= rd_valid;
      read_stage_valid_q <= rd_valid_q;
      rsp_valid_q <= read_stage_valid_q;
      wr_valid_q <= wr_valid;
      transpose_valid_q <= wr_valid_q;
      sram_write_enable_q <= {4{transpose_valid_q}};
    end
  end

  assign rsp_valid = rsp_valid_q;

  // READ PORT REGISTERS
  logic clk_read_port;
  logic [ROW_BITS-1:0] rd_row_q;
  logic [23:0] rd_swizzle_q;
  logic rd_bank_layout_q;

  vrf_clock_gate u_read_port_gate (
    .clk         (clk_root),
    .enable      (rd_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_read_port)
  );

  always_ff @(posedge clk_read_port) begin
    rd_row_q <= rd_row;
    rd_swizzle_q <= rd_swizzle;
    rd_bank_layout_q <= rd_bank_layout;
  end

  // WRITE PORT REGISTERS
  logic clk_write_port;
  logic [ROW_BITS-1:0] wr_row_q;
  logic [511:0] wr_data_q;
  logic [31:0] wr_mask_q;

  vrf_clock_gate u_write_port_gate (
    .clk         (clk_root),
    .enable      (wr_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_write_port)
  );

  always_ff @(posedge clk_write_port) begin
    wr_row_q <= wr_row;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // MERGE BUFFER
  // Entries load from the ports at the same edge as the port registers.
  logic [511:0] sram_read_data;   // bank layout
  logic [511:0] merged_data;      // thread layout

  vrf_merge_buffer u_merge_buffer (
    .clk         (clk_root),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (wr_valid),
    .write_row   (wr_row),
    .write_data  (wr_data),
    .write_mask  (wr_mask),
    .read_valid  (rd_valid_q),
    .read_row    (rd_row_q),
    .sram_data   (sram_read_data),
    .merged_data (merged_data)
  );

  // READ STAGE
  logic clk_read_stage;
  logic [23:0] swizzle_stage_q;
  logic bank_layout_stage_q;

  vrf_clock_gate u_read_stage_gate (
    .clk         (clk_root),
    .enable      (rd_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_read_stage)
  );

  always_ff @(posedge clk_read_stage) begin
    swizzle_stage_q <= rd_swizzle_q;
    bank_layout_stage_q <= rd_bank_layout_q;
  end

  // READ TRANSPOSE AND OUTPUT REGISTER
  logic clk_output;
  logic [511:0] transposed_data;
  logic [511:0] rsp_data_q;

  vrf_read_transpose u_read_transpose (
    .thread_data (merged_data),
    .swizzle     (swizzle_stage_q),
    .bank_layout (bank_layout_stage_q),
    .result      (transposed_data)
  );

  vrf_clock_gate u_output_gate (
    .clk         (clk_root),
    .enable      (read_stage_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    rsp_data_q <= transposed_data;
  end

  assign rsp_data = rsp_data_q;

  // WRITE TRANSPOSE REGISTER
  logic clk_transpose;
  logic [511:0] bank_data;
  logic [31:0] bank_mask;
  logic [ROW_BITS-1:0] transpose_row_q;
  logic [511:0] transpose_data_q;   // bit 128c+32t+16h
  logic [31:0] transpose_mask_q;    // bit 8c+2t+h

  vrf_write_transpose u_write_transpose (
    .thread_data (wr_data_q),
    .thread_mask (wr_mask_q),
    .bank_data   (bank_data),
    .bank_mask   (bank_mask)
  );

  vrf_clock_gate u_transpose_gate (
    .clk         (clk_root),
    .enable      (wr_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_transpose)
  );

  always_ff @(posedge clk_transpose) begin
    transpose_row_q <= wr_row_q;
    transpose_data_q <= bank_data;
    transpose_mask_q <= bank_mask;
  end

  // SRAM INPUT REGISTERS
  // One group per bank, placed in the channel beside its two macros. A
  // halfword mask bit drives sixteen bits of the macro's bit mask.
  logic [ROW_BITS-1:0] sram_row_q [4];
  logic [127:0] sram_data_q [4];
  logic [127:0] sram_bit_mask [4];

  for (genvar c = 0; c < 4; c++) begin : gen_bank_input
    logic clk_bank_input;
    logic [ROW_BITS-1:0] row_q;
    logic [127:0] data_q;
    logic [7:0] mask_q;

    vrf_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (transpose_valid_q | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_bank_input)
    );

    always_ff @(posedge clk_bank_input) begin
      row_q <= transpose_row_q;
      data_q <= transpose_data_q[128*c +: 128];
      mask_q <= transpose_mask_q[8*c +: 8];
    end

    assign sram_row_q[c] = row_q;
    assign sram_data_q[c] = data_q;

    for (genvar j = 0; j < 8; j++) begin : gen_mask
      assign sram_bit_mask[c][16*j +: 16] = {16{mask_q[j]}};
    end
  end

  // BANK MEMORIES
  // Macro m of bank c holds component c of threads 2m and 2m+1.
  vrf_sram u_bank0_0 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[0 +: 64]),
    .write_enable (sram_write_enable_q[0]),
    .write_row    (sram_row_q[0]),
    .write_data   (sram_data_q[0][0 +: 64]),
    .write_mask   (sram_bit_mask[0][0 +: 64])
  );

  vrf_sram u_bank0_1 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[64 +: 64]),
    .write_enable (sram_write_enable_q[0]),
    .write_row    (sram_row_q[0]),
    .write_data   (sram_data_q[0][64 +: 64]),
    .write_mask   (sram_bit_mask[0][64 +: 64])
  );

  vrf_sram u_bank1_0 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[128 +: 64]),
    .write_enable (sram_write_enable_q[1]),
    .write_row    (sram_row_q[1]),
    .write_data   (sram_data_q[1][0 +: 64]),
    .write_mask   (sram_bit_mask[1][0 +: 64])
  );

  vrf_sram u_bank1_1 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[192 +: 64]),
    .write_enable (sram_write_enable_q[1]),
    .write_row    (sram_row_q[1]),
    .write_data   (sram_data_q[1][64 +: 64]),
    .write_mask   (sram_bit_mask[1][64 +: 64])
  );

  vrf_sram u_bank2_0 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[256 +: 64]),
    .write_enable (sram_write_enable_q[2]),
    .write_row    (sram_row_q[2]),
    .write_data   (sram_data_q[2][0 +: 64]),
    .write_mask   (sram_bit_mask[2][0 +: 64])
  );

  vrf_sram u_bank2_1 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[320 +: 64]),
    .write_enable (sram_write_enable_q[2]),
    .write_row    (sram_row_q[2]),
    .write_data   (sram_data_q[2][64 +: 64]),
    .write_mask   (sram_bit_mask[2][64 +: 64])
  );

  vrf_sram u_bank3_0 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[384 +: 64]),
    .write_enable (sram_write_enable_q[3]),
    .write_row    (sram_row_q[3]),
    .write_data   (sram_data_q[3][0 +: 64]),
    .write_mask   (sram_bit_mask[3][0 +: 64])
  );

  vrf_sram u_bank3_1 (
    .clk_read     (clk_sram),
    .clk_write    (clk_sram),
    .read_enable  (rd_valid_q),
    .read_row     (rd_row_q),
    .read_data    (sram_read_data[448 +: 64]),
    .write_enable (sram_write_enable_q[3]),
    .write_row    (sram_row_q[3]),
    .write_data   (sram_data_q[3][64 +: 64]),
    .write_mask   (sram_bit_mask[3][64 +: 64])
  );

endmodule
