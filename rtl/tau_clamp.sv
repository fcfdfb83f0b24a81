// -----------------------------------------------------------------------------
// tau_clamp.sv : output clamps at one slice edge
// -----------------------------------------------------------------------------

module tau_clamp
  import tau_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  open_next,
  input  logic                  test_mode,
  input  logic                  power_request,

  // slice side
  input  logic [32*CELLS-1:0]   slice_result,
  input  logic [3:0]            slice_scan_out,

  // always-on side
  output logic [32*CELLS-1:0]   result,
  output logic [3:0]            scan_out
);

  logic open_q;
  logic enable;

  // Local always-on enable, closed after reset. Like pwr_sw_req it also takes
  // the block reset pin, so that the clamp closes no later than the edge at
  // which the request falls.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open_next;
    end
  end

  // Test mode opens the clamp without a clock, because this flop shifts
  // with the scan chain. The enable is the isolation signal that the top's
  // power intent names (u_clamp<k>/enable), so it is the output of a kit
  // cell, which synthesis keeps, instead of logic that it would merge into
  // the clamp gates.
  OR2x2_ASAP7_75t_R u_enable (
    .A (open_q),
    .B (test_mode),
    .Y (enable)
  );

  // These gates must be the first load of every slice output net.
  assign result   = slice_result & {(32*CELLS){enable}};
  assign scan_out = slice_scan_out & {4{enable}};

  // ---------------------------------------------------------------------------
  // Clamp checks
  // ---------------------------------------------------------------------------

  // The checks judge nothing until a reset has acted: before that, the
  // registers hold whatever values the simulator started them with. Only a
  // reset seen at two edges in a row has acted.
  logic reset_seen = 1'b0;
  logic checks_on  = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_on <= 1'b1;
    end
  end

  // VDD_SW may fall as soon as the request is low, so the clamp must be
  // closed by then. The request input serves this check only.
  always @(posedge clk_core) begin
    if (checks_on && !test_mode) begin
      assert (power_request || !open_q)
        else $error("clamp open while the supply request is low");
    end
  end

endmodule
