package vrf_slice_model_pkg;

  localparam int ROWS = 128;
  localparam int THREADS = 4;
  localparam int HALFWORDS = 8 * THREADS;
  localparam int DATA_BITS = 16 * HALFWORDS;
  localparam logic [23:0] IDENTITY_SWIZZLE = 24'hFAC688;

  // Edges after the one at which the slice samples a transfer
  localparam int RESPONSE_DELAY = 3;   // the consumer samples rsp_valid and rsp_data
  localparam int COMMIT_DELAY = 3;     // the write is in the storage

  typedef struct {
    bit valid;
    bit [6:0] row;
    bit [23:0] swizzle;
    bit bank_layout;
  } read_t;

  typedef struct {
    bit valid;
    bit [6:0] row;
    bit [DATA_BITS-1:0] data;
    bit [HALFWORDS-1:0] mask;
  } write_t;

  // Expected response, due at the consumer's sampling edge
  typedef struct {
    int sample_edge;
    int due_edge;
    int row;
    bit bank_layout;
    bit [23:0] swizzle;
    bit [DATA_BITS-1:0] data;
    bit [DATA_BITS-1:0] known;
  } response_t;

  // Applied write, kept until it has committed
  typedef struct {
    int sample_edge;
    int row;
    bit [DATA_BITS-1:0] old_data;
    bit [HALFWORDS-1:0] old_known;
  } history_t;

  class vrf_slice_model;

    // STATE
    bit [DATA_BITS-1:0] memory [ROWS];
    bit [HALFWORDS-1:0] known [ROWS];   // halfwords with defined contents
    history_t history [$];
    response_t responses [$];
    bit in_reset;

    // COUNTERS
    int reads;
    int writes;
    int lost_writes;
    int dropped_reads;
    int resets;

    function new();
      for (int row = 0; row < ROWS; row++) begin
        memory[row] = '0;
        known[row] = '0;
      end
      in_reset = 0;
      reads = 0;
      writes = 0;
      lost_writes = 0;
      dropped_reads = 0;
      resets = 0;
    endfunction

    // One edge of the slice. The write goes first, so that a read of its row at the same edge
    // sees it.
    function void sample(int edge_number, bit reset_level, read_t read, write_t write);
      if (!reset_level) begin
        if (!in_reset) begin
          enter_reset(edge_number);
        end
        in_reset = 1;
        return;
      end
      in_reset = 0;

      if (write.valid) begin
        apply_write(edge_number, write);
      end
      if (read.valid) begin
        responses.push_back(respond(edge_number, read));
      end

      while (history.size() > 0 && history[0].sample_edge < edge_number - COMMIT_DELAY) begin
        void'(history.pop_front());
      end
    endfunction

    // RESET
    // The first edge that samples rst_n low clears every valid bit. A response not sampled by
    // the consumer at or before that edge never comes, and a write that would commit after it is
    // lost.
    function void enter_reset(int reset_edge);
      resets++;
      dropped_reads += responses.size();
      responses.delete();
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].sample_edge + COMMIT_DELAY > reset_edge) begin
          memory[history[index].row] = history[index].old_data;
          known[history[index].row] = history[index].old_known;
          lost_writes++;
        end
      end
      history.delete();
    endfunction

    // WRITE
    function void apply_write(int edge_number, write_t write);
      history_t entry;
      writes++;
      entry.sample_edge = edge_number;
      entry.row = write.row;
      entry.old_data = memory[write.row];
      entry.old_known = known[write.row];
      history.push_back(entry);
      for (int halfword = 0; halfword < HALFWORDS; halfword++) begin
        if (write.mask[halfword]) begin
          memory[write.row][16*halfword +: 16] = write.data[16*halfword +: 16];
          known[write.row][halfword] = 1;
        end
      end
    endfunction

    // READ
    // Thread layout puts halfword k of thread t at bit 128t+16k, and bank layout puts it at
    // bit 128c+32t+16h for k = 2c+h.
    function response_t respond(int edge_number, read_t read);
      response_t response;
      int source;
      int target;
      reads++;
      response.sample_edge = edge_number;
      response.due_edge = edge_number + RESPONSE_DELAY;
      response.row = read.row;
      response.bank_layout = read.bank_layout;
      response.swizzle = read.swizzle;
      response.data = '0;
      response.known = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int k = 0; k < 8; k++) begin
          if (read.bank_layout) begin
            source = 8 * thread + k;
            target = 128 * (k / 2) + 32 * thread + 16 * (k % 2);
          end else begin
            source = 8 * thread + int'(read.swizzle[3*k +: 3]);
            target = 16 * (8 * thread + k);
          end
          response.data[target +: 16] = memory[read.row][16*source +: 16];
          response.known[target +: 16] = {16{known[read.row][source]}};
        end
      end
      return response;
    endfunction

  endclass

endpackage
