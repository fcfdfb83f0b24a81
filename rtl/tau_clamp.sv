// -----------------------------------------------------------------------------
// tau_clamp.sv : output clamps at one slice edge
// -----------------------------------------------------------------------------

module tau_clamp
  import tau_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  open_next,
  input  logic                  test_mode,

  // slice side
  input  logic [32*CELLS-1:0]   slice_result,
  input  logic [3:0]            slice_scan_out,

  // always-on side
  output logic [32*CELLS-1:0]   result,
  output logic [3:0]            scan_out
);

  logic open_q;
  logic enable;

  // local always-on enable, closed after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open_next;
    end
  end

  // Test mode opens the clamp without a clock, because this flop shifts
  // with the scan chain.
  assign enable = open_q | test_mode;

  // These gates must be the first load of every slice output net.
  assign result   = slice_result & {(32*CELLS){enable}};
  assign scan_out = slice_scan_out & {4{enable}};

endmodule
