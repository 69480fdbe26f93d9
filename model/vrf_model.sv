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

  // Expected read response, decided at acceptance
  typedef struct {
    int accept_edge;
    bit error;
    int row;
    bit [DATA_BITS-1:0] data;
    bit [DATA_BITS-1:0] known;
  } response_t;

  // Committed write, kept for the reset rules
  typedef struct {
    int accept_edge;
    int row;
    bit [DATA_BITS-1:0] old_data;
    bit [HALFWORDS-1:0] old_known;
    bit [HALFWORDS-1:0] mask;
  } history_t;

  class vrf_model;

    // STATE
    bit [DATA_BITS-1:0] memory [ROWS];
    bit [HALFWORDS-1:0] known [ROWS];   // halfwords with defined contents
    bit [6:0] base [WARPS];
    bit [5:0] count [WARPS];
    bit [3:0] gate_enable;
    history_t history [$];

    // COUNTERS
    int reads;
    int read_errors;
    int writes;
    int write_errors;
    int packets;

    function new();
      for (int row = 0; row < ROWS; row++) begin
        memory[row] = '0;
        known[row] = '0;
      end
      reset_table();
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

    // One accepted edge. The write goes first, so a read of the same row sees it, and both use
    // the table as it was before any packet accepted at this edge.
    function void accept(int edge_number, request_t request, write_t write,
                         output bit read_accepted, output response_t response, output bit write_error);
      read_accepted = 0;
      write_error = 0;
      response = '{default: '0};

      if (write.valid) begin
        write_error = apply_write(edge_number, write);
      end

      if (request.valid && !request.packet) begin
        read_accepted = 1;
        response = read(edge_number, request);
      end

      if (request.valid && request.packet) begin
        apply_packet(request);
      end

      // history beyond the reset window is not needed
      while (history.size() > 0 && history[0].accept_edge < edge_number - 16) begin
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

    // RESET
    // Edge reset_edge is the first edge that samples rst_n low. Writes accepted at reset_edge - 3
    // or later are lost. With holds (merge depth below 4) a write accepted up to hold_cycles
    // earlier may also be lost, so its halfwords become undefined instead.
    function void reset(int reset_edge, int hold_cycles);
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].accept_edge >= reset_edge - 3) begin
          memory[history[index].row] = history[index].old_data;
          known[history[index].row] = history[index].old_known;
        end
      end
      for (int index = 0; index < history.size(); index++) begin
        if (history[index].accept_edge < reset_edge - 3 && history[index].accept_edge >= reset_edge - 3 - hold_cycles) begin
          known[history[index].row] &= ~history[index].mask;
        end
      end
      history.delete();
      reset_table();
    endfunction

    // Physical row of a register with the reset table
    function void default_location(int row, output bit [1:0] warp, output bit [4:0] register_number);
      warp = 2'(row / 32);
      register_number = 5'(row % 32);
    endfunction

  endclass

endpackage
