// -----------------------------------------------------------------------------
// tau_tb_supply.sv : switched-supply regulator model with fault injection
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tau_tb_supply (
  input  logic   clk_core,
  input  logic   pwr_sw_req,
  input  logic   enable,
  input  logic   fault,
  input  logic   raise,
  input  logic   drop,
  input  int     rise_cycles,
  input  int     fall_cycles,
  output logic   pwr_sw_good,
  output longint rise_lag_min,
  output longint fall_lag_min,
  output int     rises,
  output int     falls
);

  longint cycle       = 0;
  logic   rail        = 1'b0;
  logic   falling     = 1'b0;
  longint rise_start  = -1;
  longint fall_start  = 0;

  initial begin
    pwr_sw_good  = 1'b0;
    rise_lag_min = 64'h7FFF_FFFF_FFFF_FFFF;
    fall_lag_min = 64'h7FFF_FFFF_FFFF_FFFF;
    rises        = 0;
    falls        = 0;
  end

  // A fall, once started, always completes, even when the request returns
  // meanwhile. A sequencer that raises the request on a stale power-good
  // therefore sees power-good drop under a high request.
  //
  // raise and drop end a ramp at the edge that samples them, so that the
  // bench can place a power-good edge on an exact cycle. Such edges are left
  // out of the lag minimums.
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (fault) begin
      rail       = 1'b0;
      falling    = 1'b0;
      rise_start = -1;
    end else if (rail) begin
      if (!pwr_sw_req && !falling) begin
        falling    = 1'b1;
        fall_start = cycle;
      end
      if (drop) begin
        rail    = 1'b0;
        falling = 1'b0;
        falls   = falls + 1;
      end else if (falling && cycle - fall_start >= longint'(fall_cycles)) begin
        rail    = 1'b0;
        falling = 1'b0;
        falls   = falls + 1;
        if (cycle - fall_start < fall_lag_min) fall_lag_min = cycle - fall_start;
      end
    end else begin
      if (pwr_sw_req && enable) begin
        if (rise_start < 0) rise_start = cycle;
        if (raise) begin
          rail       = 1'b1;
          rises      = rises + 1;
          rise_start = -1;
        end else if (cycle - rise_start >= longint'(rise_cycles)) begin
          rail  = 1'b1;
          rises = rises + 1;
          if (cycle - rise_start < rise_lag_min) rise_lag_min = cycle - rise_start;
          rise_start = -1;
        end
      end else begin
        rise_start = -1;
      end
    end
    pwr_sw_good <= rail;
  end

endmodule
