// -----------------------------------------------------------------------------
// tau_stream_in.sv : input stream port and packet decoder
// -----------------------------------------------------------------------------

module tau_stream_in
  import tau_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // input stream
  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  // current-feature queue
  output logic          queue_write_valid,
  output logic [255:0]  queue_write_data,
  input  logic          queue_write_ready,

  // frame settings for the issue side
  output logic          frame_valid,
  output tau_settings_t frame_set,
  input  logic          frame_take,

  // packet state
  output logic          want_on,
  output logic          packet_commit
);

  // ---------------------------------------------------------------------------
  // Port registers with skid entry
  // ---------------------------------------------------------------------------

  logic [255:0] entry_data [2];
  logic         entry_user [2];
  logic         entry_last [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_count;
  logic         ready_q;

  logic         accept;
  logic         consume;
  logic [1:0]   count_worst;

  assign accept = s_axis_tvalid & ready_q;

  // Ready is registered, so it is lowered while one more beat could still
  // arrive into a full pair of entries.
  assign count_worst = entry_count + {1'b0, ready_q} - {1'b0, consume};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (consume) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= entry_count + {1'b0, accept} - {1'b0, consume};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= count_worst <= 2'd1;
    end
  end

  // Each entry has its own clock gate, so the pins reach the flops with no
  // multiplexer.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         clock;
    logic [255:0] data;
    logic         user;
    logic         last;

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (ready_q && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    always_ff @(posedge clock) begin
      data <= s_axis_tdata;
      user <= s_axis_tuser;
      last <= s_axis_tlast;
    end

    assign entry_data[i] = data;
    assign entry_user[i] = user;
    assign entry_last[i] = last;
  end

  assign s_axis_tready = ready_q;

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_user;
  logic         head_last;

  assign head_valid = entry_count != 2'd0;
  assign head_data  = entry_data[read_pointer];
  assign head_user  = entry_user[read_pointer];
  assign head_last  = entry_last[read_pointer];

  // ---------------------------------------------------------------------------
  // Packet decoder
  // ---------------------------------------------------------------------------

  tau_settings_t packet_set;
  logic [1:0]    packet_beat;
  logic          has_settings;
  logic          committed_bypass;

  logic          packet_beat_valid;
  logic          data_beat_valid;

  assign packet_beat_valid = head_valid & head_user;
  assign data_beat_valid   = head_valid & ~head_user;
  assign packet_commit     = packet_beat_valid & head_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      packet_beat      <= 2'd0;
      has_settings     <= 1'b0;
      committed_bypass <= 1'b0;
    end else if (packet_beat_valid) begin
      if (head_last) begin
        packet_beat <= 2'd0;
      end else if (packet_beat != 2'd2) begin
        packet_beat <= packet_beat + 2'd1;
      end
      if (head_last) begin
        has_settings     <= 1'b1;
        committed_bypass <= (packet_beat == 2'd0) ? head_data[140] : packet_set.bypass;
      end
    end
  end

  logic beat0_clock;
  logic beat1_clock;

  tau_clock_gate u_beat0_gate (
    .clk_core    (clk_core),
    .enable      (packet_beat_valid && packet_beat == 2'd0),
    .test_enable (scan_en),
    .gated_clock (beat0_clock)
  );

  tau_clock_gate u_beat1_gate (
    .clk_core    (clk_core),
    .enable      (packet_beat_valid && packet_beat == 2'd1),
    .test_enable (scan_en),
    .gated_clock (beat1_clock)
  );

  logic [140:0] beat0_fields;
  logic [183:0] beat1_fields;

  always_ff @(posedge beat0_clock) begin
    beat0_fields <= head_data[140:0];
  end

  always_ff @(posedge beat1_clock) begin
    beat1_fields <= head_data[183:0];
  end

  // beat 0 fields
  assign packet_set.a_xx          = beat0_fields[17:0];
  assign packet_set.a_xy          = beat0_fields[35:18];
  assign packet_set.a_yx          = beat0_fields[53:36];
  assign packet_set.a_yy          = beat0_fields[71:54];
  assign packet_set.t_x           = beat0_fields[97:72];
  assign packet_set.t_y           = beat0_fields[123:98];
  assign packet_set.beta          = beat0_fields[131:124];
  assign packet_set.width_blocks  = beat0_fields[135:132];
  assign packet_set.height_blocks = beat0_fields[139:136];
  assign packet_set.bypass        = beat0_fields[140];

  // beat 1 fields
  assign packet_set.base0 = beat1_fields[39:0];
  assign packet_set.base1 = beat1_fields[79:40];
  assign packet_set.base2 = beat1_fields[119:80];
  assign packet_set.base3 = beat1_fields[159:120];
  assign packet_set.pitch = beat1_fields[183:160];

  assign want_on = has_settings & ~committed_bypass;

  // ---------------------------------------------------------------------------
  // Frame tracking and settings sets
  // ---------------------------------------------------------------------------

  tau_settings_t next_set;
  logic          next_valid;
  logic          issue_valid;
  logic          in_frame;
  logic [17:0]   beats_left;

  logic          move_next;
  logic          next_free;
  logic          first_beat;
  logic          frame_start;
  logic [7:0]    frame_blocks;
  logic [17:0]   frame_beats;

  assign move_next   = next_valid & (~issue_valid | frame_take);
  assign next_free   = ~next_valid | move_next;
  assign first_beat  = data_beat_valid & has_settings & ~in_frame;
  assign frame_start = first_beat & next_free & queue_write_ready;

  // A frame has WB x HB blocks of 1,152 beats.
  assign frame_blocks = packet_set.width_blocks * packet_set.height_blocks;
  assign frame_beats  = {frame_blocks, 10'd0} + {3'd0, frame_blocks, 7'd0};

  // Data beats before the first packet after reset are dropped.
  always_comb begin
    queue_write_valid = 1'b0;
    consume           = 1'b0;
    if (packet_beat_valid) begin
      consume = 1'b1;
    end else if (data_beat_valid && !has_settings) begin
      consume = 1'b1;
    end else if (data_beat_valid && in_frame) begin
      consume           = queue_write_ready;
      queue_write_valid = queue_write_ready;
    end else if (frame_start) begin
      consume           = 1'b1;
      queue_write_valid = 1'b1;
    end
  end

  assign queue_write_data = head_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end else if (queue_write_valid && beats_left == 18'd1) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      beats_left <= frame_beats - 18'd1;
    end else if (queue_write_valid) begin
      beats_left <= beats_left - 18'd1;
    end
  end

  // next set, latched with the first beat of a frame
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (frame_start) begin
      next_valid <= 1'b1;
    end else if (move_next) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clock;

  tau_clock_gate u_next_gate (
    .clk_core    (clk_core),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_set <= packet_set;
  end

  // issue set, held until the issue side takes it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (move_next) begin
      issue_valid <= 1'b1;
    end else if (frame_take) begin
      issue_valid <= 1'b0;
    end
  end

  logic issue_clock;

  tau_clock_gate u_issue_gate (
    .clk_core    (clk_core),
    .enable      (move_next),
    .test_enable (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    frame_set <= next_set;
  end

  assign frame_valid = issue_valid;

endmodule
