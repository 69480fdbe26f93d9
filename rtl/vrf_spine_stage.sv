// Spine registers beside one slice's pins, toward the slice and back.
module vrf_spine_stage
  import vrf_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  // FROM THE WEST COLUMN
  input  logic                read_issue,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic [23:0]         read_swizzle,
  input  logic                read_bank_layout,
  input  logic                write_issue,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [511:0]        write_data,
  input  logic [31:0]         write_mask,
  input  logic                clock_gate_enable,
  // TOWARD THE SLICE
  output logic                rd_valid,
  output logic [ROW_BITS-1:0] rd_row,
  output logic [23:0]         rd_swizzle,
  output logic                rd_bank_layout,
  output logic                wr_valid,
  output logic [ROW_BITS-1:0] wr_row,
  output logic [511:0]        wr_data,
  output logic [31:0]         wr_mask,
  output logic                cg_enable,
  // FROM THE SLICE
  input  logic                slice_rsp_valid,
  input  logic [511:0]        slice_rsp_data,
  output logic [511:0]        return_data
);

  logic reset;

  assign reset = !reset_n;

  // VALID BITS
  logic rd_valid_q;
  logic wr_valid_q;
  logic cg_enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
      cg_enable_q <= 1'b1;
    end else begin
      rd_valid_q <= read_issue;
      wr_valid_q <= write_issue;
      cg_enable_q <= clock_gate_enable;
    end
  end

  assign rd_valid = rd_valid_q;
  assign wr_valid = wr_valid_q;
  assign cg_enable = cg_enable_q;

  // READ FIELDS
  logic read_clk;
  logic [ROW_BITS-1:0] rd_row_q;
  logic [23:0] rd_swizzle_q;
  logic rd_bank_layout_q;

  vrf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      rd_row_q <= '0;
      rd_swizzle_q <= '0;
      rd_bank_layout_q <= 1'b0;
    end else begin
      rd_row_q <= read_row;
      rd_swizzle_q <= read_swizzle;
      rd_bank_layout_q <= read_bank_layout;
    end
  end

  assign rd_row = rd_row_q;
  assign rd_swizzle = rd_swizzle_q;
  assign rd_bank_layout = rd_bank_layout_q;

  // WRITE FIELDS
  logic write_clk;
  logic [ROW_BITS-1:0] wr_row_q;
  logic [511:0] wr_data_q;
  logic [31:0] wr_mask_q;

  vrf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issue | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Data only: wr_valid decides whether the slice reads it.
  always_ff @(posedge write_clk) begin
    wr_row_q <= write_row;
    wr_data_q <= write_data;
    wr_mask_q <= write_mask;
  end

  assign wr_row = wr_row_q;
  assign wr_data = wr_data_q;
  assign wr_mask = wr_mask_q;

  // RETURN DATA
  // Loads only when the slice presents a read, since the top's own read
  // valid is far away in the west column.
  logic return_clk;
  logic [511:0] return_data_q;

  vrf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (slice_rsp_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= slice_rsp_data;
  end

  assign return_data = return_data_q;

endmodule
