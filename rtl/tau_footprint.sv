// -----------------------------------------------------------------------------
// tau_footprint.sv : block windows, row spans and pass descriptors
// -----------------------------------------------------------------------------

module tau_footprint
  import tau_pkg::*;
#(
  parameter int POS_W = 28
) (
  input  logic                    clk_core,
  input  logic                    rst_n,

  input  logic                    frame_start,
  input  logic                    fill_frame,
  input  logic [3:0]              width_blocks,
  input  logic [3:0]              height_blocks,
  input  logic [7:0]              width_last,
  input  logic [7:0]              height_last,
  input  logic signed [POS_W-1:0] origin_x,
  input  logic signed [POS_W-1:0] origin_y,
  input  logic signed [POS_W-1:0] row_step_x,
  input  logic signed [POS_W-1:0] row_step_y,
  input  logic signed [POS_W-1:0] block_step_x,
  input  logic signed [POS_W-1:0] block_step_y,
  input  logic signed [POS_W-1:0] band_step_x,
  input  logic signed [POS_W-1:0] band_step_y,
  input  logic signed [POS_W-1:0] span_step_x,
  input  logic signed [POS_W-1:0] span_step_y,
  output logic                    idle,

  input  logic [5:0]              info_block,
  output logic                    info_valid,
  output logic [4:0]              info_window_x,
  output logic [4:0]              info_window_y,
  output logic                    info_fits,

  output logic                    pass_valid,
  input  logic                    pass_take,
  output tau_pass_t               pass_desc
);

  localparam int INT_W = POS_W - POS_FRAC;

  // Step numbers of a block. The origin enters the segment register at
  // step 0 and every segment of the block follows, one a cycle, so the box
  // takes the first segment at step 3 and the last at step 26. The window
  // settles at step 27, the segments run again from step 28, and their span
  // updates land in steps 31 to 54.
  localparam logic [5:0] STEP_BOX_FIRST   = 6'd3;
  localparam logic [5:0] STEP_BOX_LAST    = 6'd26;
  localparam logic [5:0] STEP_WINDOW      = 6'd27;
  localparam logic [5:0] STEP_SPANS       = 6'd28;
  localparam logic [5:0] STEP_UPDATE_LOW  = 6'd31;
  localparam logic [5:0] STEP_UPDATE_HIGH = 6'd54;

  typedef enum logic [1:0] {
    WORK_EMPTY,
    WORK_BUSY,
    WORK_OFFER
  } work_t;

  // block under work, or next to work on
  logic                    remaining;
  logic [5:0]              block_index;
  logic [2:0]              block_col;
  logic [2:0]              block_row;
  logic signed [POS_W-1:0] block_x;
  logic signed [POS_W-1:0] block_y;
  logic signed [POS_W-1:0] band_x;
  logic signed [POS_W-1:0] band_y;
  logic                    col_last;
  logic                    row_last;
  logic signed [POS_W-1:0] jump_x;
  logic signed [POS_W-1:0] jump_y;

  // work state
  work_t                   work;
  logic [5:0]              step;
  logic [1:0]              group;
  logic                    block_taken;
  logic [7:0]              work_window_x;
  logic [7:0]              work_window_y;
  logic                    work_fits;
  logic                    work_fill;
  logic [31:0]             work_used;
  logic [31:0][4:0]        work_low;
  logic [31:0][4:0]        work_high;

  // segment pipeline
  logic                    segment_origin;
  logic signed [POS_W-1:0] segment_x;
  logic signed [POS_W-1:0] segment_y;
  logic signed [INT_W-1:0] start_floor_x;
  logic signed [INT_W-1:0] start_floor_y;
  logic signed [INT_W-1:0] end_floor_x;
  logic signed [INT_W-1:0] end_floor_y;
  logic signed [INT_W-1:0] floor_x_low;
  logic signed [INT_W-1:0] floor_y_low;
  logic signed [INT_W-1:0] reach_x;
  logic signed [INT_W-1:0] reach_y;
  logic [7:0]              map_x_low;
  logic [7:0]              map_x_high;
  logic [7:0]              map_y_low;
  logic [7:0]              map_y_high;
  logic [7:0]              local_x_low;
  logic [7:0]              local_x_high;
  logic [7:0]              local_y_low;
  logic [7:0]              local_y_high;
  logic [4:0]              span_col_low;
  logic [4:0]              span_col_high;
  logic [4:0]              span_row_low;
  logic [4:0]              span_row_high;
  logic                    span_update;

  // window box of the block
  logic                    box_first;
  logic                    box_second;
  logic                    x_falls;
  logic                    y_falls;
  logic signed [INT_W-1:0] box_x_low;
  logic signed [INT_W-1:0] box_x_high;
  logic signed [INT_W-1:0] box_y_low;
  logic signed [INT_W-1:0] box_y_high;
  logic [7:0]              window_x;
  logic [7:0]              window_y;
  logic [7:0]              window_x_end;
  logic [7:0]              window_y_end;
  logic [7:0]              window_width;
  logic [7:0]              window_height;

  function automatic logic [7:0] clamp_cell(input logic signed [INT_W-1:0] value,
                                            input logic [7:0] last);
    logic [7:0] result;
    if (value[INT_W-1]) begin
      result = 8'd0;
    end else if ((value[INT_W-2:8] != '0) || (value[7:0] > last)) begin
      result = last;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Block order
  // ---------------------------------------------------------------------------

  // The block position moves once per block, at least 55 cycles apart, so
  // its edge flags and the next origin are summed ahead in free-running
  // registers.
  always_ff @(posedge clk_core) begin
    col_last <= ({1'b0, block_col} == width_blocks - 4'd1);
    row_last <= ({1'b0, block_row} == height_blocks - 4'd1);
    if (col_last) begin
      jump_x <= band_x + band_step_x;
      jump_y <= band_y + band_step_y;
    end else begin
      jump_x <= block_x + block_step_x;
      jump_y <= block_y + block_step_y;
    end
  end

  assign block_taken = (work == WORK_OFFER) && pass_take && (group == 2'd3);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      remaining <= 1'b0;
    end else if (frame_start) begin
      remaining <= 1'b1;
    end else if (block_taken && col_last && row_last) begin
      remaining <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      block_index <= '0;
      block_col   <= '0;
      block_row   <= '0;
      block_x     <= origin_x;
      block_y     <= origin_y;
      band_x      <= origin_x;
      band_y      <= origin_y;
    end else if (block_taken) begin
      block_index <= block_index + 6'd1;
      block_x     <= jump_x;
      block_y     <= jump_y;
      if (col_last) begin
        block_col <= '0;
        block_row <= block_row + 3'd1;
        band_x    <= jump_x;
        band_y    <= jump_y;
      end else begin
        block_col <= block_col + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Work sequence
  // ---------------------------------------------------------------------------

  // One table serves both the work and the descriptors: a block is worked
  // on once the last descriptor of the block before it is taken. The
  // prefetch takes pass p+1 only after issuing every burst of pass p, and
  // pass p's reads wait for those bursts, so the 55 steps are over before
  // the hand-over can release the first pass of the new block.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      work  <= WORK_EMPTY;
      step  <= '0;
      group <= '0;
    end else begin
      case (work)
        WORK_EMPTY: begin
          step <= '0;
          if (remaining && !frame_start) begin
            work <= WORK_BUSY;
          end
        end
        WORK_BUSY: begin
          step  <= step + 6'd1;
          group <= '0;
          if ((step == STEP_SPANS && !work_fill) || step == STEP_UPDATE_HIGH) begin
            work <= WORK_OFFER;
          end
        end
        default: begin
          if (pass_take) begin
            group <= group + 2'd1;
          end
          if (block_taken) begin
            work <= WORK_EMPTY;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Row segments
  // ---------------------------------------------------------------------------

  // The segment register runs free: it takes the block origin at steps 0
  // and 27 and steps one row a cycle after them; other values go unused.
  always_ff @(posedge clk_core) begin
    segment_origin <= (work == WORK_EMPTY) || (work == WORK_BUSY && step == STEP_WINDOW - 6'd1);
  end

  always_ff @(posedge clk_core) begin
    if (segment_origin) begin
      segment_x <= block_x;
      segment_y <= block_y;
    end else begin
      segment_x <= segment_x + row_step_x;
      segment_y <= segment_y + row_step_y;
    end
  end

  // Floors of both segment ends
  always_ff @(posedge clk_core) begin
    start_floor_x <= segment_x[POS_W-1:POS_FRAC];
    start_floor_y <= segment_y[POS_W-1:POS_FRAC];
    end_floor_x   <= INT_W'((segment_x + span_step_x) >>> POS_FRAC);
    end_floor_y   <= INT_W'((segment_y + span_step_y) >>> POS_FRAC);
  end

  // The sign of the span step tells which end is the low one.
  always_ff @(posedge clk_core) begin
    if (span_step_x[POS_W-1]) begin
      floor_x_low <= end_floor_x;
      reach_x     <= start_floor_x + INT_W'(1);
    end else begin
      floor_x_low <= start_floor_x;
      reach_x     <= end_floor_x + INT_W'(1);
    end
    if (span_step_y[POS_W-1]) begin
      floor_y_low <= end_floor_y;
      reach_y     <= start_floor_y + INT_W'(1);
    end else begin
      floor_y_low <= start_floor_y;
      reach_y     <= end_floor_y + INT_W'(1);
    end
  end

  // Tap box of a segment, clamped to the map and made window-local
  assign map_x_low    = clamp_cell(floor_x_low, width_last);
  assign map_x_high   = clamp_cell(reach_x, width_last);
  assign map_y_low    = clamp_cell(floor_y_low, height_last);
  assign map_y_high   = clamp_cell(reach_y, height_last);
  assign local_x_low  = map_x_low - work_window_x;
  assign local_x_high = map_x_high - work_window_x;
  assign local_y_low  = map_y_low - work_window_y;
  assign local_y_high = map_y_high - work_window_y;

  always_ff @(posedge clk_core) begin
    span_col_low  <= local_x_low[4:0];
    span_col_high <= local_x_high[4:0];
    span_row_low  <= local_y_low[4:0];
    span_row_high <= local_y_high[4:0];
  end

  // ---------------------------------------------------------------------------
  // Window of the block
  // ---------------------------------------------------------------------------

  // Box edges move monotonically down the block, with the signs of a_xy and
  // a_yy, so each edge comes from either the first or the last row segment.
  assign box_first  = (work == WORK_BUSY) && (step == STEP_BOX_FIRST);
  assign box_second = (work == WORK_BUSY) && (step == STEP_BOX_LAST);
  assign x_falls    = row_step_x[POS_W-1];
  assign y_falls    = row_step_y[POS_W-1];

  always_ff @(posedge clk_core) begin
    if ((box_first && !x_falls) || (box_second && x_falls)) begin
      box_x_low <= floor_x_low;
    end
    if ((box_second && !x_falls) || (box_first && x_falls)) begin
      box_x_high <= reach_x;
    end
    if ((box_first && !y_falls) || (box_second && y_falls)) begin
      box_y_low <= floor_y_low;
    end
    if ((box_second && !y_falls) || (box_first && y_falls)) begin
      box_y_high <= reach_y;
    end
  end

  assign window_x      = clamp_cell(box_x_low, width_last);
  assign window_y      = clamp_cell(box_y_low, height_last);
  assign window_x_end  = clamp_cell(box_x_high, width_last);
  assign window_y_end  = clamp_cell(box_y_high, height_last);
  assign window_width  = window_x_end - window_x;
  assign window_height = window_y_end - window_y;

  always_ff @(posedge clk_core) begin
    if (work == WORK_BUSY && step == STEP_WINDOW) begin
      work_window_x <= window_x;
      work_window_y <= window_y;
      work_fits     <= (window_width <= 8'd31) && (window_height <= 8'd31);
      work_fill     <= fill_frame && (window_width <= 8'd31) && (window_height <= 8'd31);
    end
  end

  // ---------------------------------------------------------------------------
  // Span table
  // ---------------------------------------------------------------------------

  assign span_update = (work == WORK_BUSY)
                    && work_fill
                    && (step >= STEP_UPDATE_LOW)
                    && (step <= STEP_UPDATE_HIGH);

  always_ff @(posedge clk_core) begin
    if (work == WORK_BUSY && step == 6'd0) begin
      work_used <= '0;
    end else if (span_update) begin
      for (int v = 0; v < 32; v++) begin
        if (5'(v) >= span_row_low && 5'(v) <= span_row_high) begin
          work_used[v] <= 1'b1;
        end
      end
    end
  end

  // The span ends of a row move monotonically with the segment, and the
  // segments that cover a row come in one run, so the lowest column is the
  // first or the last one written and the same holds for the highest.
  always_ff @(posedge clk_core) begin
    if (span_update) begin
      for (int v = 0; v < 32; v++) begin
        if (5'(v) >= span_row_low && 5'(v) <= span_row_high) begin
          if (!work_used[v] || x_falls) begin
            work_low[v] <= span_col_low;
          end
          if (!work_used[v] || !x_falls) begin
            work_high[v] <= span_col_high;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  assign pass_valid           = (work == WORK_OFFER);
  assign pass_desc.pass_index = {block_index, group};
  assign pass_desc.group      = group;
  assign pass_desc.wx         = work_window_x;
  assign pass_desc.wy         = work_window_y;
  assign pass_desc.need_fill  = work_fill;
  assign pass_desc.span_used  = work_used;

  assign pass_desc.span_lo = work_low;
  assign pass_desc.span_hi = work_high;

  // ---------------------------------------------------------------------------
  // Window for the walk
  // ---------------------------------------------------------------------------

  // The walk asks for a block before it enters it, so the block is the one
  // under work once its window is settled.
  assign info_valid    = ((work == WORK_BUSY && step > STEP_WINDOW) || work == WORK_OFFER)
                      && (block_index == info_block);
  assign info_window_x = work_window_x[4:0];
  assign info_window_y = work_window_y[4:0];
  assign info_fits     = work_fits;

  assign idle = !remaining && (work == WORK_EMPTY);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks judge nothing until a reset has acted: before that, the
  // registers hold whatever values the simulator started them with. A reset
  // register that merely starts low, or takes a pin that its driver has not
  // yet reset, acts for one edge and may let random inputs in at the next.
  // Only a reset seen at two edges in a row has acted: by the second edge
  // the driver of the pin has itself been reset (the block reset pin in the
  // top, the sequencer's slice reset in a slice), so the reset lasts until
  // that driver releases it.
  logic reset_seen = 1'b0;
  logic checks_on  = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_on) begin
      assert (!(pass_take && work != WORK_OFFER))
        else $error("descriptor taken while none is offered");
      assert (!(frame_start && !idle))
        else $error("frame start with descriptors of the last frame pending");
      assert (!(work == WORK_BUSY && step >= STEP_UPDATE_LOW - 6'd1 && step < STEP_UPDATE_HIGH && work_fill
                && (local_x_low > 8'd31 || local_x_high > 8'd31 || local_y_low > 8'd31 || local_y_high > 8'd31)))
        else $error("row segment outside the window of a fitting block");
    end
  end

endmodule
