// -----------------------------------------------------------------------------
// tau_clock_gate.sv : integrated clock gate of the PDK
// -----------------------------------------------------------------------------

module tau_clock_gate (
  input  logic clk_core,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_core),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
