// -----------------------------------------------------------------------------
// tau_issue_frame.sv : frame take and per-frame pose steps
// -----------------------------------------------------------------------------

module tau_issue_frame
  import tau_pkg::*;
#(
  parameter int POS_W = 28
) (
  input  logic                    clk_core,
  input  logic                    rst_n,

  input  logic                    frame_valid,
  // The blend weight, bypass flag, bases and pitch are the top's.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tau_settings_t           frame_set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    frame_align,
  input  logic                    frame_history,
  output logic                    frame_take,

  input  logic                    last_beat_issued,
  input  logic                    footprint_idle,
  output logic                    frame_start,
  output logic                    frame_active,

  output logic                    aligned,
  output logic                    history,
  output logic [3:0]              width_blocks,
  output logic [3:0]              height_blocks,
  output logic [7:0]              width_last,
  output logic [7:0]              height_last,

  output logic signed [POS_W-1:0] origin_x,
  output logic signed [POS_W-1:0] origin_y,
  output logic signed [POS_W-1:0] cell_step_x,
  output logic signed [POS_W-1:0] cell_step_y,
  output logic signed [POS_W-1:0] row_step_x,
  output logic signed [POS_W-1:0] row_step_y,
  output logic signed [POS_W-1:0] block_step_x,
  output logic signed [POS_W-1:0] block_step_y,
  output logic signed [POS_W-1:0] band_step_x,
  output logic signed [POS_W-1:0] band_step_y,
  output logic signed [POS_W-1:0] span_step_x,
  output logic signed [POS_W-1:0] span_step_y
);

  localparam int STEP_W = MAT_W + 5;

  logic signed [MAT_W-1:0]   a_xx;
  logic signed [MAT_W-1:0]   a_xy;
  logic signed [MAT_W-1:0]   a_yx;
  logic signed [MAT_W-1:0]   a_yy;
  logic signed [TRANS_W-1:0] t_x;
  logic signed [TRANS_W-1:0] t_y;
  logic signed [STEP_W-1:0]  block_x24;
  logic signed [STEP_W-1:0]  block_y24;
  logic signed [STEP_W-1:0]  band_x24;
  logic signed [STEP_W-1:0]  band_y24;
  logic signed [STEP_W-1:0]  span_x23;
  logic signed [STEP_W-1:0]  span_y23;
  logic                      setup_first;
  logic                      setup_second;

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  // The take is registered, so the top sees the pulse in the cycle after the
  // settings were sampled and clears its descriptor at the end of that cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_take   <= 1'b0;
      setup_first  <= 1'b0;
      setup_second <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      frame_take   <= frame_valid && !frame_active && footprint_idle;
      setup_first  <= frame_take;
      setup_second <= setup_first;
      if (frame_valid && !frame_active && footprint_idle) begin
        frame_active <= 1'b1;
      end else if (last_beat_issued) begin
        frame_active <= 1'b0;
      end
    end
  end

  assign frame_start = setup_second;

  // ---------------------------------------------------------------------------
  // Settings of the frame in walk
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (frame_valid && !frame_active && footprint_idle) begin
      a_xx          <= frame_set.a_xx;
      a_xy          <= frame_set.a_xy;
      a_yx          <= frame_set.a_yx;
      a_yy          <= frame_set.a_yy;
      t_x           <= frame_set.t_x;
      t_y           <= frame_set.t_y;
      width_blocks  <= frame_set.width_blocks;
      height_blocks <= frame_set.height_blocks;
      aligned       <= frame_align;
      history       <= frame_history;
    end
  end

  assign origin_x    = POS_W'(t_x);
  assign origin_y    = POS_W'(t_y);
  assign cell_step_x = POS_W'(a_xx);
  assign cell_step_y = POS_W'(a_yx);
  assign row_step_x  = POS_W'(a_xy);
  assign row_step_y  = POS_W'(a_yy);

  // ---------------------------------------------------------------------------
  // Derived steps
  // ---------------------------------------------------------------------------

  // Free-running registers on static settings: the block steps are valid two
  // cycles after the take and the span steps three, when frame_start rises.
  // Twenty-four times an 18-bit step needs 23 bits.
  always_ff @(posedge clk_core) begin
    width_last   <= {width_blocks, 4'b0000} + {1'b0, width_blocks, 3'b000} - 8'd1;
    height_last  <= {height_blocks, 4'b0000} + {1'b0, height_blocks, 3'b000} - 8'd1;
    block_x24    <= (STEP_W'(a_xx) <<< 4) + (STEP_W'(a_xx) <<< 3);
    block_y24    <= (STEP_W'(a_yx) <<< 4) + (STEP_W'(a_yx) <<< 3);
    band_x24     <= (STEP_W'(a_xy) <<< 4) + (STEP_W'(a_xy) <<< 3);
    band_y24     <= (STEP_W'(a_yy) <<< 4) + (STEP_W'(a_yy) <<< 3);
    span_x23     <= block_x24 - STEP_W'(a_xx);
    span_y23     <= block_y24 - STEP_W'(a_yx);
  end

  assign block_step_x    = POS_W'(block_x24);
  assign block_step_y    = POS_W'(block_y24);
  assign band_step_x     = POS_W'(band_x24);
  assign band_step_y     = POS_W'(band_y24);
  assign span_step_x     = POS_W'(span_x23);
  assign span_step_y     = POS_W'(span_y23);

endmodule
