// -----------------------------------------------------------------------------
// tau_top.sv : Auburn-TAU top level, always on
// -----------------------------------------------------------------------------

module tau_top
  import tau_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // input stream, west
  input  logic [255:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tuser,

  // output stream, east
  output logic [255:0]          m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,
  output logic [3:0]            m_axis_tuser,

  // AXI4 read master, north
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,

  // slice supply
  output logic                  pwr_sw_req,
  input  logic                  pwr_sw_good,

  // status and test
  output logic                  status_error,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [19:0]           scan_in,
  output logic [19:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Block reset
  // ---------------------------------------------------------------------------

  // rst_n arrives late in the cycle and resets every unit, so it is
  // registered once at its pin and the reset tree gets a whole cycle. The
  // output port registers that have a reset value take rst_n as well, so
  // that they clear at the first edge that samples it low, one cycle before
  // the units behind them.
  logic reset_q;

  always_ff @(posedge clk_core) begin
    reset_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input stream and current-feature queue
  // ---------------------------------------------------------------------------

  logic          queue_write_valid;
  logic [255:0]  queue_write_data;
  logic          queue_write_ready;
  logic          frame_valid;
  tau_settings_t frame_set;
  logic          frame_take;
  logic          want_on;
  logic          packet_commit;
  logic          beat_ready;
  logic [255:0]  queue_current;

  tau_stream_in u_stream_in (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .queue_write_valid (queue_write_valid),
    .queue_write_data  (queue_write_data),
    .queue_write_ready (queue_write_ready),
    .frame_valid       (frame_valid),
    .frame_set         (frame_set),
    .frame_take        (frame_take),
    .want_on           (want_on),
    .packet_commit     (packet_commit)
  );

  logic rec_valid;
  logic rec_last;

  tau_feature_queue u_feature_queue (
    .clk_core     (clk_core),
    .rst_n        (reset_q),
    .write_valid  (queue_write_valid),
    .write_data   (queue_write_data),
    .write_ready  (queue_write_ready),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .beat_ready   (beat_ready),
    .current_data (queue_current)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic                 frame_align;
  logic                 frame_history;
  logic                 take_align;
  logic                 take_history;
  logic                 slices_on;
  logic                 credit_ok;
  logic [4*BANKS-1:0]   bank_count;
  logic [2*8-1:0]       buf_pass;
  logic [2*6-1:0]       rows_ready;
  logic [2*32-1:0]      row_error;
  logic                 pass_valid;
  logic                 pass_take;
  tau_pass_t            pass_desc;
  logic [7:0]           issue_read;
  logic [7:0]           issue_write;
  logic [63:0]          issue_addr;
  logic [3*TAPS-1:0]    issue_select;
  logic [12*CELLS-1:0]  issue_fraction;
  logic [CELLS-1:0]     issue_blend;
  logic [1:0]           rec_cells;
  logic                 rec_bypass;
  logic                 rec_frame_first;
  logic                 rec_frame_last;
  logic                 rec_pass_last;
  logic [1:0]           rec_blended;
  logic                 rec_miss;

  tau_issue u_issue (
    .clk_core        (clk_core),
    .rst_n           (reset_q),
    .frame_valid     (frame_valid),
    .frame_set       (frame_set),
    .frame_align     (frame_align),
    .frame_history   (frame_history),
    .frame_take      (frame_take),
    .take_align      (take_align),
    .take_history    (take_history),
    .slices_on       (slices_on),
    .beat_ready      (beat_ready),
    .credit_ok       (credit_ok),
    .bank_count      (bank_count),
    .buf_pass        (buf_pass),
    .rows_ready      (rows_ready),
    .row_error       (row_error),
    .pass_valid      (pass_valid),
    .pass_take       (pass_take),
    .pass_desc       (pass_desc),
    .issue_read      (issue_read),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_select    (issue_select),
    .issue_fraction  (issue_fraction),
    .issue_blend     (issue_blend),
    .rec_valid       (rec_valid),
    .rec_last        (rec_last),
    .rec_cells       (rec_cells),
    .rec_bypass      (rec_bypass),
    .rec_frame_first (rec_frame_first),
    .rec_frame_last  (rec_frame_last),
    .rec_pass_last   (rec_pass_last),
    .rec_blended     (rec_blended),
    .rec_miss        (rec_miss)
  );

  // ---------------------------------------------------------------------------
  // Prefetch
  // ---------------------------------------------------------------------------

  logic [1:0]   fill_valid;
  logic [5:0]   fill_bank;
  logic [15:0]  fill_word;
  logic [255:0] fill_data;
  logic         axi_error;

  tau_prefetch u_prefetch (
    .clk_core      (clk_core),
    .rst_n         (reset_q),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .clear         (~slices_on),
    .frame_take    (frame_take),
    .frame_base0   (frame_set.base0),
    .frame_base1   (frame_set.base1),
    .frame_base2   (frame_set.base2),
    .frame_base3   (frame_set.base3),
    .frame_pitch   (frame_set.pitch),
    .pass_valid    (pass_valid),
    .pass_desc     (pass_desc),
    .pass_take     (pass_take),
    .pass_done     (rec_valid & rec_last & rec_pass_last),
    .issue_write   (issue_write),
    .bank_count    (bank_count),
    .buf_pass      (buf_pass),
    .rows_ready    (rows_ready),
    .row_error     (row_error),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .axi_error     (axi_error),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Power sequencer, frame state and slice clock
  // ---------------------------------------------------------------------------

  logic       power_request;
  logic       slices_on_next;
  logic       aligning;
  logic       slice_clock_enable;
  logic       slice_reset_n;
  logic       fault;
  logic       drain_done;
  logic       aligned_in_flight;
  logic [7:0] issue_beta;

  tau_power_seq u_power_seq (
    .clk_core           (clk_core),
    .rst_n              (reset_q),
    .port_rst_n         (rst_n),
    .pwr_sw_good        (pwr_sw_good),
    .power_request      (power_request),
    .want_on            (want_on),
    .drain_done         (drain_done),
    .slices_on          (slices_on),
    .slices_on_next     (slices_on_next),
    .aligning           (aligning),
    .slice_clock_enable (slice_clock_enable),
    .slice_reset_n      (slice_reset_n),
    .fault              (fault)
  );

  // Test mode holds the request high so that scan shift never drops VDD_SW.
  assign pwr_sw_req = power_request | test_mode;

  tau_top_frame u_frame (
    .clk_core            (clk_core),
    .rst_n               (reset_q),
    .port_rst_n          (rst_n),
    .frame_take          (frame_take),
    .take_align          (take_align),
    .take_history        (take_history),
    .frame_width_blocks  (frame_set.width_blocks),
    .frame_height_blocks (frame_set.height_blocks),
    .frame_bypass        (frame_set.bypass),
    .frame_beta          (frame_set.beta),
    .frame_align         (frame_align),
    .frame_history       (frame_history),
    .issue_beta          (issue_beta),
    .rec_valid           (rec_valid),
    .rec_last            (rec_last),
    .rec_frame_last      (rec_frame_last),
    .aligned_in_flight   (aligned_in_flight),
    .aligning            (aligning),
    .slices_on           (slices_on),
    .fault               (fault),
    .drain_done          (drain_done),
    .axi_error           (axi_error),
    .packet_commit       (packet_commit),
    .status_error        (status_error)
  );

  logic slice_clock;
  logic slice_rst_n;

  tau_clock_gate u_slice_clock_gate (
    .clk_core    (clk_core),
    .enable      (slice_clock_enable),
    .test_enable (test_mode | scan_en),
    .gated_clock (slice_clock)
  );

  assign slice_rst_n = reset_q & slice_reset_n;

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic [7:0]             current_weight;
  logic                   current_cell;
  logic [255:0]           current_beat;
  logic [4*32*CELLS-1:0]  result;

  tau_output u_output (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .rec_valid         (rec_valid),
    .rec_last          (rec_last),
    .rec_cells         (rec_cells),
    .rec_bypass        (rec_bypass),
    .rec_frame_first   (rec_frame_first),
    .rec_frame_last    (rec_frame_last),
    .rec_blended       (rec_blended),
    .rec_miss          (rec_miss),
    .rec_beta          (issue_beta),
    .current_weight    (current_weight),
    .current_cell      (current_cell),
    .current_beat      (current_beat),
    .result            (result),
    .clamp_open        (slices_on),
    .credit_ok         (credit_ok),
    .aligned_in_flight (aligned_in_flight),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[3:0] = 4'd0;

  // ---------------------------------------------------------------------------
  // Slice 0, channels 0 to 3 of each cell
  // ---------------------------------------------------------------------------

  logic [7:0]            dist0_issue_read;
  logic [7:0]            dist0_issue_write;
  logic [63:0]           dist0_issue_addr;
  logic [3*TAPS-1:0]     dist0_issue_select;
  logic [12*CELLS-1:0]   dist0_issue_fraction;
  logic [CELLS-1:0]      dist0_issue_blend;
  logic [1:0]            dist0_fill_valid;
  logic [5:0]            dist0_fill_bank;
  logic [15:0]           dist0_fill_word;
  logic [63:0]           dist0_fill_data;
  logic [63:0]           dist0_current_beat;
  logic [32*CELLS-1:0]   dist0_current_data;
  logic [7:0]            dist0_current_weight;
  logic [32*CELLS-1:0]   slice0_result;
  logic [3:0]            slice0_scan_out;

  tau_distribution u_dist0 (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .issue_read_in     (issue_read),
    .issue_write_in    (issue_write),
    .issue_addr_in     (issue_addr),
    .issue_select_in   (issue_select),
    .issue_fraction_in (issue_fraction),
    .issue_blend_in    (issue_blend),
    .issue_read        (dist0_issue_read),
    .issue_write       (dist0_issue_write),
    .issue_addr        (dist0_issue_addr),
    .issue_select      (dist0_issue_select),
    .issue_fraction    (dist0_issue_fraction),
    .issue_blend       (dist0_issue_blend),
    .fill_valid_in     (fill_valid),
    .fill_bank_in      (fill_bank),
    .fill_word_in      (fill_word),
    .fill_data_in      (fill_data[63:0]),
    .fill_valid        (dist0_fill_valid),
    .fill_bank         (dist0_fill_bank),
    .fill_word         (dist0_fill_word),
    .fill_data         (dist0_fill_data),
    .current_cell_in   (current_cell),
    .current_data_in   ({queue_current[159:128], queue_current[31:0]}),
    .current_weight_in (current_weight),
    .current_beat      (dist0_current_beat),
    .current_data      (dist0_current_data),
    .current_weight    (dist0_current_weight)
  );

  assign current_beat[31:0]    = dist0_current_beat[31:0];
  assign current_beat[159:128] = dist0_current_beat[63:32];

  tau_slice u_slice0 (
    .clk_core       (slice_clock),
    .rst_n          (slice_rst_n),
    .issue_read     (dist0_issue_read),
    .issue_write    (dist0_issue_write),
    .issue_addr     (dist0_issue_addr),
    .issue_select   (dist0_issue_select),
    .issue_fraction (dist0_issue_fraction),
    .issue_blend    (dist0_issue_blend),
    .fill_valid     (dist0_fill_valid),
    .fill_bank      (dist0_fill_bank),
    .fill_word      (dist0_fill_word),
    .fill_data      (dist0_fill_data),
    .current_data   (dist0_current_data),
    .current_weight (dist0_current_weight),
    .result_data    (slice0_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice0_scan_out)
  );

  tau_clamp u_clamp0 (
    .clk_core       (clk_core),
    .rst_n          (reset_q),
    .port_rst_n     (rst_n),
    .open_next      (slices_on_next),
    .test_mode      (test_mode),
    .power_request  (power_request),
    .slice_result   (slice0_result),
    .slice_scan_out (slice0_scan_out),
    .result         (result[0 +: 32*CELLS]),
    .scan_out       (scan_out[7:4])
  );

  // ---------------------------------------------------------------------------
  // Slice 1, channels 4 to 7 of each cell
  // ---------------------------------------------------------------------------

  logic [7:0]            dist1_issue_read;
  logic [7:0]            dist1_issue_write;
  logic [63:0]           dist1_issue_addr;
  logic [3*TAPS-1:0]     dist1_issue_select;
  logic [12*CELLS-1:0]   dist1_issue_fraction;
  logic [CELLS-1:0]      dist1_issue_blend;
  logic [1:0]            dist1_fill_valid;
  logic [5:0]            dist1_fill_bank;
  logic [15:0]           dist1_fill_word;
  logic [63:0]           dist1_fill_data;
  logic [63:0]           dist1_current_beat;
  logic [32*CELLS-1:0]   dist1_current_data;
  logic [7:0]            dist1_current_weight;
  logic [32*CELLS-1:0]   slice1_result;
  logic [3:0]            slice1_scan_out;

  tau_distribution u_dist1 (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .issue_read_in     (issue_read),
    .issue_write_in    (issue_write),
    .issue_addr_in     (issue_addr),
    .issue_select_in   (issue_select),
    .issue_fraction_in (issue_fraction),
    .issue_blend_in    (issue_blend),
    .issue_read        (dist1_issue_read),
    .issue_write       (dist1_issue_write),
    .issue_addr        (dist1_issue_addr),
    .issue_select      (dist1_issue_select),
    .issue_fraction    (dist1_issue_fraction),
    .issue_blend       (dist1_issue_blend),
    .fill_valid_in     (fill_valid),
    .fill_bank_in      (fill_bank),
    .fill_word_in      (fill_word),
    .fill_data_in      (fill_data[127:64]),
    .fill_valid        (dist1_fill_valid),
    .fill_bank         (dist1_fill_bank),
    .fill_word         (dist1_fill_word),
    .fill_data         (dist1_fill_data),
    .current_cell_in   (current_cell),
    .current_data_in   ({queue_current[191:160], queue_current[63:32]}),
    .current_weight_in (current_weight),
    .current_beat      (dist1_current_beat),
    .current_data      (dist1_current_data),
    .current_weight    (dist1_current_weight)
  );

  assign current_beat[63:32]   = dist1_current_beat[31:0];
  assign current_beat[191:160] = dist1_current_beat[63:32];

  tau_slice u_slice1 (
    .clk_core       (slice_clock),
    .rst_n          (slice_rst_n),
    .issue_read     (dist1_issue_read),
    .issue_write    (dist1_issue_write),
    .issue_addr     (dist1_issue_addr),
    .issue_select   (dist1_issue_select),
    .issue_fraction (dist1_issue_fraction),
    .issue_blend    (dist1_issue_blend),
    .fill_valid     (dist1_fill_valid),
    .fill_bank      (dist1_fill_bank),
    .fill_word      (dist1_fill_word),
    .fill_data      (dist1_fill_data),
    .current_data   (dist1_current_data),
    .current_weight (dist1_current_weight),
    .result_data    (slice1_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice1_scan_out)
  );

  tau_clamp u_clamp1 (
    .clk_core       (clk_core),
    .rst_n          (reset_q),
    .port_rst_n     (rst_n),
    .open_next      (slices_on_next),
    .test_mode      (test_mode),
    .power_request  (power_request),
    .slice_result   (slice1_result),
    .slice_scan_out (slice1_scan_out),
    .result         (result[32*CELLS +: 32*CELLS]),
    .scan_out       (scan_out[11:8])
  );

  // ---------------------------------------------------------------------------
  // Slice 2, channels 8 to 11 of each cell
  // ---------------------------------------------------------------------------

  logic [7:0]            dist2_issue_read;
  logic [7:0]            dist2_issue_write;
  logic [63:0]           dist2_issue_addr;
  logic [3*TAPS-1:0]     dist2_issue_select;
  logic [12*CELLS-1:0]   dist2_issue_fraction;
  logic [CELLS-1:0]      dist2_issue_blend;
  logic [1:0]            dist2_fill_valid;
  logic [5:0]            dist2_fill_bank;
  logic [15:0]           dist2_fill_word;
  logic [63:0]           dist2_fill_data;
  logic [63:0]           dist2_current_beat;
  logic [32*CELLS-1:0]   dist2_current_data;
  logic [7:0]            dist2_current_weight;
  logic [32*CELLS-1:0]   slice2_result;
  logic [3:0]            slice2_scan_out;

  tau_distribution u_dist2 (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .issue_read_in     (issue_read),
    .issue_write_in    (issue_write),
    .issue_addr_in     (issue_addr),
    .issue_select_in   (issue_select),
    .issue_fraction_in (issue_fraction),
    .issue_blend_in    (issue_blend),
    .issue_read        (dist2_issue_read),
    .issue_write       (dist2_issue_write),
    .issue_addr        (dist2_issue_addr),
    .issue_select      (dist2_issue_select),
    .issue_fraction    (dist2_issue_fraction),
    .issue_blend       (dist2_issue_blend),
    .fill_valid_in     (fill_valid),
    .fill_bank_in      (fill_bank),
    .fill_word_in      (fill_word),
    .fill_data_in      (fill_data[191:128]),
    .fill_valid        (dist2_fill_valid),
    .fill_bank         (dist2_fill_bank),
    .fill_word         (dist2_fill_word),
    .fill_data         (dist2_fill_data),
    .current_cell_in   (current_cell),
    .current_data_in   ({queue_current[223:192], queue_current[95:64]}),
    .current_weight_in (current_weight),
    .current_beat      (dist2_current_beat),
    .current_data      (dist2_current_data),
    .current_weight    (dist2_current_weight)
  );

  assign current_beat[95:64]   = dist2_current_beat[31:0];
  assign current_beat[223:192] = dist2_current_beat[63:32];

  tau_slice u_slice2 (
    .clk_core       (slice_clock),
    .rst_n          (slice_rst_n),
    .issue_read     (dist2_issue_read),
    .issue_write    (dist2_issue_write),
    .issue_addr     (dist2_issue_addr),
    .issue_select   (dist2_issue_select),
    .issue_fraction (dist2_issue_fraction),
    .issue_blend    (dist2_issue_blend),
    .fill_valid     (dist2_fill_valid),
    .fill_bank      (dist2_fill_bank),
    .fill_word      (dist2_fill_word),
    .fill_data      (dist2_fill_data),
    .current_data   (dist2_current_data),
    .current_weight (dist2_current_weight),
    .result_data    (slice2_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice2_scan_out)
  );

  tau_clamp u_clamp2 (
    .clk_core       (clk_core),
    .rst_n          (reset_q),
    .port_rst_n     (rst_n),
    .open_next      (slices_on_next),
    .test_mode      (test_mode),
    .power_request  (power_request),
    .slice_result   (slice2_result),
    .slice_scan_out (slice2_scan_out),
    .result         (result[64*CELLS +: 32*CELLS]),
    .scan_out       (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Slice 3, channels 12 to 15 of each cell
  // ---------------------------------------------------------------------------

  logic [7:0]            dist3_issue_read;
  logic [7:0]            dist3_issue_write;
  logic [63:0]           dist3_issue_addr;
  logic [3*TAPS-1:0]     dist3_issue_select;
  logic [12*CELLS-1:0]   dist3_issue_fraction;
  logic [CELLS-1:0]      dist3_issue_blend;
  logic [1:0]            dist3_fill_valid;
  logic [5:0]            dist3_fill_bank;
  logic [15:0]           dist3_fill_word;
  logic [63:0]           dist3_fill_data;
  logic [63:0]           dist3_current_beat;
  logic [32*CELLS-1:0]   dist3_current_data;
  logic [7:0]            dist3_current_weight;
  logic [32*CELLS-1:0]   slice3_result;
  logic [3:0]            slice3_scan_out;

  tau_distribution u_dist3 (
    .clk_core          (clk_core),
    .rst_n             (reset_q),
    .issue_read_in     (issue_read),
    .issue_write_in    (issue_write),
    .issue_addr_in     (issue_addr),
    .issue_select_in   (issue_select),
    .issue_fraction_in (issue_fraction),
    .issue_blend_in    (issue_blend),
    .issue_read        (dist3_issue_read),
    .issue_write       (dist3_issue_write),
    .issue_addr        (dist3_issue_addr),
    .issue_select      (dist3_issue_select),
    .issue_fraction    (dist3_issue_fraction),
    .issue_blend       (dist3_issue_blend),
    .fill_valid_in     (fill_valid),
    .fill_bank_in      (fill_bank),
    .fill_word_in      (fill_word),
    .fill_data_in      (fill_data[255:192]),
    .fill_valid        (dist3_fill_valid),
    .fill_bank         (dist3_fill_bank),
    .fill_word         (dist3_fill_word),
    .fill_data         (dist3_fill_data),
    .current_cell_in   (current_cell),
    .current_data_in   ({queue_current[255:224], queue_current[127:96]}),
    .current_weight_in (current_weight),
    .current_beat      (dist3_current_beat),
    .current_data      (dist3_current_data),
    .current_weight    (dist3_current_weight)
  );

  assign current_beat[127:96]  = dist3_current_beat[31:0];
  assign current_beat[255:224] = dist3_current_beat[63:32];

  tau_slice u_slice3 (
    .clk_core       (slice_clock),
    .rst_n          (slice_rst_n),
    .issue_read     (dist3_issue_read),
    .issue_write    (dist3_issue_write),
    .issue_addr     (dist3_issue_addr),
    .issue_select   (dist3_issue_select),
    .issue_fraction (dist3_issue_fraction),
    .issue_blend    (dist3_issue_blend),
    .fill_valid     (dist3_fill_valid),
    .fill_bank      (dist3_fill_bank),
    .fill_word      (dist3_fill_word),
    .fill_data      (dist3_fill_data),
    .current_data   (dist3_current_data),
    .current_weight (dist3_current_weight),
    .result_data    (slice3_result),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (slice3_scan_out)
  );

  tau_clamp u_clamp3 (
    .clk_core       (clk_core),
    .rst_n          (reset_q),
    .port_rst_n     (rst_n),
    .open_next      (slices_on_next),
    .test_mode      (test_mode),
    .power_request  (power_request),
    .slice_result   (slice3_result),
    .slice_scan_out (slice3_scan_out),
    .result         (result[96*CELLS +: 32*CELLS]),
    .scan_out       (scan_out[19:16])
  );

endmodule
