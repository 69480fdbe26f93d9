// Halfword gather within each thread's vec4, or the bank words passed through.
module vrf_read_transpose (
  input  logic [511:0] thread_data,
  input  logic [23:0]  swizzle,
  input  logic         bank_layout,
  output logic [511:0] result
);

  logic [15:0] halfword [4][8];   // thread, halfword 2c+h

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 8; k++)
        halfword[t][k] = thread_data[128*t + 16*k +: 16];
    end
  end

  // OUTPUT SLOTS
  // Slot 8a+b is thread a, halfword b in thread layout, and component a,
  // thread b/2, half b%2 in bank layout.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_layout)
          result[128*a + 16*b +: 16] = halfword[b/2][2*a + b%2];
        else
          result[128*a + 16*b +: 16] = halfword[a][swizzle[3*b +: 3]];
      end
    end
  end

endmodule
