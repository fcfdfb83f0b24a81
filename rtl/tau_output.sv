// -----------------------------------------------------------------------------
// tau_output.sv : return path, output queue and output port
// -----------------------------------------------------------------------------

module tau_output
  import tau_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // issue record, e1
  input  logic                    rec_valid,
  input  logic                    rec_last,
  input  logic [1:0]              rec_cells,
  input  logic                    rec_bypass,
  input  logic                    rec_frame_first,
  input  logic                    rec_frame_last,
  input  logic [1:0]              rec_blended,
  input  logic                    rec_miss,
  input  logic [7:0]              rec_beta,

  // taps for the distribution registers
  output logic [7:0]              current_weight,
  output logic                    current_cell,

  // current beat from the distribution registers, e7
  input  logic [255:0]            current_beat,

  // clamped slice results, slice k at [32*CELLS*k +: 32*CELLS]
  input  logic [4*32*CELLS-1:0]   result,
  input  logic                    clamp_open,

  // credits and drain
  output logic                    credit_ok,
  output logic                    aligned_in_flight,

  // output stream
  output logic [255:0]            m_axis_tdata,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,
  output logic [3:0]              m_axis_tuser
);

  localparam int QUEUE_W = $clog2(OUTQ_DEPTH);

  // ---------------------------------------------------------------------------
  // Record pipeline, e2 to e11
  // ---------------------------------------------------------------------------

  logic [11:2]      stage_valid;
  logic [11:2]      stage_last;
  logic [11:2][1:0] stage_cells;
  logic [11:2]      stage_bypass;
  logic [11:2]      stage_frame_first;
  logic [11:2]      stage_frame_last;
  logic [11:2][1:0] stage_blended;
  logic [11:2]      stage_miss;
  logic [6:2][7:0]  stage_beta;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int s = 2; s <= 11; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= rec_valid;
      for (int s = 3; s <= 11; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    stage_last[2]        <= rec_last;
    stage_cells[2]       <= rec_cells;
    stage_bypass[2]      <= rec_bypass;
    stage_frame_first[2] <= rec_frame_first;
    stage_frame_last[2]  <= rec_frame_last;
    stage_blended[2]     <= rec_blended;
    stage_miss[2]        <= rec_miss;
    for (int s = 3; s <= 11; s++) begin
      stage_last[s]        <= stage_last[s-1];
      stage_cells[s]       <= stage_cells[s-1];
      stage_bypass[s]      <= stage_bypass[s-1];
      stage_frame_first[s] <= stage_frame_first[s-1];
      stage_frame_last[s]  <= stage_frame_last[s-1];
      stage_blended[s]     <= stage_blended[s-1];
      stage_miss[s]        <= stage_miss[s-1];
    end
  end

  always_ff @(posedge clk_core) begin
    stage_beta[2] <= rec_beta;
    for (int s = 3; s <= 6; s++) begin
      stage_beta[s] <= stage_beta[s-1];
    end
  end

  assign current_weight = stage_beta[6];
  assign current_cell   = stage_cells[6][1];

  always_comb begin
    aligned_in_flight = rec_valid & ~rec_bypass;
    for (int s = 2; s <= 11; s++) begin
      aligned_in_flight = aligned_in_flight | (stage_valid[s] & ~stage_bypass[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Current beat delay line, e8 to e11
  // ---------------------------------------------------------------------------

  logic [11:8][255:0] current;

  always_ff @(posedge clk_core) begin
    current[8] <= current_beat;
    for (int s = 9; s <= 11; s++) begin
      current[s] <= current[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers, e11
  // ---------------------------------------------------------------------------

  // The first cell of a split pair waits here one cycle for the second.
  logic [127:0] returned [2];
  logic [1:0]   returned_open;

  for (genvar c = 0; c < 2; c++) begin : g_return
    logic         load;
    logic         clock;
    logic [127:0] data;
    logic         open;

    assign load = stage_valid[10] & stage_cells[10][c];

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    always_ff @(posedge clock) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] <= result[32*CELLS*k + 32*(c % CELLS) +: 32];
      end
    end

    assign returned[c] = data;

    // clamp state when the cell came back
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        open <= 1'b0;
      end else if (load) begin
        open <= clamp_open;
      end
    end

    assign returned_open[c] = open;
  end

  // ---------------------------------------------------------------------------
  // Bypass multiplexer, e12
  // ---------------------------------------------------------------------------

  // A cell that came back through a closed clamp makes the whole beat fall
  // back to the current features, so a supply fault never emits zeros.
  logic         arrive;
  logic         use_bypass;
  logic [255:0] beat_data;
  logic [3:0]   beat_user;
  logic         beat_last;

  assign arrive     = stage_valid[11] & stage_last[11];
  assign use_bypass = stage_bypass[11] | ~returned_open[0] | ~returned_open[1];
  assign beat_data  = use_bypass ? current[11] : {returned[1], returned[0]};
  assign beat_user  = {stage_miss[11],
                       stage_blended[11][1] & ~use_bypass,
                       stage_blended[11][0] & ~use_bypass,
                       stage_frame_first[11]};
  assign beat_last  = stage_frame_last[11];

  // ---------------------------------------------------------------------------
  // Output queue and port register
  // ---------------------------------------------------------------------------

  logic [255:0]       queue_data [OUTQ_DEPTH];
  logic [3:0]         queue_user [OUTQ_DEPTH];
  logic               queue_last [OUTQ_DEPTH];
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W:0]   queue_count;

  logic               port_load;
  logic               from_queue;
  logic               straight;
  logic               push;
  logic               queue_empty;
  logic               port_enable;

  assign queue_empty = queue_count == '0;
  assign port_load   = ~m_axis_tvalid | m_axis_tready;
  assign from_queue  = port_load & ~queue_empty;
  assign straight    = port_load & queue_empty & arrive;
  assign port_enable = from_queue | straight;
  assign push        = arrive & ~straight;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(from_queue);
    end
  end

  // one clock gate for each entry
  for (genvar i = 0; i < OUTQ_DEPTH; i++) begin : g_queue
    logic         clock;
    logic [255:0] data;
    logic [3:0]   user;
    logic         last;

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (push && queue_write == QUEUE_W'(i)),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    always_ff @(posedge clock) begin
      data <= beat_data;
      user <= beat_user;
      last <= beat_last;
    end

    assign queue_data[i] = data;
    assign queue_user[i] = user;
    assign queue_last[i] = last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (port_load) begin
      m_axis_tvalid <= from_queue | arrive;
    end
  end

  // The source of the port register is an AND-OR of one-hot terms, which
  // maps to far fewer cells than a tree of two-input multiplexers. The
  // selects come from registers, so the ready input reaches only the load
  // enable.
  logic [OUTQ_DEPTH-1:0] head_select;
  logic [255:0]          port_data;
  logic [3:0]            port_user;
  logic                  port_last;

  always_comb begin
    port_data = beat_data & {256{queue_empty}};
    port_user = beat_user & {4{queue_empty}};
    port_last = beat_last & queue_empty;
    for (int i = 0; i < OUTQ_DEPTH; i++) begin
      head_select[i] = !queue_empty && queue_read == QUEUE_W'(i);
      port_data      = port_data | (queue_data[i] & {256{head_select[i]}});
      port_user      = port_user | (queue_user[i] & {4{head_select[i]}});
      port_last      = port_last | (queue_last[i] & head_select[i]);
    end
  end

  // The ready input drives the load enable of the port register.
  always_ff @(posedge clk_core) begin
    if (port_enable) begin
      m_axis_tdata <= port_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      m_axis_tuser <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (port_enable) begin
      m_axis_tuser <= port_user;
      m_axis_tlast <= port_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  // A beat takes a credit at its first issue and returns it in the cycle
  // after it leaves the queue, or passes it, into the port register. The
  // return is registered so that m_axis_tready, whose input delay takes
  // 40% of the period, drives only the port and queue registers.
  logic               beat_open;
  logic               first_issue;
  logic               credit_return;
  logic [QUEUE_W:0]   credits_used;
  logic [QUEUE_W+1:0] credits_claimed;

  assign first_issue     = rec_valid & ~beat_open;
  assign credits_claimed = {1'b0, credits_used} + (QUEUE_W + 2)'(first_issue);
  assign credit_ok       = credits_claimed < (QUEUE_W + 2)'(OUTQ_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_open     <= 1'b0;
      credit_return <= 1'b0;
      credits_used  <= '0;
    end else begin
      if (rec_valid) begin
        beat_open <= ~rec_last;
      end
      credit_return <= port_enable;
      credits_used  <= credits_used + (QUEUE_W + 1)'(first_issue) - (QUEUE_W + 1)'(credit_return);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Issue times of the first and last cell of every beat, to check the
  // latency from each cell's own issue.
  logic [7:0]         cycle;
  logic [7:0]         open_time;
  logic [7:0]         first_time [OUTQ_DEPTH];
  logic [7:0]         issue_time [OUTQ_DEPTH];
  logic [QUEUE_W-1:0] time_write;
  logic [QUEUE_W-1:0] time_read;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycle      <= '0;
      time_write <= '0;
      time_read  <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      if (first_issue) begin
        open_time <= cycle;
      end
      if (rec_valid && rec_last) begin
        first_time[time_write] <= beat_open ? open_time : cycle;
        issue_time[time_write] <= cycle;
        time_write             <= time_write + 1'b1;
      end
      if (arrive) begin
        time_read <= time_read + 1'b1;
      end
    end
  end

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
      if (arrive) begin
        issue_to_output: assert (8'(cycle + 8'd1 - issue_time[time_read]) == 8'd11);
        first_issue_to_output: assert (8'(cycle + 8'd1 - first_time[time_read]) <= 8'd12);
      end
      queue_overflow: assert (!(push && queue_count == (QUEUE_W + 1)'(OUTQ_DEPTH)));
      credit_overflow: assert (credits_used <= (QUEUE_W + 1)'(OUTQ_DEPTH));
    end
  end

endmodule
