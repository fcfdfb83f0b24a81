// -----------------------------------------------------------------------------
// tau_output.sv : return path, output queue and output port
// -----------------------------------------------------------------------------

module tau_output
  import tau_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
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
  // Record pipeline, e2 to e12
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [1:0] cells;
    logic       bypass;
    logic       frame_first;
    logic       frame_last;
    logic [1:0] blended;
    logic       miss;
  } record_t;

  record_t    issued;
  record_t    stage [2:12];
  record_t    returning;
  record_t    leaving;
  logic [7:0] beta [2:6];

  always_comb begin
    issued.valid       = rec_valid;
    issued.last        = rec_last;
    issued.cells       = rec_cells;
    issued.bypass      = rec_bypass;
    issued.frame_first = rec_frame_first;
    issued.frame_last  = rec_frame_last;
    issued.blended     = rec_blended;
    issued.miss        = rec_miss;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int s = 2; s <= 12; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[2] <= issued;
      for (int s = 3; s <= 12; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    beta[2] <= rec_beta;
    for (int s = 3; s <= 6; s++) begin
      beta[s] <= beta[s-1];
    end
  end

  assign current_weight = beta[6];
  assign returning      = stage[11];
  assign leaving        = stage[12];

  logic [12:1] aligned;

  assign aligned[1] = rec_valid & ~rec_bypass;

  for (genvar s = 2; s <= 12; s++) begin : g_aligned
    record_t view;

    assign view       = stage[s];
    assign aligned[s] = view.valid & ~view.bypass;
  end

  assign aligned_in_flight = |aligned;

  // ---------------------------------------------------------------------------
  // Current beat delay line, e8 to e12
  // ---------------------------------------------------------------------------

  logic [255:0] current [8:12];

  always_ff @(posedge clk_core) begin
    current[8] <= current_beat;
    for (int s = 9; s <= 12; s++) begin
      current[s] <= current[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers, e12
  // ---------------------------------------------------------------------------

  // The first cell of a split pair waits here one cycle for the second.
  logic [127:0] returned [2];
  logic [1:0]   returned_open;

  for (genvar c = 0; c < 2; c++) begin : g_return
    logic         load;
    logic         clock;
    logic [127:0] data;
    logic         open;

    assign load = returning.valid & returning.cells[c];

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
  // Bypass multiplexer, e13
  // ---------------------------------------------------------------------------

  // A cell that came back through a closed clamp makes the whole beat fall
  // back to the current features, so a supply fault never emits zeros.
  logic         arrive;
  logic         use_bypass;
  logic [255:0] beat_data;
  logic [3:0]   beat_user;
  logic         beat_last;

  assign arrive     = leaving.valid & leaving.last;
  assign use_bypass = leaving.bypass | ~returned_open[0] | ~returned_open[1];
  assign beat_data  = use_bypass ? current[12] : {returned[1], returned[0]};
  assign beat_user  = {leaving.miss,
                       leaving.blended[1] & ~use_bypass,
                       leaving.blended[0] & ~use_bypass,
                       leaving.frame_first};
  assign beat_last  = leaving.frame_last;

  // ---------------------------------------------------------------------------
  // Output queue and port register
  // ---------------------------------------------------------------------------

  logic [255:0]     queue_data [OUTQ_DEPTH];
  logic [3:0]       queue_user [OUTQ_DEPTH];
  logic             queue_last [OUTQ_DEPTH];
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W:0]   queue_count;

  logic             port_load;
  logic             from_queue;
  logic             straight;
  logic             push;

  assign port_load  = ~m_axis_tvalid | m_axis_tready;
  assign from_queue = port_load & (queue_count != '0);
  assign straight   = port_load & (queue_count == '0) & arrive;
  assign push       = arrive & ~straight;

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
    logic clock;

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (push && queue_write == QUEUE_W'(i)),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    logic [255:0] data;
    logic [3:0]   user;
    logic         last;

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
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (port_load) begin
      m_axis_tvalid <= from_queue | arrive;
    end
  end

  // The head is selected by an AND-OR of one-hot terms, which maps to far
  // fewer cells than a tree of two-input multiplexers.
  logic [OUTQ_DEPTH-1:0] read_select;
  logic [255:0]          port_data;
  logic [3:0]            port_user;
  logic                  port_last;

  always_comb begin
    port_data = beat_data & {256{straight}};
    port_user = beat_user & {4{straight}};
    port_last = beat_last & straight;
    for (int i = 0; i < OUTQ_DEPTH; i++) begin
      read_select[i] = from_queue && queue_read == QUEUE_W'(i);
      port_data      = port_data | (queue_data[i] & {256{read_select[i]}});
      port_user      = port_user | (queue_user[i] & {4{read_select[i]}});
      port_last      = port_last | (queue_last[i] & read_select[i]);
    end
  end

  // The ready input drives the load enable of the port register.
  always_ff @(posedge clk_core) begin
    if (from_queue || straight) begin
      m_axis_tdata <= port_data;
      m_axis_tuser <= port_user;
      m_axis_tlast <= port_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  // A beat takes a credit at its first issue and returns it when it leaves
  // the queue, or passes it, into the port register.
  logic               beat_open;
  logic               first_issue;
  logic [QUEUE_W:0]   credits_used;
  logic [QUEUE_W+1:0] credits_claimed;

  assign first_issue     = rec_valid & ~beat_open;
  assign credits_claimed = {1'b0, credits_used} + (QUEUE_W + 2)'(first_issue);
  assign credit_ok       = credits_claimed < (QUEUE_W + 2)'(OUTQ_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_open    <= 1'b0;
      credits_used <= '0;
    end else begin
      if (rec_valid) begin
        beat_open <= ~rec_last;
      end
      credits_used <= credits_used + (QUEUE_W + 1)'(first_issue) - (QUEUE_W + 1)'(from_queue | straight);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Issue time of every last cell, to check the 13-stage latency.
  logic [7:0]         cycle;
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
      if (rec_valid && rec_last) begin
        issue_time[time_write] <= cycle;
        time_write             <= time_write + 1'b1;
      end
      if (arrive) begin
        time_read <= time_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      if (arrive) begin
        issue_to_output: assert (8'(cycle + 8'd1 - issue_time[time_read]) == 8'd12);
      end
      queue_overflow: assert (!(push && queue_count == (QUEUE_W + 1)'(OUTQ_DEPTH)));
      credit_overflow: assert (credits_used <= (QUEUE_W + 1)'(OUTQ_DEPTH));
    end
  end

endmodule
