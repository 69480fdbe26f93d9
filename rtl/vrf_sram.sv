// Two-port bank memory of 128 words by 64 bits with a write bit mask.
module vrf_sram
  import vrf_pkg::*;
(
  input  logic                clk_read,
  input  logic                clk_write,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [63:0]         read_data,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [63:0]         write_data,
  input  logic [63:0]         write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk_read),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk_write),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
