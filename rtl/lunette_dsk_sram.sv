// =============================================================================
// lunette_dsk_sram.sv : lane FIFO register file wrapper
// =============================================================================

module lunette_dsk_sram
  import lunette_dsk_pkg::*;
(
  input  logic                      line_clk,
  input  logic                      host_clk,

  input  logic                      write_enable,
  input  logic [FIFO_ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]      write_data,

  input  logic                      read_enable,
  input  logic [FIFO_ADDR_BITS-1:0] read_address,
  output logic [WORD_BITS-1:0]      read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (line_clk),
    .rclk      (host_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_BITS{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
