package vrf_slice_stimulus_pkg;

  import vrf_slice_model_pkg::*;

  // What the slice's ports see in one cycle
  typedef struct {
    read_t read;
    write_t write;
    bit reset_level;
    bit gate_level;
  } cycle_t;

  class vrf_slice_stimulus;

    cycle_t queue [$];
    bit gate_level;      // cg_enable of the cycles pushed next
    bit gate_random;     // cg_enable drawn again for each cycle pushed

    function new();
      gate_level = 1;
      gate_random = 0;
    endfunction

    function bit busy();
      return queue.size() > 0;
    endfunction

    // QUEUE
    function void push_cycle(read_t read, write_t write, bit reset_level);
      cycle_t cycle;
      cycle.read = read;
      cycle.write = write;
      cycle.reset_level = reset_level;
      cycle.gate_level = gate_random ? 1'($urandom()) : gate_level;
      queue.push_back(cycle);
    endfunction

    function void push(read_t read, write_t write);
      push_cycle(read, write, 1);
    endfunction

    function void push_idle(int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        push_cycle(no_read(), no_write(), 1);
      end
    endfunction

    // The first reset cycle may carry transfers, as the spine registers still hold them then.
    function void push_reset(int cycles, read_t read, write_t write);
      push_cycle(read, write, 0);
      for (int cycle = 1; cycle < cycles; cycle++) begin
        push_cycle(no_read(), no_write(), 0);
      end
    endfunction

    // TRANSFER BUILDERS
    function read_t no_read();
      read_t read;
      read.valid = 0;
      read.row = 0;
      read.swizzle = 0;
      read.bank_layout = 0;
      return read;
    endfunction

    function read_t read_of(int row, bit [23:0] swizzle, bit bank_layout);
      read_t read;
      read.valid = 1;
      read.row = 7'(row);
      read.swizzle = swizzle;
      read.bank_layout = bank_layout;
      return read;
    endfunction

    function read_t random_read();
      return read_of($urandom_range(ROWS - 1), random_swizzle(), ($urandom_range(3) == 0));
    endfunction

    function write_t no_write();
      write_t write;
      write.valid = 0;
      write.row = 0;
      write.data = '0;
      write.mask = '0;
      return write;
    endfunction

    function write_t write_of(int row, bit [DATA_BITS-1:0] data, bit [HALFWORDS-1:0] mask);
      write_t write;
      write.valid = 1;
      write.row = 7'(row);
      write.data = data;
      write.mask = mask;
      return write;
    endfunction

    function write_t random_write();
      return write_of($urandom_range(ROWS - 1), random_data(), pattern_mask());
    endfunction

    // RANDOM VALUES
    function bit [DATA_BITS-1:0] random_data();
      bit [DATA_BITS-1:0] data;
      for (int word = 0; word < DATA_BITS / 32; word++) begin
        data[32*word +: 32] = $urandom();
      end
      return data;
    endfunction

    // Every halfword tells its row and position, so a misrouted halfword is easy to name.
    function bit [DATA_BITS-1:0] labelled_data(int row);
      bit [DATA_BITS-1:0] data;
      for (int halfword = 0; halfword < HALFWORDS; halfword++) begin
        data[16*halfword +: 16] = {4'($urandom()), 7'(row), 5'(halfword)};
      end
      return data;
    endfunction

    function bit [HALFWORDS-1:0] random_mask(int percent);
      bit [HALFWORDS-1:0] mask;
      for (int index = 0; index < HALFWORDS; index++) begin
        mask[index] = ($urandom_range(99) < percent);
      end
      return mask;
    endfunction

    // Masks of the shapes that a shader produces, and random ones
    function bit [HALFWORDS-1:0] pattern_mask();
      bit [HALFWORDS-1:0] mask;
      int pick;
      mask = '0;
      pick = $urandom_range(31);
      case ($urandom_range(9))
        0: mask[pick] = 1;
        1: mask[8*(pick % 4) +: 8] = 8'hFF;
        2: for (int thread = 0; thread < THREADS; thread++) mask[8*thread + 2*(pick % 4) +: 2] = 2'b11;
        3: for (int thread = 0; thread < THREADS; thread++) mask[8*thread + (pick % 8)] = 1;
        4: mask = '1;
        5: mask = '0;
        6: mask = random_mask(10);
        7: mask = random_mask(90);
        default: mask = random_mask(50);
      endcase
      return mask;
    endfunction

    function bit [23:0] random_swizzle();
      bit [23:0] swizzle;
      int pick;
      pick = $urandom_range(7);
      case ($urandom_range(7))
        0: swizzle = IDENTITY_SWIZZLE;
        1: swizzle = {8{3'(pick)}};
        2: for (int k = 0; k < 8; k++) swizzle[3*k +: 3] = 3'(2 * (pick % 4) + k % 2);
        default: swizzle = 24'($urandom());
      endcase
      return swizzle;
    endfunction

    // COMMON SEQUENCES
    // Every row written in full. Each cycle also reads the row written one edge before, which is
    // still in the merge buffer behind the write of this edge.
    function void fill_memory();
      for (int row = 0; row < ROWS; row++) begin
        push((row > 0) ? read_of(row - 1, random_swizzle(), 1'($urandom())) : no_read(),
             write_of(row, (row % 2) ? random_data() : labelled_data(row), '1));
      end
      push(read_of(ROWS - 1, IDENTITY_SWIZZLE, 0), no_write());
    endfunction

    // Every row read back, with the given gap after each read
    function void check_all_rows(bit bank_layout, int gap);
      for (int row = 0; row < ROWS; row++) begin
        push(read_of(row, bank_layout ? random_swizzle() : IDENTITY_SWIZZLE, bank_layout), no_write());
        push_idle(gap);
      end
      push_idle(RESPONSE_DELAY + 1);
    endfunction

    // Two writes to different rows back to back, with reads of both rows inside the merge window
    function void window_check();
      int first_row;
      int second_row;
      first_row = $urandom_range(ROWS - 1);
      second_row = (first_row + $urandom_range(1, ROWS - 1)) % ROWS;
      push(no_read(), write_of(first_row, random_data(), pattern_mask()));
      push(read_of(first_row, random_swizzle(), 0), write_of(second_row, random_data(), random_mask(60)));
      push(read_of(first_row, IDENTITY_SWIZZLE, 1), write_of(first_row, random_data(), random_mask(30)));
      push(read_of(second_row, random_swizzle(), 0), no_write());
      push(read_of(first_row, random_swizzle(), 0), no_write());
    endfunction

  endclass

endpackage
