package vrf_model_pkg;

  localparam int ROWS = 128;
  localparam int WARPS = 4;
  localparam int THREADS = 16;
  localparam int HALFWORDS = 8 * THREADS;
  localparam int DATA_BITS = 16 * HALFWORDS;
  localparam int COUNT_LIMIT = 32;
  localparam logic [23:0] IDENTITY_SWIZZLE = 24'hFAC688;

  // OPCODES
  localparam logic [1:0] OPCODE_BASE = 2'd0;
  localparam logic [1:0] OPCODE_COUNT = 2'd1;
  localparam logic [1:0] OPCODE_GATE = 2'd2;
  localparam logic [1:0] OPCODE_NONE = 2'd3;

  // Reads and configuration packets share the request channel.
  typedef struct {
    bit valid;
    bit packet;
    bit [1:0] warp;
    bit [4:0] register_number;
    bit [23:0] swizzle;
    bit bank_layout;
  } request_t;

  typedef struct {
    bit valid;
    bit [1:0] warp;
    bit [4:0] register_number;
    bit [DATA_BITS-1:0] data;
    bit [HALFWORDS-1:0] mask;
  } write_t;

  localparam int NOT_ISSUED = -1;
  localparam int NEVER = -1000;

  // Expected read response, decided at acceptance. The issue edge is filled in when the read
  // leaves the input registers.
  typedef struct {
    int accept_edge;
    int issue_edge;
    bit error;
    int row;
    bit [DATA_BITS-1:0] data;
    bit [DATA_BITS-1:0] known;
  } response_t;

  // Expected wb_error pulse
  typedef struct {
    int accept_edge;
    int issue_edge;
  } pulse_t;

  // Applied write, kept for the reset rules
  typedef struct {
    int accept_edge;
    int issue_edge;
    int row;
    bit [DATA_BITS-1:0] old_data;
    bit [HALFWORDS-1:0] old_known;
    bit [HALFWORDS-1:0] mask;
  } history_t;

  // Transfers accepted at one edge, as the input stage of the top holds them
  typedef struct {
    bit valid;
    bit has_request;
    bit can_hold;        // a legal read, which may wait for a write without merge entry
    bit is_read;
    int read_row;
    bit has_write;
    bit write_legal;
    int write_row;
    bit first_cycle;
  } slot_t;

  class vrf_model;

    // STATE
    bit [DATA_BITS-1:0] memory [ROWS];
    bit [HALFWORDS-1:0] known [ROWS];   // halfwords with defined contents
    bit [6:0] base [WARPS];
    bit [5:0] count [WARPS];
    bit [3:0] gate_enable;
    history_t history [$];

    // EXPECTED OUTPUTS
    response_t responses [$];
    pulse_t pulses [$];

    // INPUT STAGE AND MERGE ENTRIES
    int merge_depth;
    slot_t input_slot;
    slot_t skid_slot;
    int entry_issue [$];
    int pointer;
    int loose_rows [$];          // legal writes that issued without an entry
    int loose_edges [$];

    // COUNTERS
    int reads;
    int read_errors;
    int writes;
    int write_errors;
    int packets;

    function new(int depth);
      merge_depth = depth;
      for (int row = 0; row < ROWS; row++) begin
        memory[row] = '0;
        known[row] = '0;
      end
      reset_table();
      reset_stage();
      reads = 0;
      read_errors = 0;
      writes = 0;
      write_errors = 0;
      packets = 0;
    endfunction

    function void reset_table();
      for (int warp = 0; warp < WARPS; warp++) begin
        base[warp] = 7'(32 * warp);
        count[warp] = 6'(COUNT_LIMIT);
      end
      gate_enable = 4'hF;
    endfunction

    // ALLOCATION
    // Returns 1 for an allocation error, else the physical row.
    function bit locate(bit [1:0] warp, bit [4:0] register_number, output int row);
      row = int'(base[warp]) + int'(register_number);
      return (int'(register_number) >= int'(count[warp])) || (row > ROWS - 1);
    endfunction

    // One edge. The write goes first, so a read of the same row sees it, and both use the table
    // as it was before any packet accepted at this edge. Then the input stage moves.
    function void accept(int edge_number, request_t request, write_t write);
      slot_t slot;
      response_t response;
      pulse_t pulse;
      int row;

      slot.valid = request.valid || write.valid;
      slot.has_request = request.valid;
      slot.is_read = request.valid && !request.packet;
      slot.can_hold = 0;
      slot.read_row = 0;
      slot.has_write = write.valid;
      slot.write_legal = 0;
      slot.write_row = 0;
      slot.first_cycle = 1;

      if (write.valid) begin
        slot.write_legal = !locate(write.warp, write.register_number, row);
        slot.write_row = row;
        if (apply_write(edge_number, write)) begin
          pulse.accept_edge = edge_number;
          pulse.issue_edge = NOT_ISSUED;
          pulses.push_back(pulse);
        end
      end

      if (request.valid && !request.packet) begin
        response = read(edge_number, request);
        slot.can_hold = !response.error;
        slot.read_row = response.row;
        responses.push_back(response);
      end

      if (request.valid && request.packet) begin
        apply_packet(request);
      end

      advance(edge_number, slot);

      // history beyond the reset window is not needed
      while (history.size() > 0 && history[0].issue_edge != NOT_ISSUED && history[0].issue_edge < edge_number - 8) begin
        void'(history.pop_front());
      end
    endfunction

    function bit apply_write(int edge_number, write_t write);
      int row;
      history_t entry;

      if (locate(write.warp, write.register_number, row)) begin
        write_errors++;
        return 1;
      end

      writes++;
      entry.accept_edge = edge_number;
      entry.issue_edge = NOT_ISSUED;
      entry.row = row;
      entry.old_data = memory[row];
      entry.old_known = known[row];
      entry.mask = write.mask;
      history.push_back(entry);

      for (int halfword = 0; halfword < HALFWORDS; halfword++) begin
        if (write.mask[halfword]) begin
          memory[row][16*halfword +: 16] = write.data[16*halfword +: 16];
          known[row][halfword] = 1;
        end
      end
      return 0;
    endfunction

    function response_t read(int edge_number, request_t request);
      response_t response;
      int row;
      int source;
      int target;

      response.accept_edge = edge_number;
      response.issue_edge = NOT_ISSUED;
      response.data = '0;
      response.known = '1;
      response.error = locate(request.warp, request.register_number, row);
      response.row = row;
      reads++;

      if (response.error) begin
        read_errors++;
        return response;
      end

      for (int thread = 0; thread < THREADS; thread++) begin
        for (int k = 0; k < 8; k++) begin
          if (request.bank_layout) begin
            source = 8 * thread + k;
            target = 32 * (thread % 4) + 128 * (k / 2) + 16 * (k % 2) + 512 * (thread / 4);
          end else begin
            source = 8 * thread + int'(request.swizzle[3*k +: 3]);
            target = 16 * (8 * thread + k);
          end
          response.data[target +: 16] = memory[row][16*source +: 16];
          response.known[target +: 16] = {16{known[row][source]}};
        end
      end
      return response;
    endfunction

    // CONFIGURATION PACKETS
    function void apply_packet(request_t request);
      packets++;
      case (request.register_number[1:0])
        OPCODE_BASE: base[request.warp] = request.swizzle[6:0];
        OPCODE_COUNT: count[request.warp] = (request.swizzle[5:0] > 6'(COUNT_LIMIT)) ? 6'(COUNT_LIMIT) : request.swizzle[5:0];
        OPCODE_GATE: gate_enable = request.swizzle[3:0];
        default: ;
      endcase
    endfunction

    // ISSUE
    // The input registers keep a slot whose read was held, and otherwise take the skid's slot or
    // the one accepted at this edge. A slot's write issues in its first cycle there, its read or
    // packet as soon as no write to the read's row issued without a merge entry at this edge or
    // the two before.
    function void advance(int edge_number, slot_t accepted);
      if (input_slot.valid) begin
        if (accepted.valid) begin
          skid_slot = accepted;
        end
      end else if (skid_slot.valid) begin
        input_slot = skid_slot;
        skid_slot = accepted;
      end else begin
        input_slot = accepted;
      end

      while (loose_edges.size() > 0 && loose_edges[0] < edge_number - 2) begin
        void'(loose_edges.pop_front());
        void'(loose_rows.pop_front());
      end

      if (!input_slot.valid) begin
        return;
      end
      if (input_slot.first_cycle) begin
        input_slot.first_cycle = 0;
        if (input_slot.has_write) begin
          issue_write(edge_number, input_slot.write_legal, input_slot.write_row);
        end
      end
      if (input_slot.has_request) begin
        if (input_slot.can_hold && held(edge_number, input_slot.read_row)) begin
          return;
        end
        if (input_slot.is_read) begin
          issue_read(edge_number);
        end
      end
      input_slot.valid = 0;
    endfunction

    function bit held(int edge_number, int row);
      for (int index = 0; index < loose_rows.size(); index++) begin
        if (loose_rows[index] == row && loose_edges[index] >= edge_number - 2) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void issue_write(int edge_number, bit legal, int row);
      if (!legal) begin
        for (int index = 0; index < pulses.size(); index++) begin
          if (pulses[index].issue_edge == NOT_ISSUED) begin
            pulses[index].issue_edge = edge_number;
            break;
          end
        end
        return;
      end
      for (int index = 0; index < history.size(); index++) begin
        if (history[index].issue_edge == NOT_ISSUED) begin
          history[index].issue_edge = edge_number;
          break;
        end
      end
      if (entry_issue[pointer] <= edge_number - 4) begin
        entry_issue[pointer] = edge_number;
        pointer = (pointer + 1) % merge_depth;
      end else begin
        loose_rows.push_back(row);
        loose_edges.push_back(edge_number);
      end
    endfunction

    function void issue_read(int edge_number);
      for (int index = 0; index < responses.size(); index++) begin
        if (responses[index].issue_edge == NOT_ISSUED) begin
          responses[index].issue_edge = edge_number;
          break;
        end
      end
    endfunction

    // Readies load 1 when the skid registers are empty after the edge (and rst_n is high).
    function bit ready();
      return !skid_slot.valid;
    endfunction

    function void reset_stage();
      input_slot = '{default: 0};
      skid_slot = '{default: 0};
      entry_issue.delete();
      for (int entry = 0; entry < merge_depth; entry++) begin
        entry_issue.push_back(NEVER);
      end
      pointer = 0;
      loose_rows.delete();
      loose_edges.delete();
    endfunction

    // RESET
    // Edge reset_edge is the first edge that samples rst_n low. What the consumer has not sampled
    // by then never comes. Writes that issued at reset_edge - 3 or later, or not at all, are lost,
    // and the table and input stage return to their reset state.
    function void reset(int reset_edge);
      responses.delete();
      pulses.delete();
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].issue_edge == NOT_ISSUED || history[index].issue_edge >= reset_edge - 3) begin
          memory[history[index].row] = history[index].old_data;
          known[history[index].row] = history[index].old_known;
        end
      end
      history.delete();
      reset_table();
      reset_stage();
    endfunction

  endclass

endpackage
