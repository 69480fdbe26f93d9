// Thread to bank reorder of the write data and its halfword masks.
module vrf_write_transpose (
  input  logic [511:0] thread_data,
  input  logic [31:0]  thread_mask,   // bit 8t+2c+h
  output logic [511:0] bank_data,     // bit 128c+32t+16h
  output logic [31:0]  bank_mask      // bit 8c+2t+h
);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        for (int h = 0; h < 2; h++) begin
          bank_data[128*c + 32*t + 16*h +: 16] = thread_data[128*t + 32*c + 16*h +: 16];
          bank_mask[8*c + 2*t + h] = thread_mask[8*t + 2*c + h];
        end
      end
    end
  end

endmodule
