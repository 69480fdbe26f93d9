// Per-warp allocation table and slice clock-gate enables, set by configuration packets.
module vrf_config_decoder (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       packet_valid,     // packet issues in this cycle
  input  logic [1:0] packet_warp,
  input  logic [1:0] packet_opcode,
  input  logic [6:0] packet_value,
  input  logic [1:0] read_warp,        // lookups for the input registers
  input  logic [1:0] write_warp,
  output logic [6:0] read_base,
  output logic [5:0] read_count,
  output logic [5:0] read_room,
  output logic [6:0] write_base,
  output logic [5:0] write_count,
  output logic [5:0] write_room,
  output logic [3:0] cg_enable
);

  localparam logic [1:0] OPCODE_BASE = 2'd0;
  localparam logic [1:0] OPCODE_COUNT = 2'd1;
  localparam logic [1:0] OPCODE_GATE = 2'd2;
  localparam logic [5:0] COUNT_LIMIT = 6'd32;

  // NEXT TABLE
  // Beside base and count, each warp keeps its room, the number of rows
  // from its base to row 127 cut at 32. A register is legal when it is below
  // both count and room, so the decode stage needs no subtraction.
  logic [3:0][6:0] base_q;
  logic [3:0][5:0] count_q;
  logic [3:0][5:0] room_q;
  logic [3:0] cg_enable_q;
  logic [3:0][6:0] base_next;
  logic [3:0][5:0] count_next;
  logic [3:0][5:0] room_next;
  logic [3:0] cg_enable_next;
  logic [5:0] value_room;
  logic [5:0] value_count;

  assign value_room = (packet_value > 7'd96) ? 6'(7'd0 - packet_value) : COUNT_LIMIT;
  assign value_count = packet_value[5] ? COUNT_LIMIT : packet_value[5:0];

  always_comb begin
    base_next = base_q;
    count_next = count_q;
    room_next = room_q;
    cg_enable_next = cg_enable_q;
    if (!reset_n) begin
      for (int w = 0; w < 4; w++) begin
        base_next[w] = 7'(32 * w);
        count_next[w] = COUNT_LIMIT;
        room_next[w] = COUNT_LIMIT;
      end
      cg_enable_next = '1;
    end else if (packet_valid) begin
      case (packet_opcode)
        OPCODE_BASE: begin
          base_next[packet_warp] = packet_value;
          room_next[packet_warp] = value_room;
        end
        OPCODE_COUNT: count_next[packet_warp] = value_count;
        OPCODE_GATE: cg_enable_next = packet_value[3:0];
        default: ;
      endcase
    end
  end

  // TABLE
  always_ff @(posedge clk) begin
    base_q <= base_next;
    count_q <= count_next;
    room_q <= room_next;
    cg_enable_q <= cg_enable_next;
  end

  assign cg_enable = cg_enable_q;

  // LOOKUP
  // The input registers take the table as it stands after this edge, so a
  // transfer that they take here already sees the packet now issuing.
  assign read_base = base_next[read_warp];
  assign read_count = count_next[read_warp];
  assign read_room = room_next[read_warp];
  assign write_base = base_next[write_warp];
  assign write_count = count_next[write_warp];
  assign write_room = room_next[write_warp];

endmodule
