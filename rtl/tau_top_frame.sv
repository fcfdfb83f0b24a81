// -----------------------------------------------------------------------------
// tau_top_frame.sv : frame alignment, history and status
// -----------------------------------------------------------------------------

module tau_top_frame (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          port_rst_n,

  // frame descriptor as the issue side takes it
  input  logic          frame_take,
  input  logic          take_align,
  input  logic          take_history,
  input  logic [3:0]    frame_width_blocks,
  input  logic [3:0]    frame_height_blocks,
  input  logic          frame_bypass,
  input  logic [7:0]    frame_beta,
  output logic          frame_align,
  output logic          frame_history,
  output logic [7:0]    issue_beta,

  // issue records
  input  logic          rec_valid,
  input  logic          rec_last,
  input  logic          rec_frame_last,
  input  logic          aligned_in_flight,

  // power sequencer
  input  logic          aligning,
  input  logic          slices_on,
  input  logic          fault,
  output logic          drain_done,

  // status
  input  logic          axi_error,
  input  logic          packet_commit,
  output logic          status_error
);

  logic       aligned_frame;
  logic       frame_clean;
  logic       history_valid;
  logic [7:0] last_grid;
  logic [7:0] grid;
  logic       same_grid;
  logic       frame_end;
  logic       completes;

  assign grid      = {frame_height_blocks, frame_width_blocks};
  assign same_grid = grid == last_grid;
  assign frame_end = rec_valid & rec_last & rec_frame_last;

  // An aligned frame that ends with no fault makes the history valid. The
  // issue side samples the next frame a cycle after that end at the earliest.
  assign completes     = frame_end & aligned_frame & frame_clean;
  assign frame_align   = aligning & ~frame_bypass;
  assign frame_history = history_valid & same_grid;
  assign drain_done    = ~aligned_frame & ~aligned_in_flight & ~(frame_take & take_align);

  // aligned frame on the issue side
  // The issue side samples frame_align and frame_history one cycle before
  // frame_take, so the top keeps the values it latched, not a fresh sample.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      aligned_frame <= 1'b0;
      frame_clean   <= 1'b0;
    end else if (frame_take) begin
      aligned_frame <= take_align;
      frame_clean   <= ~fault;
    end else begin
      if (frame_end) begin
        aligned_frame <= 1'b0;
      end
      if (fault) begin
        frame_clean <= 1'b0;
      end
    end
  end

  // history
  // History is dropped in every cycle that the slices are off, a fault
  // included, so a frame taken in the first cycle of ON never sees the history
  // of an earlier power-up.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      last_grid     <= 8'd0;
    end else begin
      if (!slices_on) begin
        history_valid <= 1'b0;
      end else if (frame_take && take_align) begin
        history_valid <= take_history;
      end else if (completes) begin
        history_valid <= 1'b1;
      end
      if (frame_take && take_align) begin
        last_grid <= grid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_take) begin
      issue_beta <= frame_beta;
    end
  end

  // sticky error, cleared by a configuration packet
  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      status_error <= 1'b0;
    end else if (axi_error || fault) begin
      status_error <= 1'b1;
    end else if (packet_commit) begin
      status_error <= 1'b0;
    end
  end

endmodule
