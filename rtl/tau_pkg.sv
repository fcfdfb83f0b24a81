// -----------------------------------------------------------------------------
// tau_pkg.sv : sizes, formats and shared types of Auburn-TAU
// -----------------------------------------------------------------------------

package tau_pkg;

  // sizing
  localparam int LANES      = 4;
  localparam int CELLS      = LANES / 4;
  localparam int TAPS       = 4 * CELLS;
  localparam int BANKS      = 8;
  localparam int WQ_DEPTH   = 6;
  localparam int OUTQ_DEPTH = 16;
  localparam int FQ_DEPTH   = 128;

  // number formats
  localparam int FRAC_W     = 6;
  localparam int POS_FRAC   = 16;
  localparam int MAT_W      = 18;
  localparam int TRANS_W    = 26;
  localparam int AXI_ADDR_W = 40;

  // configuration of one frame
  typedef struct packed {
    logic signed [MAT_W-1:0]   a_xx;
    logic signed [MAT_W-1:0]   a_xy;
    logic signed [MAT_W-1:0]   a_yx;
    logic signed [MAT_W-1:0]   a_yy;
    logic signed [TRANS_W-1:0] t_x;
    logic signed [TRANS_W-1:0] t_y;
    logic [7:0]                beta;
    logic [3:0]                width_blocks;
    logic [3:0]                height_blocks;
    logic                      bypass;
    logic [AXI_ADDR_W-1:0]     base0;
    logic [AXI_ADDR_W-1:0]     base1;
    logic [AXI_ADDR_W-1:0]     base2;
    logic [AXI_ADDR_W-1:0]     base3;
    logic [23:0]               pitch;
  } tau_settings_t;

  // footprint of one pass, handed to the prefetch
  typedef struct packed {
    logic [7:0]      pass_index;
    logic [1:0]      group;
    logic [7:0]      wx;
    logic [7:0]      wy;
    logic            need_fill;
    logic [31:0]     span_used;
    logic [32*5-1:0] span_lo;
    logic [32*5-1:0] span_hi;
  } tau_pass_t;

endpackage
