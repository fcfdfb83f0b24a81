// -----------------------------------------------------------------------------
// tau_tb_latency_cells.sv : kit cell models for the latency build
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The enable latch is open while the clock is low, as in the kit's cell.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// clamp enable of the top
module OR2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A | B;

endmodule
