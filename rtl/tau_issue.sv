// -----------------------------------------------------------------------------
// tau_issue.sv : frame walk, footprint, taps and issue arbiter
// -----------------------------------------------------------------------------

module tau_issue
  import tau_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // frame descriptor
  input  logic                     frame_valid,
  input  tau_settings_t            frame_set,
  input  logic                     frame_align,
  input  logic                     frame_history,
  output logic                     frame_take,
  output logic                     take_align,
  output logic                     take_history,
  input  logic                     slices_on,

  // feature queue and credits
  input  logic                     beat_ready,
  input  logic                     credit_ok,

  // fill state
  input  logic [4*BANKS-1:0]       bank_count,
  input  logic [2*8-1:0]           buf_pass,
  input  logic [2*6-1:0]           rows_ready,
  input  logic [2*32-1:0]          row_error,

  // pass descriptors
  output logic                     pass_valid,
  input  logic                     pass_take,
  output tau_pass_t                pass_desc,

  // issue bus
  output logic [BANKS-1:0]         issue_read,
  output logic [BANKS-1:0]         issue_write,
  output logic [8*BANKS-1:0]       issue_addr,
  output logic [3*TAPS-1:0]        issue_select,
  output logic [12*CELLS-1:0]      issue_fraction,
  output logic [CELLS-1:0]         issue_blend,

  // issue record
  output logic                     rec_valid,
  output logic                     rec_last,
  output logic [1:0]               rec_cells,
  output logic                     rec_bypass,
  output logic                     rec_frame_first,
  output logic                     rec_frame_last,
  output logic                     rec_pass_last,
  output logic [1:0]               rec_blended,
  output logic                     rec_miss
);

  localparam int POS_W = 28;

  logic                    frame_start;
  logic                    frame_active;
  logic                    footprint_idle;
  logic                    aligned;
  logic                    history;
  logic                    fill_frame;
  logic [3:0]              width_blocks;
  logic [3:0]              height_blocks;
  logic [7:0]              width_last;
  logic [7:0]              height_last;
  logic signed [POS_W-1:0] origin_x;
  logic signed [POS_W-1:0] origin_y;
  logic signed [POS_W-1:0] cell_step_x;
  logic signed [POS_W-1:0] cell_step_y;
  logic signed [POS_W-1:0] row_step_x;
  logic signed [POS_W-1:0] row_step_y;
  logic signed [POS_W-1:0] block_step_x;
  logic signed [POS_W-1:0] block_step_y;
  logic signed [POS_W-1:0] band_step_x;
  logic signed [POS_W-1:0] band_step_y;
  logic signed [POS_W-1:0] span_step_x;
  logic signed [POS_W-1:0] span_step_y;

  logic [5:0]              info_block;
  logic                    info_valid;
  logic [4:0]              info_window_x;
  logic [4:0]              info_window_y;
  logic                    info_fits;

  logic                    advance;
  logic                    pair_valid;
  logic signed [POS_W-1:0] pair_x0;
  logic signed [POS_W-1:0] pair_y0;
  logic signed [POS_W-1:0] pair_x1;
  logic signed [POS_W-1:0] pair_y1;
  logic [7:0]              pair_pass;
  logic [4:0]              pair_window_x;
  logic [4:0]              pair_window_y;
  logic                    pair_fits;
  logic                    pair_frame_first;
  logic                    pair_frame_last;
  logic                    pair_pass_last;

  logic                    cand_valid;
  logic [7:0]              cand_pass;
  logic                    cand_fits;
  logic                    cand_frame_first;
  logic                    cand_frame_last;
  logic                    cand_pass_last;
  logic [1:0]              cand_reads;
  logic                    cand_split;
  logic [5:0]              cand_need;
  logic                    cand_rows_ok;
  logic [BANKS-1:0]        cand_read_x;
  logic [BANKS-1:0]        cand_read_y;
  logic [7:0]              cand_row_word_x;
  logic [7:0]              cand_row_word_y;
  logic [11:0]             cand_col_word_x;
  logic [11:0]             cand_col_word_y;
  logic [1:0]              cand_errors;
  logic [23:0]             cand_select;
  logic [23:0]             cand_fraction;

  assign fill_frame = aligned && history;

  // alignment and history as sampled for the frame, valid with frame_take
  assign take_align   = aligned;
  assign take_history = history;

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------

  tau_issue_frame #(
    .POS_W (POS_W)
  ) u_frame (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .frame_valid      (frame_valid),
    .frame_set        (frame_set),
    .frame_align      (frame_align),
    .frame_history    (frame_history),
    .frame_take       (frame_take),
    .last_beat_issued (rec_valid && rec_last && rec_frame_last),
    .footprint_idle   (footprint_idle),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .aligned          (aligned),
    .history          (history),
    .width_blocks     (width_blocks),
    .height_blocks    (height_blocks),
    .width_last       (width_last),
    .height_last      (height_last),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .cell_step_x      (cell_step_x),
    .cell_step_y      (cell_step_y),
    .row_step_x       (row_step_x),
    .row_step_y       (row_step_y),
    .block_step_x     (block_step_x),
    .block_step_y     (block_step_y),
    .band_step_x      (band_step_x),
    .band_step_y      (band_step_y),
    .span_step_x      (span_step_x),
    .span_step_y      (span_step_y)
  );

  // ---------------------------------------------------------------------------
  // Footprint and pass descriptors
  // ---------------------------------------------------------------------------

  tau_footprint #(
    .POS_W (POS_W)
  ) u_footprint (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .fill_frame      (fill_frame),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .width_last      (width_last),
    .height_last     (height_last),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .row_step_x      (row_step_x),
    .row_step_y      (row_step_y),
    .block_step_x    (block_step_x),
    .block_step_y    (block_step_y),
    .band_step_x     (band_step_x),
    .band_step_y     (band_step_y),
    .span_step_x     (span_step_x),
    .span_step_y     (span_step_y),
    .idle            (footprint_idle),
    .info_block      (info_block),
    .info_valid      (info_valid),
    .info_window_x   (info_window_x),
    .info_window_y   (info_window_y),
    .info_fits       (info_fits),
    .pass_valid      (pass_valid),
    .pass_take       (pass_take),
    .pass_desc       (pass_desc)
  );

  // ---------------------------------------------------------------------------
  // Candidate pipeline
  // ---------------------------------------------------------------------------

  tau_transform #(
    .POS_W (POS_W)
  ) u_transform (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .width_blocks     (width_blocks),
    .height_blocks    (height_blocks),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .cell_step_x      (cell_step_x),
    .cell_step_y      (cell_step_y),
    .row_step_x       (row_step_x),
    .row_step_y       (row_step_y),
    .block_step_x     (block_step_x),
    .block_step_y     (block_step_y),
    .band_step_x      (band_step_x),
    .band_step_y      (band_step_y),
    .info_block       (info_block),
    .info_valid       (info_valid),
    .info_window_x    (info_window_x),
    .info_window_y    (info_window_y),
    .info_fits        (info_fits),
    .advance          (advance),
    .pair_valid       (pair_valid),
    .pair_x0          (pair_x0),
    .pair_y0          (pair_y0),
    .pair_x1          (pair_x1),
    .pair_y1          (pair_y1),
    .pair_pass        (pair_pass),
    .pair_window_x    (pair_window_x),
    .pair_window_y    (pair_window_y),
    .pair_fits        (pair_fits),
    .pair_frame_first (pair_frame_first),
    .pair_frame_last  (pair_frame_last),
    .pair_pass_last   (pair_pass_last)
  );

  tau_tap_gen #(
    .POS_W (POS_W)
  ) u_tap_gen (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .advance          (advance),
    .fill_frame       (fill_frame),
    .width_last       (width_last),
    .height_last      (height_last),
    .buf_pass         (buf_pass),
    .rows_ready       (rows_ready),
    .row_error        (row_error),
    .pair_valid       (pair_valid),
    .pair_x0          (pair_x0),
    .pair_y0          (pair_y0),
    .pair_x1          (pair_x1),
    .pair_y1          (pair_y1),
    .pair_pass        (pair_pass),
    .pair_window_x    (pair_window_x),
    .pair_window_y    (pair_window_y),
    .pair_fits        (pair_fits),
    .pair_frame_first (pair_frame_first),
    .pair_frame_last  (pair_frame_last),
    .pair_pass_last   (pair_pass_last),
    .cand_valid       (cand_valid),
    .cand_pass        (cand_pass),
    .cand_fits        (cand_fits),
    .cand_frame_first (cand_frame_first),
    .cand_frame_last  (cand_frame_last),
    .cand_pass_last   (cand_pass_last),
    .cand_reads       (cand_reads),
    .cand_split       (cand_split),
    .cand_need        (cand_need),
    .cand_rows_ok     (cand_rows_ok),
    .cand_read_x      (cand_read_x),
    .cand_read_y      (cand_read_y),
    .cand_row_word_x  (cand_row_word_x),
    .cand_row_word_y  (cand_row_word_y),
    .cand_col_word_x  (cand_col_word_x),
    .cand_col_word_y  (cand_col_word_y),
    .cand_errors      (cand_errors),
    .cand_select      (cand_select),
    .cand_fraction    (cand_fraction)
  );

  // ---------------------------------------------------------------------------
  // Arbiter and issue register
  // ---------------------------------------------------------------------------

  tau_issue_arbiter u_arbiter (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .aligned          (aligned),
    .fill_frame       (fill_frame),
    .cand_valid       (cand_valid),
    .cand_pass        (cand_pass),
    .cand_fits        (cand_fits),
    .cand_frame_first (cand_frame_first),
    .cand_frame_last  (cand_frame_last),
    .cand_pass_last   (cand_pass_last),
    .cand_reads       (cand_reads),
    .cand_split       (cand_split),
    .cand_need        (cand_need),
    .cand_rows_ok     (cand_rows_ok),
    .cand_read_x      (cand_read_x),
    .cand_read_y      (cand_read_y),
    .cand_row_word_x  (cand_row_word_x),
    .cand_row_word_y  (cand_row_word_y),
    .cand_col_word_x  (cand_col_word_x),
    .cand_col_word_y  (cand_col_word_y),
    .cand_errors      (cand_errors),
    .cand_select      (cand_select),
    .cand_fraction    (cand_fraction),
    .advance          (advance),
    .slices_on        (slices_on),
    .beat_ready       (beat_ready),
    .credit_ok        (credit_ok),
    .bank_count       (bank_count),
    .buf_pass         (buf_pass),
    .rows_ready       (rows_ready),
    .issue_read       (issue_read),
    .issue_write      (issue_write),
    .issue_addr       (issue_addr),
    .issue_select     (issue_select),
    .issue_fraction   (issue_fraction),
    .issue_blend      (issue_blend),
    .rec_valid        (rec_valid),
    .rec_last         (rec_last),
    .rec_cells        (rec_cells),
    .rec_bypass       (rec_bypass),
    .rec_frame_first  (rec_frame_first),
    .rec_frame_last   (rec_frame_last),
    .rec_pass_last    (rec_pass_last),
    .rec_blended      (rec_blended),
    .rec_miss         (rec_miss)
  );

endmodule
