// Behavioural model of the two-port 128 by 64 register file macro.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // READ
  // A read of the row that a write commits at the same edge returns unknown data
  // on the bits being written, as the macro gives no defined result there.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in)
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
