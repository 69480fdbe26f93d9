// Vec4 register file of one shader core, four slices of four threads each.
module vrf
  import vrf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // REQUESTS AND CONFIGURATION PACKETS
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_config,
  input  logic [1:0]             req_warp,
  input  logic [4:0]             req_reg,
  input  logic [23:0]            req_swizzle,
  input  logic                   req_bank_layout,
  // WRITES
  input  logic                   wb_valid,
  output logic                   wb_ready,
  input  logic [1:0]             wb_warp,
  input  logic [4:0]             wb_reg,
  input  logic [2047:0]          wb_data,
  input  logic [127:0]           wb_mask,
  output logic                   wb_error,
  // READ RESPONSES
  output logic                   rsp_valid,
  output logic [2047:0]          rsp_data,
  output logic                   rsp_error,
  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_DATA = 128 * THREADS / SLICES;
  localparam int SLICE_MASK = 8 * THREADS / SLICES;

  // RESET REGISTERS
  // One copy for each group of the west column, each spine stage and each
  // slice, so that no copy has to reach across the die.
  logic control_reset_n;
  logic decoder_reset_n;
  logic input_reset_n;
  logic output_reset_n;
  logic [SLICES-1:0] spine_reset_n;
  logic [SLICES-1:0] slice_reset_n;

  vrf_reset_register u_reset_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (control_reset_n)
  );

  vrf_reset_register u_reset_decoder (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (decoder_reset_n)
  );

  vrf_reset_register u_reset_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (input_reset_n)
  );

  vrf_reset_register u_reset_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (output_reset_n)
  );

  // CONFIGURATION DECODER
  logic packet_valid;
  logic [1:0] packet_warp;
  logic [1:0] packet_opcode;
  logic [6:0] packet_value;
  logic [6:0] read_base;
  logic [5:0] read_count;
  logic [5:0] read_room;
  logic [6:0] write_base;
  logic [5:0] write_count;
  logic [5:0] write_room;
  logic [SLICES-1:0] cg_enable;

  vrf_config_decoder u_config_decoder (
    .clk           (clk),
    .reset_n       (decoder_reset_n),
    .packet_valid  (packet_valid),
    .packet_warp   (packet_warp),
    .packet_opcode (packet_opcode),
    .packet_value  (packet_value),
    .read_warp     (req_warp),
    .write_warp    (wb_warp),
    .read_base     (read_base),
    .read_count    (read_count),
    .read_room     (read_room),
    .write_base    (write_base),
    .write_count   (write_count),
    .write_room    (write_room),
    .cg_enable     (cg_enable)
  );

  // REQUEST PIPELINE
  logic read_issue;
  logic [ROW_BITS-1:0] read_row;
  logic [23:0] read_swizzle;
  logic read_bank_layout;
  logic write_issue;
  logic [ROW_BITS-1:0] write_row;
  logic [2047:0] write_data;
  logic [127:0] write_mask;
  logic [2047:0] return_data;

  vrf_request_pipe u_request_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .control_reset_n  (control_reset_n),
    .input_reset_n    (input_reset_n),
    .output_reset_n   (output_reset_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_config       (req_config),
    .req_warp         (req_warp),
    .req_reg          (req_reg),
    .req_swizzle      (req_swizzle),
    .req_bank_layout  (req_bank_layout),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_reg           (wb_reg),
    .wb_data          (wb_data),
    .wb_mask          (wb_mask),
    .wb_error         (wb_error),
    .packet_valid     (packet_valid),
    .packet_warp      (packet_warp),
    .packet_opcode    (packet_opcode),
    .packet_value     (packet_value),
    .read_base        (read_base),
    .read_count       (read_count),
    .read_room        (read_room),
    .write_base       (write_base),
    .write_count      (write_count),
    .write_room       (write_room),
    .read_issue       (read_issue),
    .read_row         (read_row),
    .read_swizzle     (read_swizzle),
    .read_bank_layout (read_bank_layout),
    .write_issue      (write_issue),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .return_data      (return_data),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_data         (rsp_data)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // SPINE STAGES AND SLICES
  // Slice s holds threads 4s to 4s+3, which are bits 512s to 512s+511 of
  // the data buses in thread layout and in bank layout alike.
  logic [SLICES-1:0] rd_valid;
  logic [SLICES-1:0][ROW_BITS-1:0] rd_row;
  logic [SLICES-1:0][23:0] rd_swizzle;
  logic [SLICES-1:0] rd_bank_layout;
  logic [SLICES-1:0] wr_valid;
  logic [SLICES-1:0][ROW_BITS-1:0] wr_row;
  logic [SLICES-1:0][SLICE_DATA-1:0] wr_data;
  logic [SLICES-1:0][SLICE_MASK-1:0] wr_mask;
  logic [SLICES-1:0] slice_cg_enable;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0][SLICE_DATA-1:0] slice_rsp_data;

  vrf_reset_register u_reset_spine0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (spine_reset_n[0])
  );

  vrf_spine_stage u_spine0 (
    .clk               (clk),
    .reset_n           (spine_reset_n[0]),
    .scan_en           (scan_en),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_swizzle      (read_swizzle),
    .read_bank_layout  (read_bank_layout),
    .write_issue       (write_issue),
    .write_row         (write_row),
    .write_data        (write_data[0*SLICE_DATA +: SLICE_DATA]),
    .write_mask        (write_mask[0*SLICE_MASK +: SLICE_MASK]),
    .clock_gate_enable (cg_enable[0]),
    .rd_valid          (rd_valid[0]),
    .rd_row            (rd_row[0]),
    .rd_swizzle        (rd_swizzle[0]),
    .rd_bank_layout    (rd_bank_layout[0]),
    .wr_valid          (wr_valid[0]),
    .wr_row            (wr_row[0]),
    .wr_data           (wr_data[0]),
    .wr_mask           (wr_mask[0]),
    .cg_enable         (slice_cg_enable[0]),
    .slice_rsp_valid   (slice_rsp_valid[0]),
    .slice_rsp_data    (slice_rsp_data[0]),
    .return_data       (return_data[0*SLICE_DATA +: SLICE_DATA])
  );

  vrf_reset_register u_reset_spine1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (spine_reset_n[1])
  );

  vrf_spine_stage u_spine1 (
    .clk               (clk),
    .reset_n           (spine_reset_n[1]),
    .scan_en           (scan_en),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_swizzle      (read_swizzle),
    .read_bank_layout  (read_bank_layout),
    .write_issue       (write_issue),
    .write_row         (write_row),
    .write_data        (write_data[1*SLICE_DATA +: SLICE_DATA]),
    .write_mask        (write_mask[1*SLICE_MASK +: SLICE_MASK]),
    .clock_gate_enable (cg_enable[1]),
    .rd_valid          (rd_valid[1]),
    .rd_row            (rd_row[1]),
    .rd_swizzle        (rd_swizzle[1]),
    .rd_bank_layout    (rd_bank_layout[1]),
    .wr_valid          (wr_valid[1]),
    .wr_row            (wr_row[1]),
    .wr_data           (wr_data[1]),
    .wr_mask           (wr_mask[1]),
    .cg_enable         (slice_cg_enable[1]),
    .slice_rsp_valid   (slice_rsp_valid[1]),
    .slice_rsp_data    (slice_rsp_data[1]),
    .return_data       (return_data[1*SLICE_DATA +: SLICE_DATA])
  );

  vrf_reset_register u_reset_spine2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (spine_reset_n[2])
  );

  vrf_spine_stage u_spine2 (
    .clk               (clk),
    .reset_n           (spine_reset_n[2]),
    .scan_en           (scan_en),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_swizzle      (read_swizzle),
    .read_bank_layout  (read_bank_layout),
    .write_issue       (write_issue),
    .write_row         (write_row),
    .write_data        (write_data[2*SLICE_DATA +: SLICE_DATA]),
    .write_mask        (write_mask[2*SLICE_MASK +: SLICE_MASK]),
    .clock_gate_enable (cg_enable[2]),
    .rd_valid          (rd_valid[2]),
    .rd_row            (rd_row[2]),
    .rd_swizzle        (rd_swizzle[2]),
    .rd_bank_layout    (rd_bank_layout[2]),
    .wr_valid          (wr_valid[2]),
    .wr_row            (wr_row[2]),
    .wr_data           (wr_data[2]),
    .wr_mask           (wr_mask[2]),
    .cg_enable         (slice_cg_enable[2]),
    .slice_rsp_valid   (slice_rsp_valid[2]),
    .slice_rsp_data    (slice_rsp_data[2]),
    .return_data       (return_data[2*SLICE_DATA +: SLICE_DATA])
  );

  vrf_reset_register u_reset_spine3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (spine_reset_n[3])
  );

  vrf_spine_stage u_spine3 (
    .clk               (clk),
    .reset_n           (spine_reset_n[3]),
    .scan_en           (scan_en),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_swizzle      (read_swizzle),
    .read_bank_layout  (read_bank_layout),
    .write_issue       (write_issue),
    .write_row         (write_row),
    .write_data        (write_data[3*SLICE_DATA +: SLICE_DATA]),
    .write_mask        (write_mask[3*SLICE_MASK +: SLICE_MASK]),
    .clock_gate_enable (cg_enable[3]),
    .rd_valid          (rd_valid[3]),
    .rd_row            (rd_row[3]),
    .rd_swizzle        (rd_swizzle[3]),
    .rd_bank_layout    (rd_bank_layout[3]),
    .wr_valid          (wr_valid[3]),
    .wr_row            (wr_row[3]),
    .wr_data           (wr_data[3]),
    .wr_mask           (wr_mask[3]),
    .cg_enable         (slice_cg_enable[3]),
    .slice_rsp_valid   (slice_rsp_valid[3]),
    .slice_rsp_data    (slice_rsp_data[3]),
    .return_data       (return_data[3*SLICE_DATA +: SLICE_DATA])
  );

  vrf_reset_register u_reset_slice0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (slice_reset_n[0])
  );

  vrf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset_n[0]),
    .cg_enable      (slice_cg_enable[0]),
    .rd_valid       (rd_valid[0]),
    .rd_row         (rd_row[0]),
    .rd_swizzle     (rd_swizzle[0]),
    .rd_bank_layout (rd_bank_layout[0]),
    .wr_valid       (wr_valid[0]),
    .wr_row         (wr_row[0]),
    .wr_data        (wr_data[0]),
    .wr_mask        (wr_mask[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_data       (slice_rsp_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  vrf_reset_register u_reset_slice1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (slice_reset_n[1])
  );

  vrf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset_n[1]),
    .cg_enable      (slice_cg_enable[1]),
    .rd_valid       (rd_valid[1]),
    .rd_row         (rd_row[1]),
    .rd_swizzle     (rd_swizzle[1]),
    .rd_bank_layout (rd_bank_layout[1]),
    .wr_valid       (wr_valid[1]),
    .wr_row         (wr_row[1]),
    .wr_data        (wr_data[1]),
    .wr_mask        (wr_mask[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_data       (slice_rsp_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  vrf_reset_register u_reset_slice2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (slice_reset_n[2])
  );

  vrf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset_n[2]),
    .cg_enable      (slice_cg_enable[2]),
    .rd_valid       (rd_valid[2]),
    .rd_row         (rd_row[2]),
    .rd_swizzle     (rd_swizzle[2]),
    .rd_bank_layout (rd_bank_layout[2]),
    .wr_valid       (wr_valid[2]),
    .wr_row         (wr_row[2]),
    .wr_data        (wr_data[2]),
    .wr_mask        (wr_mask[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_data       (slice_rsp_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  vrf_reset_register u_reset_slice3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (slice_reset_n[3])
  );

  vrf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset_n[3]),
    .cg_enable      (slice_cg_enable[3]),
    .rd_valid       (rd_valid[3]),
    .rd_row         (rd_row[3]),
    .rd_swizzle     (rd_swizzle[3]),
    .rd_bank_layout (rd_bank_layout[3]),
    .wr_valid       (wr_valid[3]),
    .wr_row         (wr_row[3]),
    .wr_data        (wr_data[3]),
    .wr_mask        (wr_mask[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_data       (slice_rsp_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
