package vrf_stimulus_pkg;

  import vrf_model_pkg::*;

  // Queued transfers. An entry whose transfer is not valid is one idle cycle. A held transfer is
  // offered until it is accepted, a withdrawn one for one cycle only.
  typedef struct {
    request_t transfer;
    bit withdraw;
  } request_item_t;

  typedef struct {
    write_t transfer;
    bit withdraw;
  } write_item_t;

  class vrf_stimulus;

    request_item_t request_queue [$];
    write_item_t write_queue [$];

    function bit busy();
      return request_queue.size() > 0 || write_queue.size() > 0;
    endfunction

    // TRANSFER BUILDERS
    function request_t idle_request();
      request_t request;
      request.valid = 0;
      request.packet = 0;
      request.warp = 0;
      request.register_number = 0;
      request.swizzle = 0;
      request.bank_layout = 0;
      return request;
    endfunction

    function request_t read_of(bit [1:0] warp, bit [4:0] register_number, bit [23:0] swizzle, bit bank_layout);
      request_t request;
      request = idle_request();
      request.valid = 1;
      request.warp = warp;
      request.register_number = register_number;
      request.swizzle = swizzle;
      request.bank_layout = bank_layout;
      return request;
    endfunction

    // Read of a physical row through the reset table
    function request_t read_row(int row, bit [23:0] swizzle, bit bank_layout);
      return read_of(2'(row / 32), 5'(row % 32), swizzle, bank_layout);
    endfunction

    // Packet with random bits wherever the opcode ignores them
    function request_t packet_of(bit [1:0] opcode, bit [1:0] warp, bit [23:0] value);
      request_t request;
      bit [23:0] noise;
      noise = 24'($urandom());
      request = idle_request();
      request.valid = 1;
      request.packet = 1;
      request.warp = warp;
      request.register_number = {3'($urandom()), opcode};
      request.bank_layout = 1'($urandom());
      case (opcode)
        OPCODE_BASE: request.swizzle = {noise[23:7], value[6:0]};
        OPCODE_COUNT: request.swizzle = {noise[23:6], value[5:0]};
        OPCODE_GATE: request.swizzle = {noise[23:4], value[3:0]};
        default: request.swizzle = noise;
      endcase
      return request;
    endfunction

    function write_t idle_write();
      write_t write;
      write.valid = 0;
      write.warp = 0;
      write.register_number = 0;
      write.data = '0;
      write.mask = '0;
      return write;
    endfunction

    function write_t write_of(bit [1:0] warp, bit [4:0] register_number, bit [DATA_BITS-1:0] data, bit [HALFWORDS-1:0] mask);
      write_t write;
      write.valid = 1;
      write.warp = warp;
      write.register_number = register_number;
      write.data = data;
      write.mask = mask;
      return write;
    endfunction

    function write_t write_row(int row, bit [DATA_BITS-1:0] data, bit [HALFWORDS-1:0] mask);
      return write_of(2'(row / 32), 5'(row % 32), data, mask);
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
        data[16*halfword +: 16] = {2'($urandom()), 7'(row), 7'(halfword)};
      end
      return data;
    endfunction

    function bit [HALFWORDS-1:0] random_mask(int percent);
      bit [HALFWORDS-1:0] mask;
      for (int bit_index = 0; bit_index < HALFWORDS; bit_index++) begin
        mask[bit_index] = ($urandom_range(99) < percent);
      end
      return mask;
    endfunction

    // Masks of the shapes that a shader produces, and random ones
    function bit [HALFWORDS-1:0] pattern_mask();
      bit [HALFWORDS-1:0] mask;
      int choice;
      int pick;
      mask = '0;
      choice = $urandom_range(9);
      pick = $urandom_range(127);
      case (choice)
        0: mask[pick] = 1;
        1: mask[8*(pick % 16) +: 8] = 8'hFF;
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
      int choice;
      int pick;
      choice = $urandom_range(7);
      pick = $urandom_range(7);
      case (choice)
        0: swizzle = IDENTITY_SWIZZLE;
        1: swizzle = {8{3'(pick)}};
        2: for (int k = 0; k < 8; k++) swizzle[3*k +: 3] = 3'(2 * (pick % 4) + k % 2);
        default: swizzle = 24'($urandom());
      endcase
      return swizzle;
    endfunction

    // QUEUES
    function void push_cycle(request_t request, write_t write);
      request_item_t request_item;
      write_item_t write_item;
      request_item.transfer = request;
      request_item.withdraw = 0;
      write_item.transfer = write;
      write_item.withdraw = 0;
      request_queue.push_back(request_item);
      write_queue.push_back(write_item);
    endfunction

    function void push_withdrawn_cycle(request_t request, write_t write);
      request_item_t request_item;
      write_item_t write_item;
      request_item.transfer = request;
      request_item.withdraw = 1;
      write_item.transfer = write;
      write_item.withdraw = 1;
      request_queue.push_back(request_item);
      write_queue.push_back(write_item);
    endfunction

    function void push_idle(int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        push_cycle(idle_request(), idle_write());
      end
    endfunction

    // Packets back to the table after reset
    function void restore_table();
      for (int warp = 0; warp < WARPS; warp++) begin
        push_cycle(packet_of(OPCODE_BASE, 2'(warp), 24'(32 * warp)), idle_write());
        push_cycle(packet_of(OPCODE_COUNT, 2'(warp), 24'(32)), idle_write());
      end
    endfunction

    // Read or write of a random register of a random warp
    function request_t random_read(int register_limit);
      return read_of(2'($urandom()), 5'($urandom_range(register_limit - 1)), random_swizzle(), ($urandom_range(7) == 0));
    endfunction

    function write_t random_write(int register_limit);
      return write_of(2'($urandom()), 5'($urandom_range(register_limit - 1)), random_data(), pattern_mask());
    endfunction

  endclass

endpackage
