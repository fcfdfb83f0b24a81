// -----------------------------------------------------------------------------
// tau_bank_ram.sv : one 256x32 prior-window bank SRAM
// -----------------------------------------------------------------------------

module tau_bank_ram (
  input  logic        clk_core,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk_core),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
