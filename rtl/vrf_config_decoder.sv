// Per-warp allocation table and slice clock-gate enables, set by configuration packets.
module vrf_config_decoder (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       packet_valid,     // packet issues in this cycle
  input  logic [1:0] packet_warp,
  input  logic [1:0] packet_opcode,
  input  logic [6:0] packet_value,
  input  logic [1:0] read_warp,
  input  logic [1:0] write_warp,
  output logic [6:0] read_base,
  output logic [5:0] read_limit,
  output logic [6:0] write_base,
  output logic [5:0] write_limit,
  output logic [3:0] cg_enable
);

  localparam logic [1:0] OPCODE_BASE = 2'd0;
  localparam logic [1:0] OPCODE_COUNT = 2'd1;
  localparam logic [1:0] OPCODE_GATE = 2'd2;
  localparam logic [5:0] COUNT_LIMIT = 6'd32;

  // NEW ENTRY OF THE WARP
  // The table also keeps the number of legal registers of each warp, which
  // is the count cut at row 128. The decode stage then needs one compare
  // beside its add.
  logic set_base;
  logic set_count;
  logic [6:0] new_base;
  logic [5:0] new_count;
  logic [7:0] room;
  logic [5:0] new_limit;
  logic [3:0][6:0] base_q;
  logic [3:0][5:0] count_q;
  logic [3:0][5:0] limit_q;
  logic [3:0] cg_enable_q;

  assign set_base = packet_opcode == OPCODE_BASE;
  assign set_count = packet_opcode == OPCODE_COUNT;
  assign new_base = set_base ? packet_value : base_q[packet_warp];
  assign new_count = !set_count ? count_q[packet_warp] : packet_value[5] ? COUNT_LIMIT : packet_value[5:0];
  assign room = 8'd128 - {1'b0, new_base};
  assign new_limit = ({2'b00, new_count} < room) ? new_count : room[5:0];

  // TABLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int w = 0; w < 4; w++) begin
        base_q[w] <= 7'(32 * w);
        count_q[w] <= COUNT_LIMIT;
        limit_q[w] <= COUNT_LIMIT;
      end
      cg_enable_q <= '1;
    end else if (packet_valid) begin
      if (set_base || set_count) begin
        base_q[packet_warp] <= new_base;
        count_q[packet_warp] <= new_count;
        limit_q[packet_warp] <= new_limit;
      end
      if (packet_opcode == OPCODE_GATE)
        cg_enable_q <= packet_value[3:0];
    end
  end

  assign cg_enable = cg_enable_q;

  // LOOKUP
  assign read_base = base_q[read_warp];
  assign read_limit = limit_q[read_warp];
  assign write_base = base_q[write_warp];
  assign write_limit = limit_q[write_warp];

endmodule
