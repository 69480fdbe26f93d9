// One copy of the register that samples the synchronous reset input.
module vrf_reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  // Every copy drives its own group, so synthesis must not join the copies.
  (* keep, dont_touch = "true" *)
  logic sampled_q;

  always_ff @(posedge clk) begin
    sampled_q <= rst_n;
  end

  assign reset_n = sampled_q;

endmodule
