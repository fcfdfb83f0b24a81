// -----------------------------------------------------------------------------
// tau_transform.sv : frame walk and incremental affine transform
// -----------------------------------------------------------------------------

module tau_transform
  import tau_pkg::*;
#(
  parameter int POS_W = 28
) (
  input  logic                    clk_core,
  input  logic                    rst_n,

  input  logic                    frame_start,
  input  logic [3:0]              width_blocks,
  input  logic [3:0]              height_blocks,
  input  logic signed [POS_W-1:0] origin_x,
  input  logic signed [POS_W-1:0] origin_y,
  input  logic signed [POS_W-1:0] cell_step_x,
  input  logic signed [POS_W-1:0] cell_step_y,
  input  logic signed [POS_W-1:0] row_step_x,
  input  logic signed [POS_W-1:0] row_step_y,
  input  logic signed [POS_W-1:0] block_step_x,
  input  logic signed [POS_W-1:0] block_step_y,
  input  logic signed [POS_W-1:0] band_step_x,
  input  logic signed [POS_W-1:0] band_step_y,

  output logic [5:0]              info_block,
  input  logic                    info_valid,
  input  logic [4:0]              info_window_x,
  input  logic [4:0]              info_window_y,
  input  logic                    info_fits,

  input  logic                    advance,

  output logic                    pair_valid,
  output logic signed [POS_W-1:0] pair_x0,
  output logic signed [POS_W-1:0] pair_y0,
  output logic signed [POS_W-1:0] pair_x1,
  output logic signed [POS_W-1:0] pair_y1,
  output logic [7:0]              pair_pass,
  output logic [4:0]              pair_window_x,
  output logic [4:0]              pair_window_y,
  output logic                    pair_fits,
  output logic                    pair_frame_first,
  output logic                    pair_frame_last,
  output logic                    pair_pass_last
);

  typedef enum logic [2:0] {
    MOVE_FIRST,
    MOVE_CELL,
    MOVE_ROW,
    MOVE_PASS,
    MOVE_BLOCK,
    MOVE_BAND
  } move_t;

  logic                    walking;
  logic                    fresh;
  logic                    walk_valid;
  logic [3:0]              beat;
  logic [4:0]              row;
  logic [1:0]              group;
  logic [2:0]              block_col;
  logic [2:0]              block_row;
  logic [5:0]              block_index;
  logic [7:0]              pass_index;
  logic signed [POS_W-1:0] cell_x;
  logic signed [POS_W-1:0] cell_y;
  logic signed [POS_W-1:0] line_x;
  logic signed [POS_W-1:0] line_y;
  logic signed [POS_W-1:0] block_x;
  logic signed [POS_W-1:0] block_y;
  logic signed [POS_W-1:0] band_x;
  logic signed [POS_W-1:0] band_y;
  logic [4:0]              walk_window_x;
  logic [4:0]              walk_window_y;
  logic                    walk_fits;
  logic                    next_ready;
  logic [4:0]              next_window_x;
  logic [4:0]              next_window_y;
  logic                    next_fits;

  logic                    pass_end;
  logic                    block_end;
  logic                    col_last;
  logic                    row_last;
  logic                    frame_end;
  logic                    enter_block;
  logic                    can_emit;
  logic                    emit;
  move_t                   move;
  logic signed [POS_W-1:0] base_x;
  logic signed [POS_W-1:0] base_y;
  logic signed [POS_W-1:0] step_x;
  logic signed [POS_W-1:0] step_y;
  logic signed [POS_W-1:0] jump_x;
  logic signed [POS_W-1:0] jump_y;
  logic signed [POS_W-1:0] next_cell_x;
  logic signed [POS_W-1:0] next_cell_y;

  // ---------------------------------------------------------------------------
  // Position in the frame
  // ---------------------------------------------------------------------------

  assign pass_end    = (beat == 4'd11) && (row == 5'd23);
  assign block_end   = pass_end && (group == 2'd3);

  // The block counters move once in 1,152 pairs, so their edge flags are
  // registered and lag them by a cycle.
  always_ff @(posedge clk_core) begin
    col_last <= ({1'b0, block_col} == width_blocks - 4'd1);
    row_last <= ({1'b0, block_row} == height_blocks - 4'd1);
  end

  assign frame_end   = block_end && col_last && row_last;
  assign enter_block = fresh || block_end;

  // A new block needs its window from the footprint unit first.
  assign can_emit = walking && (fresh || !frame_end) && (!enter_block || next_ready);
  assign emit     = advance && can_emit;

  always_comb begin
    if (fresh) begin
      move = MOVE_FIRST;
    end else if (beat != 4'd11) begin
      move = MOVE_CELL;
    end else if (row != 5'd23) begin
      move = MOVE_ROW;
    end else if (group != 2'd3) begin
      move = MOVE_PASS;
    end else if (!col_last) begin
      move = MOVE_BLOCK;
    end else begin
      move = MOVE_BAND;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // The row, block and band moves take their target from a register that is
  // summed ahead, its operands registered first. A row moves at most once in
  // 12 pairs and a block once in 1,152, so the sum has settled three cycles
  // after a move and only the pair step stays in the emit path.
  always_ff @(posedge clk_core) begin
    if (row != 5'd23) begin
      base_x <= line_x;
      base_y <= line_y;
      step_x <= row_step_x;
      step_y <= row_step_y;
    end else if (!col_last) begin
      base_x <= block_x;
      base_y <= block_y;
      step_x <= block_step_x;
      step_y <= block_step_y;
    end else begin
      base_x <= band_x;
      base_y <= band_y;
      step_x <= band_step_x;
      step_y <= band_step_y;
    end
    jump_x <= base_x + step_x;
    jump_y <= base_y + step_y;
  end

  assign next_cell_x = cell_x + (cell_step_x <<< 1);
  assign next_cell_y = cell_y + (cell_step_y <<< 1);

  always_ff @(posedge clk_core) begin
    if (emit) begin
      case (move)
        MOVE_FIRST: begin
          cell_x  <= origin_x;
          cell_y  <= origin_y;
          line_x  <= origin_x;
          line_y  <= origin_y;
          block_x <= origin_x;
          block_y <= origin_y;
          band_x  <= origin_x;
          band_y  <= origin_y;
        end
        MOVE_CELL: begin
          cell_x <= next_cell_x;
          cell_y <= next_cell_y;
        end
        MOVE_ROW: begin
          cell_x <= jump_x;
          cell_y <= jump_y;
          line_x <= jump_x;
          line_y <= jump_y;
        end
        MOVE_PASS: begin
          cell_x <= block_x;
          cell_y <= block_y;
          line_x <= block_x;
          line_y <= block_y;
        end
        MOVE_BLOCK: begin
          cell_x  <= jump_x;
          cell_y  <= jump_y;
          line_x  <= jump_x;
          line_y  <= jump_y;
          block_x <= jump_x;
          block_y <= jump_y;
        end
        default: begin
          cell_x  <= jump_x;
          cell_y  <= jump_y;
          line_x  <= jump_x;
          line_y  <= jump_y;
          block_x <= jump_x;
          block_y <= jump_y;
          band_x  <= jump_x;
          band_y  <= jump_y;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Walk counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      fresh      <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (frame_start) begin
        walking <= 1'b1;
        fresh   <= 1'b1;
      end else begin
        if (emit) begin
          fresh <= 1'b0;
        end
        if (!fresh && frame_end) begin
          walking <= 1'b0;
        end
      end
      if (advance) begin
        walk_valid <= can_emit;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit) begin
      case (move)
        MOVE_FIRST: begin
          beat        <= '0;
          row         <= '0;
          group       <= '0;
          block_col   <= '0;
          block_row   <= '0;
          block_index <= '0;
          pass_index  <= '0;
        end
        MOVE_CELL: begin
          beat <= beat + 4'd1;
        end
        MOVE_ROW: begin
          beat <= '0;
          row  <= row + 5'd1;
        end
        MOVE_PASS: begin
          beat       <= '0;
          row        <= '0;
          group      <= group + 2'd1;
          pass_index <= pass_index + 8'd1;
        end
        MOVE_BLOCK: begin
          beat        <= '0;
          row         <= '0;
          group       <= '0;
          block_col   <= block_col + 3'd1;
          block_index <= block_index + 6'd1;
          pass_index  <= pass_index + 8'd1;
        end
        default: begin
          beat        <= '0;
          row         <= '0;
          group       <= '0;
          block_col   <= '0;
          block_row   <= block_row + 3'd1;
          block_index <= block_index + 6'd1;
          pass_index  <= pass_index + 8'd1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Window of the current and the next block
  // ---------------------------------------------------------------------------

  assign info_block = fresh ? 6'd0 : block_index + 6'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
    end else if (frame_start || (emit && enter_block)) begin
      next_ready <= 1'b0;
    end else if (info_valid) begin
      next_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!next_ready) begin
      next_window_x <= info_window_x;
      next_window_y <= info_window_y;
      next_fits     <= info_fits;
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit && enter_block) begin
      walk_window_x <= next_window_x;
      walk_window_y <= next_window_y;
      walk_fits     <= next_fits;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair positions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      pair_x0          <= cell_x;
      pair_y0          <= cell_y;
      pair_x1          <= cell_x + cell_step_x;
      pair_y1          <= cell_y + cell_step_y;
      pair_pass        <= pass_index;
      pair_window_x    <= walk_window_x;
      pair_window_y    <= walk_window_y;
      pair_fits        <= walk_fits;
      pair_frame_first <= (block_index == 6'd0) && (group == 2'd0) && (row == 5'd0) && (beat == 4'd0);
      pair_frame_last  <= frame_end;
      pair_pass_last   <= pass_end;
    end
  end

endmodule
