// -----------------------------------------------------------------------------
// tau_queue_ram.sv : one 128 x 64 two-port queue SRAM
// -----------------------------------------------------------------------------

module tau_queue_ram (
  input  logic        clk_core,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk_core),
    .wclk      (clk_core),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
