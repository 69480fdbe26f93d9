// West column of the top: input registers, decode, allocation lookup, readies and the read response.
module vrf_request_pipe
  import vrf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,             // reset input, clears readies and response flags at once
  input  logic                control_reset_n,   // reset register copies
  input  logic                input_reset_n,
  input  logic                output_reset_n,
  input  logic                scan_en,
  // REQUEST CHANNEL
  input  logic                req_valid,
  output logic                req_ready,
  input  logic                req_config,
  input  logic [1:0]          req_warp,
  input  logic [4:0]          req_reg,
  input  logic [23:0]         req_swizzle,
  input  logic                req_bank_layout,
  // WRITE CHANNEL
  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [4:0]          wb_reg,
  input  logic [2047:0]       wb_data,
  input  logic [127:0]        wb_mask,
  output logic                wb_error,
  // ALLOCATION TABLE
  output logic                packet_valid,
  output logic [1:0]          packet_warp,
  output logic [1:0]          packet_opcode,
  output logic [6:0]          packet_value,
  input  logic [6:0]          read_base,         // entry of req_warp
  input  logic [5:0]          read_count,
  input  logic [5:0]          read_room,
  input  logic [6:0]          write_base,        // entry of wb_warp
  input  logic [5:0]          write_count,
  input  logic [5:0]          write_room,
  // TOWARD THE SPINE
  output logic                read_issue,
  output logic [ROW_BITS-1:0] read_row,
  output logic [23:0]         read_swizzle,
  output logic                read_bank_layout,
  output logic                write_issue,
  output logic [ROW_BITS-1:0] write_row,
  output logic [2047:0]       write_data,
  output logic [127:0]        write_mask,
  // RESPONSE
  input  logic [2047:0]       return_data,
  output logic                rsp_valid,
  output logic                rsp_error,
  output logic [2047:0]       rsp_data
);

  localparam int SLICE_DATA = 128 * THREADS / SLICES;
  localparam int SLICE_MASK = 8 * THREADS / SLICES;

  // A transfer takes its warp's table entry into the input registers, so
  // that decode needs only an add and two compares.
  typedef struct packed {
    logic [6:0] base;
    logic [5:0] count;
    logic [5:0] room;
    logic [4:0] register_number;
  } address_t;

  typedef struct packed {
    logic        packet;
    logic [1:0]  warp;
    address_t    address;
    logic [23:0] swizzle;
    logic        bank_layout;
  } request_t;

  // ALLOCATION ERROR
  function automatic logic outside(logic [4:0] register_number, logic [5:0] count, logic [5:0] room);
    return {1'b0, register_number} >= count || {1'b0, register_number} >= room;
  endfunction

  logic input_reset;
  logic output_reset;

  assign input_reset = !input_reset_n;
  assign output_reset = !output_reset_n;

  // ACCEPTANCE
  logic req_ready_q;
  logic wb_ready_q;
  logic request_accept;
  logic write_accept;
  request_t port_request;
  address_t port_write_address;

  assign request_accept = req_valid && req_ready_q;
  assign write_accept = wb_valid && wb_ready_q;
  assign port_request = '{
    packet: req_config,
    warp: req_warp,
    address: '{base: read_base, count: read_count, room: read_room, register_number: req_reg},
    swizzle: req_swizzle,
    bank_layout: req_bank_layout
  };
  assign port_write_address = '{base: write_base, count: write_count, room: write_room, register_number: wb_reg};

  // INPUT REGISTERS
  // They hold one slot, the read or packet and the write accepted at one
  // edge. The next slot is chosen below, by the merge depth.
  logic request_valid_q;
  request_t request_q;
  logic write_valid_q;
  address_t write_address_q;
  logic [2047:0] write_data_q;
  logic [127:0] write_mask_q;

  logic request_valid_next;
  logic request_load;
  request_t request_next;
  logic write_valid_next;
  logic write_load;
  address_t write_address_next;
  logic [2047:0] write_data_next;
  logic [127:0] write_mask_next;
  logic ready_next;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      request_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid_next;
      write_valid_q <= write_valid_next;
    end
  end

  logic request_clk;

  vrf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load | input_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (input_reset)
      request_q <= '0;
    else
      request_q <= request_next;
  end

  logic write_address_clk;

  vrf_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_load | input_reset),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (input_reset)
      write_address_q <= '0;
    else
      write_address_q <= write_address_next;
  end

  // One gate for each slice's part of the write data.
  for (genvar s = 0; s < SLICES; s++) begin : gen_write_input
    logic write_clk;
    logic [SLICE_DATA-1:0] data_q;
    logic [SLICE_MASK-1:0] mask_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load | input_reset),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // Data only: the write valid decides whether anything reads it.
    always_ff @(posedge write_clk) begin
      data_q <= write_data_next[SLICE_DATA*s +: SLICE_DATA];
      mask_q <= write_mask_next[SLICE_MASK*s +: SLICE_MASK];
    end

    assign write_data_q[SLICE_DATA*s +: SLICE_DATA] = data_q;
    assign write_mask_q[SLICE_MASK*s +: SLICE_MASK] = mask_q;
  end

  // DECODE
  // The slot's write issues in its first cycle here, and the read or packet
  // too unless the read is held.
  logic is_read;
  logic read_error;
  logic read_legal;
  logic write_error;
  logic hold;
  logic read_leaves;

  assign is_read = request_valid_q && !request_q.packet;
  assign read_row = request_q.address.base + ROW_BITS'(request_q.address.register_number);
  assign read_error = outside(request_q.address.register_number, request_q.address.count, request_q.address.room);
  assign read_legal = is_read && !read_error;
  assign read_issue = read_legal && !hold;
  assign read_leaves = is_read && !hold;
  assign read_swizzle = request_q.swizzle;
  assign read_bank_layout = request_q.bank_layout;

  assign write_row = write_address_q.base + ROW_BITS'(write_address_q.register_number);
  assign write_error = outside(write_address_q.register_number, write_address_q.count, write_address_q.room);
  assign write_issue = write_valid_q && !write_error;
  assign write_data = write_data_q;
  assign write_mask = write_mask_q;

  assign packet_valid = request_valid_q && request_q.packet;
  assign packet_warp = request_q.warp;
  assign packet_opcode = request_q.address.register_number[1:0];
  assign packet_value = request_q.swizzle[6:0];

  // NEXT SLOT
  if (MERGE_DEPTH < 4) begin : gen_hold
    // A held read keeps its slot, whose write has already issued. A slot
    // accepted meanwhile waits in the skid registers, and both readies fall
    // until they are empty, so no later transfer can pass the held read.
    // The skid takes its table entries at acceptance too. They cannot go
    // stale, since the slot ahead of it holds a read and no packet.
    logic skid_request_valid_q;
    request_t skid_request_q;
    logic skid_write_valid_q;
    address_t skid_write_address_q;
    logic [2047:0] skid_write_data_q;
    logic [127:0] skid_write_mask_q;
    logic skid_full;
    logic skid_request_valid_next;
    logic skid_write_valid_next;
    logic skid_request_load;
    logic skid_write_load;

    vrf_scoreboard u_scoreboard (
      .clk          (clk),
      .reset_n      (control_reset_n),
      .write_issue  (write_issue),
      .write_row    (write_row),
      .read_request (read_legal),
      .read_row     (read_row),
      .hold         (hold)
    );

    assign skid_full = skid_request_valid_q || skid_write_valid_q;

    assign request_valid_next = hold || (skid_full ? skid_request_valid_q : request_accept);
    assign request_load = !hold && (skid_full ? skid_request_valid_q : request_accept);
    assign request_next = skid_full ? skid_request_q : port_request;

    assign write_valid_next = !hold && (skid_full ? skid_write_valid_q : write_accept);
    assign write_load = write_valid_next;
    assign write_address_next = skid_full ? skid_write_address_q : port_write_address;
    assign write_data_next = skid_full ? skid_write_data_q : wb_data;
    assign write_mask_next = skid_full ? skid_write_mask_q : wb_mask;

    assign skid_request_valid_next = hold && (skid_request_valid_q || request_accept);
    assign skid_write_valid_next = hold && (skid_write_valid_q || write_accept);
    assign skid_request_load = hold && !skid_full && request_accept;
    assign skid_write_load = hold && !skid_full && write_accept;

    assign ready_next = rst_n && (!control_reset_n || !(skid_request_valid_next || skid_write_valid_next));

    // SKID REGISTERS
    always_ff @(posedge clk) begin
      if (!control_reset_n) begin
        skid_request_valid_q <= 1'b0;
        skid_write_valid_q <= 1'b0;
      end else begin
        skid_request_valid_q <= skid_request_valid_next;
        skid_write_valid_q <= skid_write_valid_next;
      end
    end

    logic skid_request_clk;

    vrf_clock_gate u_skid_request_gate (
      .clk         (clk),
      .enable      (skid_request_load | input_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_request_clk)
    );

    always_ff @(posedge skid_request_clk) begin
      if (input_reset)
        skid_request_q <= '0;
      else
        skid_request_q <= port_request;
    end

    logic skid_write_address_clk;

    vrf_clock_gate u_skid_write_address_gate (
      .clk         (clk),
      .enable      (skid_write_load | input_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_write_address_clk)
    );

    always_ff @(posedge skid_write_address_clk) begin
      if (input_reset)
        skid_write_address_q <= '0;
      else
        skid_write_address_q <= port_write_address;
    end

    for (genvar s = 0; s < SLICES; s++) begin : gen_skid_write
      logic skid_write_clk;
      logic [SLICE_DATA-1:0] data_q;
      logic [SLICE_MASK-1:0] mask_q;

      vrf_clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_write_load | input_reset),
        .test_enable (scan_en),
        .gated_clk   (skid_write_clk)
      );

      always_ff @(posedge skid_write_clk) begin
        data_q <= wb_data[SLICE_DATA*s +: SLICE_DATA];
        mask_q <= wb_mask[SLICE_MASK*s +: SLICE_MASK];
      end

      assign skid_write_data_q[SLICE_DATA*s +: SLICE_DATA] = data_q;
      assign skid_write_mask_q[SLICE_MASK*s +: SLICE_MASK] = mask_q;
    end
  end else begin : gen_no_hold
    // Every entry is free again before its pointer returns, so no read is
    // held and every slot leaves after one cycle.
    assign hold = 1'b0;
    assign request_valid_next = request_accept;
    assign request_load = request_accept;
    assign request_next = port_request;
    assign write_valid_next = write_accept;
    assign write_load = write_accept;
    assign write_address_next = port_write_address;
    assign write_data_next = wb_data;
    assign write_mask_next = wb_mask;
    assign ready_next = rst_n;
  end

  // READIES
  // Cleared straight from the reset input, and set by the first edge that
  // samples it high.
  always_ff @(posedge clk) begin
    req_ready_q <= ready_next;
    wb_ready_q <= ready_next;
  end

  assign req_ready = req_ready_q;
  assign wb_ready = wb_ready_q;

  // DROPPED WRITE
  logic wb_error_q;

  always_ff @(posedge clk) begin
    wb_error_q <= rst_n && control_reset_n && write_valid_q && write_error;
  end

  assign wb_error = wb_error_q;

  // RESPONSE PIPELINE
  // Bit k stands for the read that left the input registers k edges ago.
  // Error reads travel here alone, since they never reach a slice.
  logic [5:1] response_valid_q;
  logic [5:1] response_error_q;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      response_valid_q <= '0;
      response_error_q <= '0;
    end else begin
      response_valid_q <= {response_valid_q[4:1], read_leaves};
      response_error_q <= {response_error_q[4:1], read_leaves && read_error};
    end
  end

  // OUTPUT REGISTER
  // rsp_valid is also cleared at once by the reset input, so that no read
  // that was in flight answers after a reset.
  logic rsp_valid_q;
  logic rsp_error_q;
  logic load_data;
  logic [2047:0] rsp_data_q;

  always_ff @(posedge clk) begin
    rsp_valid_q <= rst_n && control_reset_n && response_valid_q[5];
    rsp_error_q <= control_reset_n && response_error_q[5];
  end

  assign load_data = output_reset_n && response_valid_q[5] && !response_error_q[5];

  for (genvar s = 0; s < SLICES; s++) begin : gen_output
    logic output_clk;
    logic [SLICE_DATA-1:0] data_q;

    vrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_valid_q[5] | output_reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      data_q <= load_data ? return_data[SLICE_DATA*s +: SLICE_DATA] : '0;
    end

    assign rsp_data_q[SLICE_DATA*s +: SLICE_DATA] = data_q;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_error = rsp_error_q;
  assign rsp_data = rsp_data_q;

endmodule
