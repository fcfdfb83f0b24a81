// -----------------------------------------------------------------------------
// tau_tb.sv : self-checking top-level testbench of tau_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tau_tb;
  import tau_pkg::*;
  import tau_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  // Stimulus from the sequential code changes this long after the clock
  // edge, so that the design never samples it in the edge's own time step.
  localparam real    DRIVE_NS         = 0.1;

  localparam int     RESET_CYCLES     = 16;
  localparam int     CUT_RESET_CYCLES = 8;
  localparam int     SHORT_RESET      = 1;
  localparam int     POWER_SETTLE     = 32;
  localparam longint STATUS_LATENCY   = 16;
  localparam longint REQUEST_DROP     = 16;
  localparam longint FAULT_DROP       = 3;
  localparam longint FAULT_WINDOW     = 24;
  localparam int     FAULT_UNSURE     = 3;
  localparam longint HOLD_CYCLES      = 200;
  localparam int     HOIST_BEAT       = 20;
  localparam int     RISE_OFFSET      = 7;
  localparam int     RISE_SPREAD      = 2;
  localparam int     RISE_CYCLES_TIMED = 400;
  localparam int     SPLIT_BEAT       = 125;
  localparam int     TEST_MODE_CYCLES = 64;
  localparam int     UP_SPACING       = 40;
  localparam int     TAKE_SPREAD      = 1;
  localparam int     RESET_FAULT_DELAY = 4;
  localparam int     DRAIN_CYCLES     = 32;
  localparam int     DIP_CYCLES       = 2;
  localparam longint CANCEL_GOOD_CYCLES = 40;
  localparam longint STALL_LIMIT      = 20000;
  localparam int     MAX_ERRORS       = 20;

  // A frame's duration, first output beat to last, may differ from the cycle
  // model's by this many thousandths. The model matched every frame of the
  // cases within 0.6%, so a loss of a few percent in the design shows.
  localparam int     SPAN_TOLERANCE   = 20;

  // A supply fault driven in the cycle in which the first beat of a frame is
  // offered to an idle block reaches the sequencer's fault register in the
  // cycle in which the issue side takes that frame, so the planned offset of
  // the fault from the first beat is zero.
  localparam int     TAKE_FAULT_OFFSET = 0;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic         clk_core      = 1'b0;
  logic         rst_n         = 1'b0;

  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;

  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tuser;

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         pwr_sw_req;
  logic         pwr_sw_good;
  logic         status_error;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  tau_top dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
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
    .m_axi_rready  (m_axi_rready),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_good   (pwr_sw_good),
    .status_error  (status_error),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string       test_name       = "workload";
  string       case_name       = "";
  real         period_ns       = 0.909;
  int unsigned seed            = 1;
  int          in_gap          = 0;
  int          out_stall       = 0;
  int          ar_gap          = 0;
  int          r_gap           = 0;
  int          rise_cycles     = 64;
  int          fall_cycles     = 32;
  longint      max_cycles      = 0;
  int          power_on_cycles = 0;

  bit          hoist_enable    = 0;
  bit          fixed_stalls    = 0;
  bit          slow_supply     = 0;
  bit          reset_cuts      = 0;
  bit          supply_fault_on = 0;
  bit          long_frames     = 0;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  longint        cycle          = 0;
  int            errors         = 0;

  byte           record_kind  [$];
  logic [1023:0] record_field [$];
  int            record_line  [$];

  typedef struct packed {
    int          record;
    longint      seed;
    byte         mode;
    logic [39:0] sbase0;
    logic [39:0] sbase1;
    logic [39:0] sbase2;
    logic [39:0] sbase3;
    logic [39:0] spitch;
    int          width_blocks;
    int          height_blocks;
    bit          bypass;
    int          exp_start;
    int          beats;
    bit          timed;
    longint      model_span;
  } frame_t;

  frame_t        frames [$];
  int            record_frame [$];
  longint        frame_first_out [];
  longint        frame_last_out [];
  longint        frame_packet_cycle [];
  bit            frame_cut [];

  logic [36:0]   expected [$];

  // read bursts of the model, in request order
  logic [39:0]   burst_expected_address [$];
  logic [7:0]    burst_expected_length  [$];
  int            burst_expected_frame   [$];
  int            burst_next         = 0;
  int            bursts_matched     = 0;
  int            bursts_skipped     = 0;

  // event plan
  int            event_frame [$];
  int            event_beat  [$];
  bit            event_hold  [$];
  int            event_length [$];
  bit            event_drain  [$];
  int            hoist_source       = -1;
  int            hoist_frame        = -1;
  bit            pulse_before [];
  bit            last_alone [];
  bit            rise_timing        = 0;
  int            rise_delay [];
  int            split_beat [];
  int            split_record [];
  bit            split_packet [];
  bit            chain_start [];
  bit            up_packet [];
  int            take_delay [];
  bit            take_fault_frame [];
  int            reset_fault_frame  = -1;

  // progress
  int            in_exp             = 0;
  int            out_index          = 0;
  int            out_frame          = 0;
  longint        last_out_cycle     = 0;
  longint        owed_since         = 0;
  longint        input_beats        = 0;
  longint        output_beats       = 0;
  bit            no_gap_next        = 0;
  longint        release_cycle      = -1;
  longint        hold_until         = 0;
  int            forced_low         = 0;
  int            fixed_stall_count  = 0;
  int unsigned   input_random       = 32'h2545_F491;
  int unsigned   output_random      = 32'h9E37_79B9;
  bit            run_done           = 0;

  // packets and errors seen at the ports
  longint        last_packet_cycle  = -1;
  int            last_packet_record = -1;
  longint        last_frame_start   = -1;
  int            packets            = 0;
  int            packets_at_fall    = 0;
  int            align_packets      = 0;
  longint        last_error_event   = -1000000;
  longint        status_deadline    = -1;
  int            status_rises       = 0;

  // supply fault
  logic          supply_enable      = 1'b0;
  logic          supply_fault       = 1'b0;
  logic          supply_raise       = 1'b0;
  logic          supply_drop        = 1'b0;
  int            fault_frame        = -1;
  longint        fault_cycle        = -1;
  longint        fault_good_rise    = -1;
  bit            fault_request_low  = 0;
  bit            fault_seen_current = 0;
  int            fault_unsure       = 0;
  int            fault_current_beats = 0;
  int            fault_in_window    = 0;
  int            fault_out_window   = 0;
  longint        fault_drop_deadline = -1;
  int            fault_drops        = 0;
  int            take_planned       = 0;
  int            take_done          = 0;
  bit            reset_fault_done   = 0;

  // packets during a power-up
  int            up_planned         = 0;
  int            up_sent            = 0;
  int            up_grid_changes    = 0;
  int            cancels_planned    = 0;
  int            cancels_seen       = 0;
  int            up_rises           = 0;
  bit            cancel_pending     = 0;
  int            cancel_align_packets = 0;

  // power-up cancelled as power-good rises
  bit            rise_cancel [];
  int            rise_cancels_planned = 0;
  int            rise_cancels_done  = 0;
  bit            cancel_armed       = 0;
  longint        cancel_good_rise   = -1;
  longint        cancel_good_fall   = -1;

  // short supply dip
  bit            dip_armed          = 0;
  longint        dip_fall           = -1;
  longint        dip_rise           = -1;
  bit            dip_request_at_rise = 0;
  bit            dip_done           = 0;

  // rst_n in DRAIN
  int            drain_resets       = 0;

  // packet commits and the supply handshake
  bit            packet_bypass      = 0;
  longint        bypass_commit      = -1;
  bit            good_low_since_fall = 0;

  // memory
  logic          store_valid        = 1'b0;
  logic [39:0]   store_address      = '0;
  logic [255:0]  store_data         = '0;
  logic          error_add          = 1'b0;
  int            error_burst        = 0;
  logic          memory_hold        = 1'b0;
  logic          memory_rst_n;
  int            outstanding;
  int            max_outstanding;
  int            bursts;
  logic          error_beat;
  int            memory_errors;

  // supply
  longint        rise_lag_min;
  longint        fall_lag_min;
  int            rises;
  int            falls;

  // ---------------------------------------------------------------------------
  // Models around the design
  // ---------------------------------------------------------------------------

  tau_tb_memory u_memory (
    .clk_core        (clk_core),
    .rst_n           (memory_rst_n),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .store_valid     (store_valid),
    .store_address   (store_address),
    .store_data      (store_data),
    .error_add       (error_add),
    .error_burst     (error_burst),
    .hold            (memory_hold),
    .ar_gap_percent  (ar_gap),
    .r_gap_percent   (r_gap),
    .seed            (seed),
    .outstanding     (outstanding),
    .max_outstanding (max_outstanding),
    .bursts          (bursts),
    .error_beat      (error_beat),
    .errors          (memory_errors)
  );

  tau_tb_supply u_supply (
    .clk_core     (clk_core),
    .pwr_sw_req   (pwr_sw_req),
    .enable       (supply_enable),
    .fault        (supply_fault),
    .raise        (supply_raise),
    .drop         (supply_drop),
    .rise_cycles  (rise_cycles),
    .fall_cycles  (fall_cycles),
    .pwr_sw_good  (pwr_sw_good),
    .rise_lag_min (rise_lag_min),
    .fall_lag_min (fall_lag_min),
    .rises        (rises),
    .falls        (falls)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(period_ns - high_ns) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Scan data
  // ---------------------------------------------------------------------------

  // scan_in takes a new random value at every edge. With scan_en low no flop
  // may capture it, so a value that leaked into a functional register would
  // show in the output checks.
  int unsigned scan_random = 32'h6A09_E667;

  always @(posedge clk_core) begin
    scan_random = xorshift(scan_random);
    scan_in <= #(DRIVE_NS) 20'(scan_random);
  end

  // ---------------------------------------------------------------------------
  // Reset progress
  // ---------------------------------------------------------------------------

  // Gate simulation starts every register at random. rst_n is registered at
  // the pin, so the port registers take their reset values at the first edge
  // that samples it low and the rest of the block at the edge after. Checks
  // of the ports during rst_n wait for reset_seen, all others for reset_acted.
  bit reset_seen  = 0;
  bit reset_acted = 0;

  always @(posedge clk_core) begin
    if (!rst_n) reset_seen <= 1;
    reset_acted <= reset_seen;
  end

  // The memory stays in reset until the block's first reset, so that it
  // takes no read request from registers that start at random.
  assign memory_rst_n = rst_n && reset_seen;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors = errors + 1;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + memory_errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (errors + memory_errors >= MAX_ERRORS && !run_done) begin
      run_done = 1;
      $display("stopping after %0d errors", errors + memory_errors);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Case and expected beats
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] field(input int record, input int index);
    logic [1023:0] values;
    values = record_field[record];
    return values[64*index +: 64];
  endfunction

  function automatic void load_case(input string path);
    int     file;
    string  line;
    string  tokens [$];
    int     line_number;
    int     width_blocks;
    int     height_blocks;
    bit     bypass;
    bit     have_packet;
    int     exp_index;
    byte    previous_kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number   = 0;
    width_blocks  = 0;
    height_blocks = 0;
    bypass        = 0;
    have_packet   = 0;
    exp_index     = 0;
    previous_kind = "G";
    while ($fgets(line, file) != 0) begin
      logic [1023:0] values;
      bit            ok;
      int            count;
      byte           kind;
      line_number = line_number + 1;
      split_line(line, tokens);
      if (tokens.size() == 0) continue;
      kind = (tokens[0] == "END") ? byte'("Z") : tokens[0][0];
      if (kind == "G") continue;
      values = '0;
      count  = 0;
      for (int i = 1; i < tokens.size() && i <= 16; i++) begin
        if (kind == "F" && i == 2) begin
          values[64*(i-1) +: 64] = longint'(tokens[i][0]);
        end else begin
          values[64*(i-1) +: 64] = parse_hex(tokens[i], ok);
          if (!ok) fail($sformatf("%s line %0d: bad number '%s'", path, line_number, tokens[i]));
        end
        count = count + 1;
      end
      case (kind)
        "P": if (count != 15) fail($sformatf("%s line %0d: P needs 15 fields", path, line_number));
        "F": if (count != 7) fail($sformatf("%s line %0d: F needs 7 fields", path, line_number));
        "E": if (count != 1) fail($sformatf("%s line %0d: E needs 1 field", path, line_number));
        "T": if (count != 3) fail($sformatf("%s line %0d: T needs 3 fields", path, line_number));
        "U", "Z": ;
        default: fail($sformatf("%s line %0d: unknown record '%s'", path, line_number, tokens[0]));
      endcase

      // durations of the frame before, kept with the frame and not sent
      if (kind == "T") begin
        if (previous_kind != "F" && previous_kind != "T") begin
          fail($sformatf("%s line %0d: T record not after a frame", path, line_number));
        end else begin
          frames[frames.size()-1].timed = 1;
          if (values[63:0] == 64'(LANES) && values[127:64] == 64'(WQ_DEPTH)) begin
            frames[frames.size()-1].model_span = longint'(values[191:128]);
          end
        end
        previous_kind = kind;
        continue;
      end
      previous_kind = kind;

      record_kind.push_back(kind);
      record_field.push_back(values);
      record_line.push_back(line_number);
      record_frame.push_back(-1);
      if (kind == "P") begin
        width_blocks  = int'(values[64*7 +: 64]);
        height_blocks = int'(values[64*8 +: 64]);
        bypass        = values[64*9];
        have_packet   = 1;
        if (width_blocks < 1 || width_blocks > 8 || height_blocks < 1 || height_blocks > 8) begin
          fail($sformatf("%s line %0d: grid of %0d x %0d blocks", path, line_number, width_blocks, height_blocks));
        end
      end
      if (kind == "F") begin
        frame_t frame;
        if (!have_packet) fail($sformatf("%s line %0d: frame before any packet", path, line_number));
        frame.record        = record_kind.size() - 1;
        frame.seed          = values[63:0];
        frame.mode          = byte'(values[127:64]);
        frame.sbase0        = values[64*2 +: 40];
        frame.sbase1        = values[64*3 +: 40];
        frame.sbase2        = values[64*4 +: 40];
        frame.sbase3        = values[64*5 +: 40];
        frame.spitch        = values[64*6 +: 40];
        frame.width_blocks  = width_blocks;
        frame.height_blocks = height_blocks;
        frame.bypass        = bypass;
        frame.exp_start     = exp_index;
        frame.beats         = width_blocks * height_blocks * 1152;
        frame.timed         = 0;
        frame.model_span    = -1;
        if (frame.mode != "A" && frame.mode != "N") begin
          fail($sformatf("%s line %0d: frame mode '%c'", path, line_number, frame.mode));
        end
        record_frame[frame.record] = frames.size();
        frames.push_back(frame);
        exp_index = exp_index + frame.beats;
      end
      if (kind == "Z") break;
    end
    $fclose(file);
  endfunction

  function automatic void load_expected(input string path);
    int          file;
    string       line;
    int          line_number;
    logic [31:0] crc;
    logic [3:0]  user;
    logic [31:0] last;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number = line_number + 1;
      if (line.len() < 2 || line[0] == "G") continue;
      if ($sscanf(line, "%h %h %h", crc, user, last) != 3) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      expected.push_back({crc, user, last[0]});
    end
    $fclose(file);
  endfunction

  function automatic void load_bursts(input string path);
    int          file;
    string       line;
    int          line_number;
    logic [39:0] address;
    logic [7:0]  length;
    int          frame;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number = line_number + 1;
      if (line.len() < 2 || line[0] == "G") continue;
      if ($sscanf(line, "%h %h %h", address, length, frame) != 3) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      burst_expected_address.push_back(address);
      burst_expected_length.push_back(length);
      burst_expected_frame.push_back(frame);
    end
    $fclose(file);
  endfunction

  // ---------------------------------------------------------------------------
  // Frames made by the bench
  // ---------------------------------------------------------------------------

  // The cases stop at 16 blocks a frame, so their pass indices stay below 64.
  // The grids run therefore ends with two frames of 144 x 72 cells (18 blocks,
  // 72 passes) that the bench makes itself: the first is masked by the grid
  // change, and the second blends every cell. The pose is the identity, so
  // each sample lies exactly on its prior cell, interp is that cell, and the
  // expected beats and bursts follow directly from the frame before.
  localparam int          LONG_WIDTH_BLOCKS  = 6;
  localparam int          LONG_HEIGHT_BLOCKS = 3;
  localparam int          LONG_BETA          = 'h80;
  localparam longint      LONG_SEED          = 'h605;
  localparam logic [39:0] LONG_PITCH         = 40'hC20;
  localparam logic [39:0] LONG_FIRST_BASE    = 40'h50_0000_0FE0;
  localparam logic [39:0] LONG_FIRST_STRIDE  = 40'h10_0020;
  localparam logic [39:0] LONG_SECOND_BASE   = 40'h50_0080_0000;
  localparam logic [39:0] LONG_SECOND_STRIDE = 40'h10_0000;
  localparam longint      UNIT_SCALE         = 'h1_0000;

  function automatic void insert_record(input int position, input byte kind, input logic [1023:0] values);
    record_kind.insert(position, kind);
    record_field.insert(position, values);
    record_line.insert(position, 0);
    record_frame.insert(position, -1);
  endfunction

  // packet with the identity pose that reads the planes at base
  function automatic logic [1023:0] long_packet(input logic [39:0] base, input logic [39:0] stride);
    logic [1023:0] values;
    values = '0;
    values[64*0 +: 64] = UNIT_SCALE;
    values[64*3 +: 64] = UNIT_SCALE;
    values[64*6 +: 64] = 64'(LONG_BETA);
    values[64*7 +: 64] = 64'(LONG_WIDTH_BLOCKS);
    values[64*8 +: 64] = 64'(LONG_HEIGHT_BLOCKS);
    for (int g = 0; g < GROUPS; g++) values[64*(10+g) +: 64] = 64'(base + 40'(g) * stride);
    values[64*14 +: 64] = 64'(LONG_PITCH);
    return values;
  endfunction

  // out = cur + (((prior - cur) * beta + 128) >>> 8) in every channel
  function automatic logic [255:0] blended_beat(input logic [255:0] current, input logic [255:0] prior);
    logic [255:0] result;
    for (int i = 0; i < 32; i++) begin
      int cur;
      int difference;
      cur              = int'($signed(current[8*i +: 8]));
      difference       = int'($signed(prior[8*i +: 8])) - cur;
      result[8*i +: 8] = 8'(cur + ((difference * LONG_BETA + 128) >>> 8));
    end
    return result;
  endfunction

  // frame that stores at base; with a prior seed it blends that frame's cells
  function automatic void add_long_frame(input int position, input longint seed, input logic [39:0] base,
                                         input logic [39:0] stride, input bit blended, input longint prior_seed);
    logic [1023:0] values;
    frame_t        frame;
    values             = '0;
    values[64*0 +: 64] = seed;
    values[64*1 +: 64] = longint'("A");
    for (int g = 0; g < GROUPS; g++) values[64*(2+g) +: 64] = 64'(base + 40'(g) * stride);
    values[64*6 +: 64] = 64'(LONG_PITCH);
    insert_record(position, "F", values);

    frame.record        = position;
    frame.seed          = seed;
    frame.mode          = "A";
    frame.sbase0        = base;
    frame.sbase1        = base + stride;
    frame.sbase2        = base + 2 * stride;
    frame.sbase3        = base + 3 * stride;
    frame.spitch        = LONG_PITCH;
    frame.width_blocks  = LONG_WIDTH_BLOCKS;
    frame.height_blocks = LONG_HEIGHT_BLOCKS;
    frame.bypass        = 0;
    frame.exp_start     = expected.size();
    frame.beats         = LONG_WIDTH_BLOCKS * LONG_HEIGHT_BLOCKS * 1152;
    frame.timed         = 0;
    frame.model_span    = -1;
    record_frame[position] = frames.size();
    frames.push_back(frame);

    for (int n = 0; n < frame.beats; n++) begin
      place_t       place;
      logic [255:0] data;
      logic [3:0]   user;
      place = beat_place(n, LONG_WIDTH_BLOCKS);
      data  = feature_beat(seed, place.x, place.y, place.group);
      user  = {3'b000, n == 0};
      if (blended) begin
        data = blended_beat(data, feature_beat(prior_seed, place.x, place.y, place.group));
        user = user | 4'b0110;
      end
      expected.push_back({crc32_beat(data), user, n == frame.beats - 1});
    end
  endfunction

  // The footprint of a block under the identity pose is its own cells widened
  // by one column and one row, clipped to the map. Each pass therefore reads
  // 25 window rows (24 in the last block row), each from the block's first
  // column in 13 beats (12 in the last block column).
  function automatic void add_long_bursts(input int frame, input logic [39:0] base, input logic [39:0] stride);
    int width;
    int height;
    width  = BLOCK_CELLS * LONG_WIDTH_BLOCKS;
    height = BLOCK_CELLS * LONG_HEIGHT_BLOCKS;
    for (int pass = 0; pass < GROUPS * LONG_WIDTH_BLOCKS * LONG_HEIGHT_BLOCKS; pass++) begin
      int block;
      int x0;
      int y0;
      int rows;
      int beats;
      block = pass / GROUPS;
      x0    = BLOCK_CELLS * (block % LONG_WIDTH_BLOCKS);
      y0    = BLOCK_CELLS * (block / LONG_WIDTH_BLOCKS);
      rows  = (y0 + BLOCK_CELLS <= height - 1) ? BLOCK_CELLS + 1 : height - y0;
      beats = (x0 + BLOCK_CELLS <= width - 1) ? BEATS_PER_ROW + 1 : BEATS_PER_ROW;
      for (int v = 0; v < rows; v++) begin
        logic [39:0] address;
        int          room;
        address = base + 40'(pass % GROUPS) * stride + 40'(y0 + v) * LONG_PITCH + 40'(16 * x0);
        room    = (4096 - int'(address[11:0])) / 32;
        // split where the burst crosses a 4 KB boundary
        if (beats > room) begin
          burst_expected_address.push_back(address);
          burst_expected_length.push_back(8'(room - 1));
          burst_expected_frame.push_back(frame);
          burst_expected_address.push_back(address + 40'(32 * room));
          burst_expected_length.push_back(8'(beats - room - 1));
          burst_expected_frame.push_back(frame);
        end else begin
          burst_expected_address.push_back(address);
          burst_expected_length.push_back(8'(beats - 1));
          burst_expected_frame.push_back(frame);
        end
      end
    end
  endfunction

  // both frames and their packets go in ahead of the case's end
  function automatic void add_long_frames();
    int position;
    position = 0;
    while (position < record_kind.size() && record_kind[position] != "Z") position = position + 1;
    insert_record(position, "P", long_packet(LONG_SECOND_BASE, LONG_SECOND_STRIDE));
    add_long_frame(position + 1, LONG_SEED, LONG_FIRST_BASE, LONG_FIRST_STRIDE, 0, 0);
    insert_record(position + 2, "P", long_packet(LONG_FIRST_BASE, LONG_FIRST_STRIDE));
    add_long_frame(position + 3, LONG_SEED + 1, LONG_SECOND_BASE, LONG_SECOND_STRIDE, 1, LONG_SEED);
    add_long_bursts(frames.size() - 1, LONG_FIRST_BASE, LONG_FIRST_STRIDE);
  endfunction

  // A frame can take a reset or a supply fault when it blends with fills
  // running (the frame before it aligned on the same grid) and the packet right
  // after it invalidates the history anyway (bypass or a new grid), so that the
  // expected beats of the later frames hold whether or not the event happened.
  function automatic bit event_frame_ok(input int record);
    int index;
    int previous;
    index = record_frame[record];
    if (record_kind[record] != "F" || frames[index].bypass || index == 0) return 0;
    if (record + 1 >= record_kind.size() || record_kind[record+1] != "P") return 0;
    previous = index - 1;
    if (frames[previous].bypass || frames[previous].width_blocks != frames[index].width_blocks
        || frames[previous].height_blocks != frames[index].height_blocks) return 0;
    return field(record + 1, 9) != 0 || field(record + 1, 7) != 64'(frames[index].width_blocks)
           || field(record + 1, 8) != 64'(frames[index].height_blocks);
  endfunction

  function automatic void plan_events();
    int candidates [$];
    for (int r = 0; r < record_kind.size(); r++) begin
      if (record_kind[r] == "F" && event_frame_ok(r)) candidates.push_back(record_frame[r]);
    end
    if (reset_cuts) begin
      int second;
      int last;
      second = -1;
      for (int i = 1; i < candidates.size() && second < 0; i++) begin
        if (field(frames[candidates[i]].record + 1, 9) == 0) second = candidates[i];
      end
      if (candidates.size() < 1 || second < 0) begin
        fail("reset case needs two frames for a cut, the second followed by an aligning packet");
      end else begin
        event_frame.push_back(candidates[0]);
        event_beat.push_back(frames[candidates[0]].beats * 2 / 5);
        event_hold.push_back(1);
        event_length.push_back(CUT_RESET_CYCLES);
        event_drain.push_back(0);
        event_frame.push_back(second);
        event_beat.push_back(frames[second].beats * 2 / 5);
        event_hold.push_back(0);
        event_length.push_back(SHORT_RESET);
        event_drain.push_back(0);
      end

      // The last frame takes a bypass packet among its beats and then rst_n,
      // so that the reset meets the sequencer in DRAIN. No frame follows it.
      last = frames.size() - 1;
      if (last < 1 || event_frame.size() != 2 || last == event_frame[0] || last == event_frame[1]
          || frames[last].bypass || frames[last-1].bypass
          || frames[last-1].width_blocks != frames[last].width_blocks
          || frames[last-1].height_blocks != frames[last].height_blocks) begin
        fail("reset case needs a last frame that blends with the aligned frame before it");
      end else begin
        event_frame.push_back(last);
        event_beat.push_back(frames[last].beats * 2 / 5);
        event_hold.push_back(0);
        event_length.push_back(CUT_RESET_CYCLES);
        event_drain.push_back(1);
      end
    end
    if (supply_fault_on) begin
      if (candidates.size() < 1) begin
        fail("fault case needs an aligned frame that follows a frame and precedes a packet");
      end else begin
        event_frame.push_back(candidates[0]);
        event_beat.push_back(frames[candidates[0]].beats * 7 / 20);
        event_hold.push_back(0);
        event_length.push_back(0);
        event_drain.push_back(0);
      end
    end
    if (hoist_enable) begin
      for (int r = 0; r + 4 < record_kind.size(); r++) begin
        if (record_kind[r] == "F" && record_kind[r+1] == "P" && record_kind[r+2] == "F"
            && record_kind[r+3] == "P" && record_kind[r+4] == "F"
            && frames[record_frame[r+2]].mode == "N") begin
          hoist_frame  = record_frame[r+2];
          hoist_source = r + 3;
          break;
        end
      end
      if (hoist_source < 0) fail("stalls case needs the records F P F(N) P F in a row");
    end
    // An aligning frame that comes between two bypass packets and that the
    // model masks starts a fixed number of cycles after power-good rises. The
    // delays fall by one a frame, so that in one of them the block takes the
    // frame in the last cycle before its slices come on and in another in the
    // first cycle after. The frame passes unblended in every case, and the
    // packet after it leaves the later frames unchanged.
    rise_delay = new[frames.size()];
    foreach (rise_delay[j]) rise_delay[j] = -1;
    if (rise_timing) begin
      int delay;
      delay = RISE_OFFSET + RISE_SPREAD;
      for (int r = 1; r + 1 < record_kind.size(); r++) begin
        int index;
        index = record_frame[r];
        if (record_kind[r] == "F" && frames[index].mode == "A" && !frames[index].bypass && index > 0
            && frames[index-1].bypass && record_kind[r+1] == "P" && field(r + 1, 9) != 0) begin
          rise_delay[index] = delay;
          delay = delay - 1;
        end
      end
      if (delay >= RISE_OFFSET - RISE_SPREAD) begin
        fail($sformatf("bypass case needs %0d aligning frames between bypass frames and bypass packets",
                       2 * RISE_SPREAD + 1));
      end
    end

    // A bypass packet that follows an aligning frame of mode N goes in among
    // that frame's beats, one beat later each time, so that one of them
    // commits in the cycle in which the block takes the frame while the frame
    // before it still issues. The frame must stay aligned, and the power-down
    // must wait for its end.
    split_beat   = new[frames.size()];
    split_record = new[frames.size()];
    split_packet = new[record_kind.size()];
    foreach (split_beat[j]) split_beat[j] = -1;
    if (rise_timing) begin
      int beat;
      beat = SPLIT_BEAT;
      for (int r = 1; r + 1 < record_kind.size(); r++) begin
        int index;
        index = record_frame[r];
        if (record_kind[r] == "F" && frames[index].mode == "N" && !frames[index].bypass && index > 0
            && !frames[index-1].bypass && record_kind[r+1] == "P" && field(r + 1, 9) != 0) begin
          split_beat[index]   = beat;
          split_record[index] = r + 1;
          split_packet[r+1]   = 1;
          beat = beat + 1;
        end
      end
    end

    // The last beat of an aligned frame that a bypass packet follows goes in
    // alone, once every earlier beat has left, so that the drain before the
    // power-down sees a single aligned beat in the pipeline.
    last_alone = new[frames.size()];
    for (int r = 0; r + 1 < record_kind.size(); r++) begin
      if (record_kind[r] == "F" && record_kind[r+1] == "P" && field(r + 1, 9) != 0
          && !frames[record_frame[r]].bypass) begin
        last_alone[record_frame[r]] = 1;
      end
    end

    // Packets that follow an aligning packet with no frame between are sent
    // once the request has risen for it, while power-good is still low, so
    // they commit while the sequencer waits in UP. The chain ends after a
    // bypass packet, which must cancel the power-up. A chain that ends with
    // an aligning packet is followed by a bypass copy of that packet, timed to
    // meet the rise of power-good, and by the packet again.
    chain_start = new[record_kind.size()];
    up_packet   = new[record_kind.size()];
    rise_cancel = new[record_kind.size()];
    if (slow_supply) begin
      for (int r = 0; r + 1 < record_kind.size(); r++) begin
        if (record_kind[r] == "P" && !up_packet[r] && field(r, 9) == 0 && record_kind[r+1] == "P") begin
          int k;
          chain_start[r] = 1;
          for (k = r + 1; k < record_kind.size() && record_kind[k] == "P"; k++) begin
            up_packet[k] = 1;
            up_planned   = up_planned + 1;
            if (field(k, 9) != 0) begin
              cancels_planned = cancels_planned + 1;
              break;
            end
          end
          if (k == record_kind.size() || record_kind[k] != "P") begin
            rise_cancel[k-1]     = 1;
            rise_cancels_planned = rise_cancels_planned + 1;
          end
        end
      end
      if (rise_cancels_planned == 0) fail("power case needs a chain of packets that ends with an aligning packet");
    end

    // An aligning frame that another frame follows directly takes a supply
    // fault timed to the cycle in which the block takes it. The delays rise by
    // one a frame around the calibrated one, so one fault lands exactly in the
    // take cycle and the others a cycle before and after it. The power-up
    // after the first of them takes a second fault in RESET.
    take_delay = new[frames.size()];
    take_fault_frame = new[frames.size()];
    if (supply_fault_on) begin
      int delay;
      delay = TAKE_FAULT_OFFSET - TAKE_SPREAD;
      for (int r = 0; r + 1 < record_kind.size(); r++) begin
        if (record_kind[r] == "F" && frames[record_frame[r]].mode == "A" && record_kind[r+1] == "F") begin
          take_delay[record_frame[r]] = delay;
          take_fault_frame[record_frame[r]] = 1;
          if (reset_fault_frame < 0) reset_fault_frame = record_frame[r];
          delay        = delay + 1;
          take_planned = take_planned + 1;
        end
      end
      if (take_planned != 2 * TAKE_SPREAD + 1) begin
        fail($sformatf("fault case needs %0d aligning frames each followed directly by a frame, it has %0d",
                       2 * TAKE_SPREAD + 1, take_planned));
      end
    end

    pulse_before = new[record_kind.size()];
    if (slow_supply) begin
      int previous;
      previous = -1;
      for (int r = 0; r < record_kind.size(); r++) begin
        if (record_kind[r] == "F") previous = record_frame[r];
        if (record_kind[r] == "P" && previous >= 0 && frames[previous].bypass && field(r, 9) == 0
            && !up_packet[r]) begin
          pulse_before[r] = 1;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------

  function automatic bit chance(ref int unsigned state, input int percent);
    return percent > 0 && (next_random(state) % 100) < percent;
  endfunction

  task automatic send_beat(input logic [255:0] data, input logic user, input logic last);
    if (!no_gap_next) begin
      while (chance(input_random, in_gap)) @(posedge clk_core);
    end
    no_gap_next = 0;
    s_axis_tdata  <= #(DRIVE_NS) data;
    s_axis_tuser  <= #(DRIVE_NS) user;
    s_axis_tlast  <= #(DRIVE_NS) last;
    s_axis_tvalid <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    while (!s_axis_tready) @(posedge clk_core);
    s_axis_tvalid <= #(DRIVE_NS) 1'b0;
    input_beats = input_beats + 1;
    if (release_cycle >= 0) begin
      $display("first beat after the reset presented at cycle %0d, taken at cycle %0d", release_cycle, cycle);
      release_cycle = -1;
    end
  endtask

  // A bypass copy leaves the record that the closing packet repeats unchanged.
  task automatic send_packet(input int record, input bit bypass_copy = 0);
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [1023:0] values;
    beat0 = '0;
    beat1 = '0;
    values         = record_field[record];
    values[64*9]   = values[64*9] | bypass_copy;
    beat0[17:0]    = values[64*0 +: 18];
    beat0[35:18]   = values[64*1 +: 18];
    beat0[53:36]   = values[64*2 +: 18];
    beat0[71:54]   = values[64*3 +: 18];
    beat0[97:72]   = values[64*4 +: 26];
    beat0[123:98]  = values[64*5 +: 26];
    beat0[131:124] = values[64*6 +: 8];
    beat0[135:132] = values[64*7 +: 4];
    beat0[139:136] = values[64*8 +: 4];
    beat0[140]     = values[64*9];
    beat1[39:0]    = values[64*10 +: 40];
    beat1[79:40]   = values[64*11 +: 40];
    beat1[119:80]  = values[64*12 +: 40];
    beat1[159:120] = values[64*13 +: 40];
    beat1[183:160] = values[64*14 +: 24];
    send_beat(beat0, 1'b1, 1'b0);
    send_beat(beat1, 1'b1, 1'b1);
    last_packet_cycle  = cycle;
    if (!bypass_copy) last_packet_record = record;
    packets = packets + 1;
    if (!values[64*9]) align_packets = align_packets + 1;
  endtask

  task automatic wait_outputs(input int index);
    while (out_index < index) @(posedge clk_core);
  endtask

  task automatic wait_power();
    int high;
    high = 0;
    while (high < POWER_SETTLE) begin
      @(posedge clk_core);
      high = (pwr_sw_req && pwr_sw_good) ? high + 1 : 0;
    end
  endtask

  task automatic pulse_test_mode();
    test_mode <= #(DRIVE_NS) 1'b1;
    repeat (TEST_MODE_CYCLES) @(posedge clk_core);
    test_mode <= #(DRIVE_NS) 1'b0;
    @(posedge clk_core);
  endtask

  // the request rises once the rail of the last power-down has fallen
  task automatic wait_request(input int record);
    longint start;
    start = cycle;
    while ((!pwr_sw_req || test_mode) && cycle - start < 2 * longint'(rise_cycles + fall_cycles) + 1000) begin
      @(posedge clk_core);
    end
    if (!pwr_sw_req || test_mode) begin
      fail($sformatf("pwr_sw_req not raised after the aligning packet of case line %0d", record_line[record]));
    end else begin
      up_rises = rises;
      $display("pwr_sw_req raised at cycle %0d for the packet of case line %0d", cycle, record_line[record]);
    end
  endtask

  // a packet that commits while the sequencer waits for power-good
  task automatic send_up_packet(input int record);
    int     previous;
    longint start;
    repeat (UP_SPACING) @(posedge clk_core);
    if (!pwr_sw_req || pwr_sw_good) begin
      fail($sformatf("packet of case line %0d not sent during a power-up: pwr_sw_req %0d pwr_sw_good %0d",
                     record_line[record], pwr_sw_req, pwr_sw_good));
    end
    previous = last_packet_record;
    send_packet(record);
    up_sent = up_sent + 1;
    if (previous >= 0 && (field(record, 7) != field(previous, 7) || field(record, 8) != field(previous, 8))) begin
      up_grid_changes = up_grid_changes + 1;
    end
    $display("packet of case line %0d committed during a power-up at cycle %0d", record_line[record], cycle);
    if (field(record, 9) == 0) return;

    // a bypass flag cancels the power-up before power-good rises
    start = cycle;
    while (pwr_sw_req && cycle - start <= REQUEST_DROP) @(posedge clk_core);
    if (pwr_sw_req) begin
      fail($sformatf("pwr_sw_req still high %0d cycles after the bypass packet of case line %0d", REQUEST_DROP,
                     record_line[record]));
    end else if (pwr_sw_good || rises != up_rises) begin
      fail($sformatf("pwr_sw_good rose during the power-up that the packet of case line %0d cancelled",
                     record_line[record]));
    end else begin
      cancels_seen = cancels_seen + 1;
      $display("power-up cancelled: pwr_sw_req fell at cycle %0d with pwr_sw_good low", cycle);
    end
    cancel_pending       = 1;
    cancel_align_packets = align_packets;
  endtask

  // A bypass copy of the packet commits two edges before power-good is first
  // sampled high, and the packet follows at once. The regulator, having seen
  // the request fall, holds power-good high for CANCEL_GOOD_CYCLES edges. The
  // request must stay low until power-good has fallen, and the power-up that
  // follows must not take the fall as a supply fault.
  task automatic cancel_at_rise(input int record);
    longint start;
    if (!pwr_sw_req || pwr_sw_good) begin
      fail($sformatf("power-up for case line %0d not waiting for power-good: pwr_sw_req %0d pwr_sw_good %0d",
                     record_line[record], pwr_sw_req, pwr_sw_good));
      return;
    end
    cancel_armed = 1;
    send_packet(record, 1);
    fork
      begin
        supply_raise <= #(DRIVE_NS) 1'b1;
        @(posedge clk_core);
        supply_raise <= #(DRIVE_NS) 1'b0;
      end
    join_none
    send_packet(record);
    wait_request_drop($sformatf("the bypass copy of case line %0d at the rise of pwr_sw_good", record_line[record]));

    start = cycle;
    while (cancel_good_fall < 0 && cycle - start < 2 * CANCEL_GOOD_CYCLES) @(posedge clk_core);
    if (cancel_good_rise - bypass_commit != 2 || cancel_good_fall - cancel_good_rise != CANCEL_GOOD_CYCLES) begin
      fail($sformatf("cancel at the rise: bypass commit at cycle %0d, pwr_sw_good high at %0d and low at %0d",
                     bypass_commit, cancel_good_rise, cancel_good_fall));
      return;
    end
    $display("power-up cancelled at the rise: bypass commit at cycle %0d, pwr_sw_good high from %0d to %0d",
             bypass_commit, cancel_good_rise, cancel_good_fall - 1);

    start = cycle;
    while (!pwr_sw_req && cycle - start < REQUEST_DROP) @(posedge clk_core);
    if (!pwr_sw_req) fail("pwr_sw_req not raised again after pwr_sw_good fell");
    repeat (STATUS_LATENCY) @(posedge clk_core);
    if (status_error) fail("status_error set by the power-up cancelled at the rise of pwr_sw_good");
    rise_cancels_done = rise_cancels_done + 1;
  endtask

  // Power-good drops for DIP_CYCLES edges while the slices are on and returns
  // under the high request. The regulator then drops it again once it has
  // seen the request fall, and the block must wait for that before it asks
  // for power again.
  task automatic dip_supply();
    wait_power();
    dip_armed = 1;
    pulse_supply_fault();
    repeat (DIP_CYCLES - 1) @(posedge clk_core);
    supply_raise <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    supply_raise <= #(DRIVE_NS) 1'b0;
    wait_request_drop("the supply dip");
    if (!pwr_sw_good) fail("pwr_sw_good did not return after the supply dip");
    wait_power();
    if (dip_rise - dip_fall != DIP_CYCLES || !dip_request_at_rise) begin
      fail($sformatf("supply dip: pwr_sw_good low from cycle %0d to %0d, pwr_sw_req %0d at its return", dip_fall,
                     dip_rise - 1, dip_request_at_rise));
    end
    if (!status_error) fail("status_error not set by the supply dip");
    $display("supply dip: pwr_sw_good low from cycle %0d to %0d, power back at cycle %0d", dip_fall, dip_rise - 1,
             cycle);
    dip_done = 1;
  endtask

  task automatic pulse_supply_fault();
    supply_fault <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    supply_fault <= #(DRIVE_NS) 1'b0;
  endtask

  task automatic wait_request_drop(input string what);
    longint start;
    start = cycle;
    while (pwr_sw_req && cycle - start <= REQUEST_DROP) @(posedge clk_core);
    if (pwr_sw_req) fail($sformatf("pwr_sw_req not dropped after %s", what));
  endtask

  // supply fault in the cycle that takes a frame, counted from its first beat
  task automatic take_fault(input int frame, input int delay);
    longint start;
    repeat (delay) @(posedge clk_core);
    if (!pwr_sw_req || !pwr_sw_good) begin
      fail($sformatf("supply fault planned at the take of frame %0d while the slices are not powered", frame));
    end
    pulse_supply_fault();
    $display("supply fault %0d cycles after the first beat of frame %0d", delay, frame);
    wait_request_drop($sformatf("the supply fault at the take of frame %0d", frame));
    take_done = take_done + 1;
    if (frame != reset_fault_frame) return;

    // again while the slices are held in reset by the power-up that follows
    start = cycle;
    while (!pwr_sw_good && cycle - start < 2 * longint'(rise_cycles + fall_cycles) + 1000) @(posedge clk_core);
    if (!pwr_sw_good) begin
      fail($sformatf("pwr_sw_good never returned after the supply fault in frame %0d", frame));
      return;
    end
    repeat (RESET_FAULT_DELAY) @(posedge clk_core);
    pulse_supply_fault();
    $display("supply fault %0d cycles after power-good returned in frame %0d", RESET_FAULT_DELAY, frame);
    wait_request_drop($sformatf("the supply fault in the slice reset in frame %0d", frame));
    reset_fault_done = 1;
  endtask

  // rst_n alone in mid-traffic; the rest of the frame is never sent
  task automatic cut_by_reset(input int frame, input bit hold, input int length, input bit drain);
    longint start;
    int     packet;
    if (hold) begin
      memory_hold <= #(DRIVE_NS) 1'b1;
      start = cycle;
      while (outstanding < 16 && cycle - start < 64'd4000) @(posedge clk_core);
      if (outstanding < 16) begin
        fail($sformatf("only %0d AXI bursts outstanding with the read data held", outstanding));
      end
    end
    start = cycle;
    while (out_index <= frames[frame].exp_start && cycle - start < STALL_LIMIT) @(posedge clk_core);
    $display("reset of %0d cycles in frame %0d after %0d of its output beats, %0d AXI bursts outstanding",
             length, frame, out_index - frames[frame].exp_start, outstanding);

    // The issue side waits inside the aligned frame for beats that never
    // come, so the sequencer stays in DRAIN with the request high.
    if (drain) begin
      packet = frames[frame].record;
      while (packet > 0 && record_kind[packet] != "P") packet = packet - 1;
      send_packet(packet, 1);
      repeat (DRAIN_CYCLES) @(posedge clk_core);
      if (!pwr_sw_req) fail($sformatf("pwr_sw_req fell before the reset planned in DRAIN in frame %0d", frame));
      else drain_resets = drain_resets + 1;
      $display("bypass copy of case line %0d committed %0d cycles before the reset, pwr_sw_req %0d",
               record_line[packet], DRAIN_CYCLES, pwr_sw_req);
    end

    rst_n <= #(DRIVE_NS) 1'b0;
    repeat (length) @(posedge clk_core);
    frame_cut[frame] = 1;
    out_index   = frames[frame].exp_start + frames[frame].beats;
    out_frame   = frame;
    in_exp      = out_index;
    memory_hold <= #(DRIVE_NS) 1'b0;
    rst_n       <= #(DRIVE_NS) 1'b1;
    no_gap_next = 1;
    release_cycle = cycle + 1;

    // no frame follows, so the frame's own packet goes in at once
    if (drain) send_packet(packet);
  endtask

  // supply fault under a high request, with the frame still streaming
  task automatic fault_supply(input int frame);
    while (out_index <= frames[frame].exp_start) @(posedge clk_core);
    if (!pwr_sw_req || !pwr_sw_good) fail("supply fault planned while the slices are not powered");
    supply_fault <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    supply_fault <= #(DRIVE_NS) 1'b0;
    fault_frame  = frame;
    fault_cycle  = cycle + 1;
    $display("supply fault in frame %0d after %0d of its output beats", frame, out_index - frames[frame].exp_start);
  endtask

  task automatic send_frame(input int index);
    frame_t frame;
    frame = frames[index];
    frame_packet_cycle[index] = (last_packet_cycle > last_frame_start) ? last_packet_cycle : -1;
    last_frame_start = cycle;
    for (int n = 0; n < frame.beats; n++) begin
      place_t place;
      if (index == hoist_frame && n == HOIST_BEAT) begin
        hold_until = cycle + HOLD_CYCLES;
        send_packet(hoist_source);
        $display("packet of case line %0d taken after %0d beats of frame %0d, output %0s at beat %0d of frame %0d",
                 record_line[hoist_source], n, index, cycle < hold_until ? "held" : "running",
                 out_index - frames[out_frame].exp_start, out_frame);
      end
      if (split_beat[index] == n) begin
        send_packet(split_record[index]);
        $display("bypass packet of case line %0d sent after %0d beats of frame %0d", record_line[split_record[index]],
                 n, index);
      end
      foreach (event_frame[e]) begin
        if (event_frame[e] == index && event_beat[e] == n) begin
          if (reset_cuts) begin
            cut_by_reset(index, event_hold[e], event_length[e], event_drain[e]);
            return;
          end
          fault_supply(index);
        end
      end
      if (last_alone[index] && n == frame.beats - 1) begin
        wait_outputs(frame.exp_start + n);
        $display("last beat of frame %0d sent alone at cycle %0d", index, cycle);
      end
      place = beat_place(n, frame.width_blocks);
      // The fault counts its delay from TAKE_SPREAD cycles before the first
      // beat is offered, so that it can also come before the offer.
      if (n == 0 && take_fault_frame[index]) begin
        fork
          take_fault(index, take_delay[index] + TAKE_SPREAD);
        join_none
        repeat (TAKE_SPREAD) @(posedge clk_core);
        if (!s_axis_tready) begin
          fail($sformatf("first beat of frame %0d not taken at once, so its fault misses the take", index));
        end
        send_beat(feature_beat(frame.seed, place.x, place.y, place.group), 1'b0, n == frame.beats - 1);
      end else begin
        send_beat(feature_beat(frame.seed, place.x, place.y, place.group), 1'b0, n == frame.beats - 1);
      end
      in_exp = frame.exp_start + n + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  function automatic logic [39:0] store_base(input frame_t frame, input int group);
    case (group)
      0: return frame.sbase0;
      1: return frame.sbase1;
      2: return frame.sbase2;
      default: return frame.sbase3;
    endcase
  endfunction

  task automatic check_output();
    frame_t       frame;
    place_t       place;
    int           n;
    logic [255:0] current;
    logic [31:0]  crc;
    logic [31:0]  crc_expected;
    logic [3:0]   user_expected;
    logic         last_expected;
    bit           match;
    bit           fallback;
    string        where;

    if (out_index >= expected.size()) begin
      fail($sformatf("output beat %0d beyond the %0d expected, tuser %h", out_index, expected.size(), m_axis_tuser));
      out_index = out_index + 1;
      return;
    end
    while (out_frame + 1 < frames.size() && out_index >= frames[out_frame].exp_start + frames[out_frame].beats) begin
      out_frame = out_frame + 1;
    end
    frame   = frames[out_frame];
    n       = out_index - frame.exp_start;
    place   = beat_place(n, frame.width_blocks);
    current = feature_beat(frame.seed, place.x, place.y, place.group);
    crc     = crc32_beat(m_axis_tdata);
    {crc_expected, user_expected, last_expected} = expected[out_index];
    where = $sformatf("output beat %0d (frame %0d beat %0d: block %0d group %0d row %0d pair %0d, cells (%0d,%0d) and (%0d,%0d))",
                      out_index, out_frame, n, place.block, place.group, place.row, place.beat,
                      place.x, place.y, place.x + 1, place.y);

    if (n == 0) begin
      frame_first_out[out_frame] = cycle;
      if (frame_packet_cycle[out_frame] >= 0 && last_error_event < frame_packet_cycle[out_frame] - STATUS_LATENCY
          && status_error) begin
        fail($sformatf("status_error still set at frame %0d, although a packet came after the last error", out_frame));
      end
    end
    frame_last_out[out_frame] = cycle;

    // the SoC stores every output beat as the next prior map
    store_valid   <= 1'b1;
    store_address <= store_base(frame, place.group) + 40'(place.y) * frame.spitch + 40'(16 * place.x);
    store_data    <= m_axis_tdata;

    // rules that hold for every beat
    if (m_axis_tuser[0] != (n == 0)) fail($sformatf("%s: tuser[0] is %0d", where, m_axis_tuser[0]));
    if (m_axis_tlast != (n == frame.beats - 1)) fail($sformatf("%s: tlast is %0d", where, m_axis_tlast));
    if (!m_axis_tuser[1] && m_axis_tdata[127:0] != current[127:0]) begin
      fail($sformatf("%s: cell x not blended but not the current features", where));
    end
    if (!m_axis_tuser[2] && m_axis_tdata[255:128] != current[255:128]) begin
      fail($sformatf("%s: cell x+1 not blended but not the current features", where));
    end
    if (m_axis_tuser[3] && m_axis_tuser[2:1] != 2'b00) begin
      fail($sformatf("%s: block flagged as not fitting but a cell is blended", where));
    end

    match    = crc == crc_expected && m_axis_tuser == user_expected && m_axis_tlast == last_expected;
    fallback = m_axis_tdata == current && m_axis_tuser[2:1] == 2'b00 && m_axis_tuser[0] == user_expected[0]
               && (m_axis_tuser[3] == user_expected[3] || !m_axis_tuser[3]) && m_axis_tlast == last_expected;

    if (out_frame == fault_frame && fault_cycle >= 0 && cycle > fault_cycle) begin
      // Beats that reach the port within the window may still carry slice
      // results; later ones must all be current features.
      if (cycle <= fault_cycle + FAULT_WINDOW) begin
        if (!match && !fallback) begin
          fault_unsure = fault_unsure + 1;
          if (fault_unsure > FAULT_UNSURE) begin
            fail($sformatf("%s: more than %0d beats after the fault neither aligned nor current", where, FAULT_UNSURE));
          end
        end else if (match && !fallback && fault_seen_current) begin
          fail($sformatf("%s: aligned beat after a fallen-back one", where));
        end
      end else if (!fallback) begin
        fail($sformatf("%s: beat after the supply fault is not on the bypass path, tuser %h", where, m_axis_tuser));
      end
      if (fallback && !match) begin
        fault_seen_current  = 1;
        fault_current_beats = fault_current_beats + 1;
      end
    end else if (!match) begin
      fail($sformatf("%s: expected crc %h tuser %h tlast %0d, got crc %h tuser %h tlast %0d%s, tdata %h",
                     where, crc_expected, user_expected, last_expected, crc, m_axis_tuser, m_axis_tlast,
                     m_axis_tdata == current ? " (the current features)" : "", m_axis_tdata));
    end

    out_index      = out_index + 1;
    output_beats   = output_beats + 1;
    last_out_cycle = cycle;
  endtask

  always @(posedge clk_core) begin
    bit ready;
    store_valid <= 1'b0;
    if (reset_acted && rst_n && m_axis_tvalid && m_axis_tready) check_output();

    if (fixed_stalls && reset_acted && rst_n && m_axis_tvalid && m_axis_tready && frames.size() > 0) begin
      int n;
      n = out_index - 1 - frames[out_frame].exp_start;
      if (frames[out_frame].beats >= 800) begin
        if (n == 300) forced_low = 1;
        if (n == 500) forced_low = 3;
        if (n == 700) forced_low = 20;
        if (n == 300 || n == 500 || n == 700) fixed_stall_count = fixed_stall_count + 1;
      end
    end
    if (cycle < hold_until) begin
      ready = 1'b0;
    end else if (forced_low > 0) begin
      ready      = 1'b0;
      forced_low = forced_low - 1;
    end else begin
      ready = !chance(output_random, out_stall);
    end
    m_axis_tready <= ready;
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  logic         reset_previous   = 1'b1;
  logic         request_previous = 1'b0;
  logic         status_previous  = 1'b0;
  logic         ar_waiting       = 1'b0;
  logic [39:0]  ar_address       = '0;
  logic [7:0]   ar_length        = '0;
  logic         out_waiting      = 1'b0;
  logic [260:0] out_beat         = '0;
  logic         good_previous    = 1'b0;

  always @(posedge clk_core) begin
    // during reset
    if (reset_seen && !reset_previous) begin
      if (s_axis_tready) fail("s_axis_tready high during rst_n");
      if (m_axi_rready) fail("m_axi_rready high during rst_n");
      if (m_axis_tvalid) fail("m_axis_tvalid high during rst_n");
      if (m_axi_arvalid) fail("m_axi_arvalid high during rst_n");
      if (status_error) fail("status_error high during rst_n");
      if (pwr_sw_req && !test_mode) fail("pwr_sw_req high during rst_n");
    end

    // supply handshake edges, for the log
    if (reset_acted && (pwr_sw_req != request_previous || pwr_sw_good != good_previous)) begin
      $display("cycle %0d: pwr_sw_req %0d pwr_sw_good %0d test_mode %0d, output beat %0d", cycle, pwr_sw_req,
               pwr_sw_good, test_mode, out_index);
    end

    // burst size and type are constant
    if (reset_acted && reset_previous && (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1)) begin
      fail($sformatf("m_axi_arsize %0d m_axi_arburst %0d, expected 5 and 1", m_axi_arsize, m_axi_arburst));
    end

    // test mode holds the supply on
    if (reset_seen && test_mode && !pwr_sw_req) fail("pwr_sw_req low while test_mode is high");

    // A fall of power-good under the request is a supply fault, and the
    // request falls three edges later: two synchronizer flops and then the
    // sequencer's state and request registers together.
    if (reset_acted && reset_previous && !test_mode) begin
      if (fault_drop_deadline >= 0 && !pwr_sw_req) begin
        fault_drop_deadline = -1;
        fault_drops         = fault_drops + 1;
      end else if (fault_drop_deadline >= 0 && cycle > fault_drop_deadline) begin
        fail($sformatf("pwr_sw_req still high %0d cycles after pwr_sw_good fell under it", FAULT_DROP));
        fault_drop_deadline = -1;
      end
      if (!pwr_sw_good && good_previous && pwr_sw_req) fault_drop_deadline = cycle + FAULT_DROP;
    end else begin
      fault_drop_deadline = -1;
    end

    // Four-phase handshake with the regulator. After the request falls, or
    // after rst_n, it may rise only once power-good has been low at an edge
    // since then.
    if (reset_acted && reset_previous && pwr_sw_req && !request_previous && !test_mode) begin
      if (!good_low_since_fall) fail("pwr_sw_req raised again with pwr_sw_good high at every edge since it fell");
      if (align_packets == 0) fail("pwr_sw_req raised with no aligning packet since reset");
      if (cancel_pending && align_packets == cancel_align_packets) begin
        fail("pwr_sw_req raised again after a cancelled power-up with no aligning packet since");
      end
      cancel_pending = 0;
    end
    if (!rst_n) good_low_since_fall = 0;
    else if (!pwr_sw_req && request_previous) good_low_since_fall = !pwr_sw_good;
    else if (!pwr_sw_req) good_low_since_fall = good_low_since_fall || !pwr_sw_good;

    // packet commits, and the power-good edges of the planned supply events
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
      if (!s_axis_tlast) packet_bypass = s_axis_tdata[140];
      else if (packet_bypass) bypass_commit = cycle;
    end
    if (cancel_armed && pwr_sw_good && !good_previous && cancel_good_rise < 0) cancel_good_rise = cycle;
    if (cancel_good_rise >= 0 && !pwr_sw_good && good_previous && cancel_good_fall < 0) cancel_good_fall = cycle;
    if (dip_armed && !pwr_sw_good && good_previous && dip_fall < 0) dip_fall = cycle;
    if (dip_fall >= 0 && pwr_sw_good && !good_previous && dip_rise < 0) begin
      dip_rise            = cycle;
      dip_request_at_rise = pwr_sw_req;
    end

    // The model takes drop at the next edge, and power-good is low one edge
    // after that.
    supply_drop <= #(DRIVE_NS) cancel_good_rise >= 0 && cancel_good_fall < 0
                               && cycle == cancel_good_rise + CANCEL_GOOD_CYCLES - 2;

    // valid held until accepted, payload stable
    if (reset_acted && rst_n && reset_previous) begin
      if (ar_waiting && (!m_axi_arvalid || m_axi_araddr != ar_address || m_axi_arlen != ar_length)) begin
        fail("read address changed or withdrawn before m_axi_arready");
      end
      if (out_waiting && (!m_axis_tvalid || {m_axis_tdata, m_axis_tuser, m_axis_tlast} != out_beat)) begin
        fail("output beat changed or withdrawn before m_axis_tready");
      end
    end
    ar_waiting  = rst_n && m_axi_arvalid && !m_axi_arready;
    ar_address  = m_axi_araddr;
    ar_length   = m_axi_arlen;
    out_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
    out_beat    = {m_axis_tdata, m_axis_tuser, m_axis_tlast};

    // status_error: set by an error within STATUS_LATENCY cycles, kept until a packet
    if (error_beat) begin
      last_error_event = cycle;
      status_deadline  = cycle + STATUS_LATENCY;
    end
    if (supply_fault) begin
      last_error_event = cycle;
      status_deadline  = cycle + STATUS_LATENCY;
    end
    if (!rst_n) begin
      status_deadline = -1;
      packets_at_fall = packets;
    end else if (reset_acted && reset_previous) begin
      if (status_error && !status_previous) begin
        status_rises = status_rises + 1;
        if (cycle - last_error_event > STATUS_LATENCY) fail("status_error rose with no AXI error or supply fault");
      end
      if (!status_error && status_previous) begin
        if (packets == packets_at_fall) fail("status_error fell with no packet since it was last cleared");
        packets_at_fall = packets;
      end
      if (status_deadline >= 0) begin
        if (status_error) status_deadline = -1;
        else if (cycle > status_deadline) begin
          fail("status_error not set after an AXI error or supply fault");
          status_deadline = -1;
        end
      end
    end

    // supply fault: the request drops, the slices come back with traffic flowing
    if (fault_cycle >= 0) begin
      if (cycle > fault_cycle && !pwr_sw_req) fault_request_low = 1;
      if (cycle == fault_cycle + REQUEST_DROP && !fault_request_low) fail("pwr_sw_req not dropped after a supply fault");
      if (fault_good_rise < 0 && cycle > fault_cycle && pwr_sw_good && !good_previous) fault_good_rise = cycle;
      if (fault_good_rise >= 0 && cycle > fault_good_rise + 4 && cycle <= fault_good_rise + 24) begin
        if (s_axis_tvalid && s_axis_tready) fault_in_window = fault_in_window + 1;
        if (m_axis_tvalid && m_axis_tready) fault_out_window = fault_out_window + 1;
      end
    end

    reset_previous   = rst_n;
    request_previous = pwr_sw_req;
    status_previous  = status_error;
    good_previous    = pwr_sw_good;
  end

  // ---------------------------------------------------------------------------
  // Known outputs
  // ---------------------------------------------------------------------------

  // Every AXI, stream, power and status output is 0 or 1 at every edge once
  // the first reset has ended, and m_axis_tdata while m_axis_tvalid is high.
  // The bench's simulator has only two states, so this check can fire only
  // when the bench runs in a four-state simulator.
  bit reset_ended = 0;

  task automatic report_unknown();
    string text;
    text = "";
    if ($isunknown(s_axis_tready)) text = {text, $sformatf(" s_axis_tready %b", s_axis_tready)};
    if ($isunknown(m_axis_tvalid)) text = {text, $sformatf(" m_axis_tvalid %b", m_axis_tvalid)};
    if ($isunknown(m_axis_tlast)) text = {text, $sformatf(" m_axis_tlast %b", m_axis_tlast)};
    if ($isunknown(m_axis_tuser)) text = {text, $sformatf(" m_axis_tuser %b", m_axis_tuser)};
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) text = {text, $sformatf(" m_axis_tdata %h", m_axis_tdata)};
    if ($isunknown(m_axi_araddr)) text = {text, $sformatf(" m_axi_araddr %h", m_axi_araddr)};
    if ($isunknown(m_axi_arlen)) text = {text, $sformatf(" m_axi_arlen %b", m_axi_arlen)};
    if ($isunknown(m_axi_arsize)) text = {text, $sformatf(" m_axi_arsize %b", m_axi_arsize)};
    if ($isunknown(m_axi_arburst)) text = {text, $sformatf(" m_axi_arburst %b", m_axi_arburst)};
    if ($isunknown(m_axi_arvalid)) text = {text, $sformatf(" m_axi_arvalid %b", m_axi_arvalid)};
    if ($isunknown(m_axi_rready)) text = {text, $sformatf(" m_axi_rready %b", m_axi_rready)};
    if ($isunknown(pwr_sw_req)) text = {text, $sformatf(" pwr_sw_req %b", pwr_sw_req)};
    if ($isunknown(status_error)) text = {text, $sformatf(" status_error %b", status_error)};
    fail($sformatf("unknown output after reset:%s", text));
  endtask

  always @(posedge clk_core) begin
    if (reset_seen && rst_n) reset_ended = 1;
    if (reset_ended && ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axi_araddr,
                                    m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid, m_axi_rready,
                                    pwr_sw_req, status_error})
                        || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)))) begin
      report_unknown();
    end
  end

  // ---------------------------------------------------------------------------
  // Read bursts against the model's list
  // ---------------------------------------------------------------------------

  // A frame cut by a reset or a supply fault requests only part of its
  // bursts, still in order. After a supply fault the passes taken while the
  // slices were off go without fills, and the later ones of the same frame may
  // be filled again once the slices are back.
  function automatic bit burst_skippable(input int frame);
    return frame_cut[frame] || (frame == fault_frame && fault_cycle >= 0);
  endfunction

  function automatic bit burst_matches(input int index);
    return m_axi_araddr == burst_expected_address[index] && m_axi_arlen == burst_expected_length[index];
  endfunction

  function automatic void check_burst();
    int probe;
    probe = burst_next;
    while (probe < burst_expected_address.size() && !burst_matches(probe)
           && burst_skippable(burst_expected_frame[probe])) begin
      probe = probe + 1;
    end
    bursts_skipped = bursts_skipped + probe - burst_next;
    burst_next     = probe;
    if (burst_next >= burst_expected_address.size()) begin
      fail($sformatf("read burst at %h of %0d beats, after the %0d bursts of the model", m_axi_araddr,
                     int'(m_axi_arlen) + 1, burst_expected_address.size()));
      return;
    end
    if (!burst_matches(burst_next)) begin
      fail($sformatf("read burst %0d (frame %0d) at %h of %0d beats, the model's is at %h of %0d beats", burst_next,
                     burst_expected_frame[burst_next], m_axi_araddr, int'(m_axi_arlen) + 1,
                     burst_expected_address[burst_next], int'(burst_expected_length[burst_next]) + 1));
    end else begin
      bursts_matched = bursts_matched + 1;
    end
    burst_next = burst_next + 1;
  endfunction

  always @(posedge clk_core) begin
    if (reset_acted && rst_n && m_axi_arvalid && m_axi_arready) check_burst();
  end

  // error responses of the memory named by E records
  task automatic add_error_burst(input int number);
    error_burst <= #(DRIVE_NS) number;
    error_add   <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    error_add   <= #(DRIVE_NS) 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (!run_done && max_cycles > 0 && cycle > max_cycles) begin
      run_done = 1;
      fail($sformatf("watchdog: run longer than %0d cycles, output beat %0d of %0d, input beat %0d",
                     max_cycles, out_index, expected.size(), in_exp));
      finish_run();
    end
    if (in_exp <= out_index || memory_hold || cycle < hold_until) owed_since = cycle;
    if (!run_done && cycle - owed_since > STALL_LIMIT && cycle - last_out_cycle > STALL_LIMIT) begin
      run_done = 1;
      fail($sformatf("watchdog: no output beat for %0d cycles, waiting for beat %0d of %0d",
                     STALL_LIMIT, out_index, expected.size()));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Frame durations against the cycle model
  // ---------------------------------------------------------------------------

  // Only runs without random gaps match the model's conditions. Frames cut
  // by a reset or a supply fault, or whose last beat was held back, have no
  // figure.
  task automatic check_spans();
    int compared;
    compared = 0;
    if (in_gap != 0 || out_stall != 0 || ar_gap != 0 || r_gap != 0) begin
      $display("frame durations not compared, because the run has random gaps");
      return;
    end
    foreach (frames[j]) begin
      longint span;
      longint model;
      if (frame_cut[j] || j == fault_frame || last_alone[j]) continue;
      if (!frames[j].timed) begin
        $display("frame %0d: not timed by the model", j);
        continue;
      end
      model = frames[j].model_span;
      if (model <= 0) begin
        fail($sformatf("frame %0d has no model duration for %0d lanes and write queues of %0d", j, LANES, WQ_DEPTH));
        continue;
      end
      span = frame_last_out[j] - frame_first_out[j] + 1;
      $display("frame %0d: %0d beats out in %0d cycles, model %0d cycles (%0.1f%%)", j, frames[j].beats, span, model,
               100.0 * real'(span - model) / real'(model));
      if ((span > model ? span - model : model - span) * 1000 > longint'(SPAN_TOLERANCE) * model) begin
        fail($sformatf("frame %0d took %0d cycles from its first output beat to its last, the model %0d", j, span,
                       model));
      end
      compared = compared + 1;
    end
    $display("frame durations: %0d frames within %0d per mille of the model", compared, SPAN_TOLERANCE);
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_throughput(input string name);
    longint span;
    if (frames.size() < 2) begin
      fail("no second frame to measure");
      return;
    end
    span = frame_last_out[1] - frame_first_out[1] + 1;
    $display("frame 1: %0d beats out in %0d cycles", frames[1].beats, span);
    $display("FIGURE %s %0d", name, (2 * longint'(frames[1].beats) * 1000 + span / 2) / span);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    string  cases;
    longint budget;
    int     max_beats;

    // run settings, by test and then by plusarg
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("power_on_cycles=%d", power_on_cycles));
    case (test_name)
      "stalls": begin
        in_gap       = 10;
        out_stall    = 10;
        ar_gap       = 10;
        r_gap        = 10;
        hoist_enable = 1;
        fixed_stalls = 1;
      end
      "power":  slow_supply     = 1;
      "bypass": begin
        rise_timing = 1;
        rise_cycles = RISE_CYCLES_TIMED;
      end
      "reset":  reset_cuts      = 1;
      "fault":  supply_fault_on = 1;
      "grids":  long_frames     = 1;
      default: ;
    endcase
    input_random  = input_random ^ seed;
    output_random = output_random ^ (seed * 7);

    cases = "tests/cases/";
    load_case({cases, case_name, ".case"});
    load_expected({cases, case_name, ".exp"});
    load_bursts({cases, case_name, ".ar"});
    if (long_frames) add_long_frames();
    frame_first_out    = new[frames.size()];
    frame_last_out     = new[frames.size()];
    frame_packet_cycle = new[frames.size()];
    frame_cut          = new[frames.size()];
    if (frames.size() > 0 && expected.size() != frames[frames.size()-1].exp_start + frames[frames.size()-1].beats) begin
      fail($sformatf("%0d expected beats, but the case sends %0d", expected.size(),
                     frames[frames.size()-1].exp_start + frames[frames.size()-1].beats));
    end

    // supply delays: in the power run longer than any frame can take
    max_beats = 0;
    foreach (frames[j]) if (frames[j].beats > max_beats) max_beats = frames[j].beats;
    if (slow_supply) begin
      rise_cycles = 3 * max_beats + 1000;
      fall_cycles = 3 * max_beats + 1000;
    end
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($value$plusargs("out_stall=%d", out_stall));
    void'($value$plusargs("ar_gap=%d", ar_gap));
    void'($value$plusargs("r_gap=%d", r_gap));
    void'($value$plusargs("rise_cycles=%d", rise_cycles));
    void'($value$plusargs("fall_cycles=%d", fall_cycles));

    plan_events();

    budget = 20000;
    foreach (frames[j]) budget = budget + 4 * frames[j].beats;
    foreach (record_kind[r]) begin
      if (record_kind[r] == "U" || record_kind[r] == "P") budget = budget + 2 * longint'(rise_cycles + fall_cycles) + 1000;
    end
    max_cycles = budget;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("run %s: case %s, %0d records, %0d frames, %0d expected beats", test_name, case_name,
             record_kind.size(), frames.size(), expected.size());
    $display("run %s: supply rise %0d fall %0d cycles, watchdog %0d cycles", test_name, rise_cycles, fall_cycles,
             max_cycles);
    if (errors > 0) finish_run();

    // reset, after the clock has run with rst_n high from power-on
    if (power_on_cycles > 0) begin
      rst_n = 1'b1;
      repeat (power_on_cycles) @(posedge clk_core);
      rst_n <= #(DRIVE_NS) 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);

    if (slow_supply) pulse_test_mode();

    // records in stream order
    for (int r = 0; r < record_kind.size(); r++) begin
      case (record_kind[r])
        "P": begin
          if (r == hoist_source || split_packet[r]) continue;
          if (pulse_before[r]) begin
            wait_outputs(in_exp);
            if (!pwr_sw_req) pulse_test_mode();
          end
          if (up_packet[r]) send_up_packet(r);
          else send_packet(r);
          if (chain_start[r]) wait_request(r);
          if (rise_cancel[r]) cancel_at_rise(r);
        end
        "U": begin
          wait_outputs(in_exp);
          supply_enable <= #(DRIVE_NS) 1'b1;
        end
        "E": add_error_burst(int'(field(r, 0)));
        "F": begin
          int index;
          index = record_frame[r];
          if (frames[index].mode == "A" && rise_delay[index] >= 0) begin
            wait_outputs(frames[index].exp_start);
            if (pwr_sw_good) fail($sformatf("power-good already high before frame %0d", index));
            while (!pwr_sw_good) @(posedge clk_core);
            repeat (rise_delay[index]) @(posedge clk_core);
            no_gap_next = 1;
            $display("frame %0d sent %0d cycles after power-good rose", index, rise_delay[index]);
          end else if (frames[index].mode == "A") begin
            wait_outputs(frames[index].exp_start);
            wait_power();
          end
          send_frame(index);
        end
        default: break;
      endcase
    end

    // drain and look for extra beats
    wait_outputs(expected.size());
    repeat (300) @(posedge clk_core);

    if (supply_fault_on) dip_supply();

    // a last packet, with no frame behind it, clears status_error
    if (last_packet_record >= 0) begin
      bit was_set;
      was_set = status_error;
      send_packet(last_packet_record);
      repeat (STATUS_LATENCY) @(posedge clk_core);
      if (status_error) fail("status_error still set after the closing packet");
      $display("closing packet sent with status_error %0d before it", was_set);
    end
    repeat (8) @(posedge clk_core);
    run_done = 1;

    // end-of-run checks
    u_memory.summary();
    errors = errors + u_memory.unserved_errors();
    while (burst_next < burst_expected_address.size() && burst_skippable(burst_expected_frame[burst_next])) begin
      burst_next     = burst_next + 1;
      bursts_skipped = bursts_skipped + 1;
    end
    if (burst_next < burst_expected_address.size()) begin
      fail($sformatf("%0d read bursts of the model never requested, the first at %h (frame %0d)",
                     burst_expected_address.size() - burst_next, burst_expected_address[burst_next],
                     burst_expected_frame[burst_next]));
    end
    $display("read bursts: %0d as in the model, %0d of cut frames not requested", bursts_matched, bursts_skipped);
    check_spans();
    if (status_deadline >= 0) fail("status_error never set after the last error");
    if (reset_cuts) begin
      int drains;
      drains = 0;
      foreach (event_frame[e]) begin
        if (!frame_cut[event_frame[e]]) fail($sformatf("frame %0d was never cut by a reset", event_frame[e]));
        if (event_drain[e]) drains = drains + 1;
      end
      $display("resets in DRAIN: %0d of %0d", drain_resets, drains);
      if (drain_resets != drains) fail("not every reset planned in DRAIN met the request high");
    end
    if (supply_fault_on) begin
      $display("supply fault: %0d beats fell back, %0d unsure, power-good back at cycle %0d", fault_current_beats,
               fault_unsure, fault_good_rise);
      $display("supply fault: %0d input and %0d output beats while the slices left reset", fault_in_window,
               fault_out_window);
      if (fault_cycle < 0) fail("no supply fault was injected");
      if (fault_good_rise < 0) fail("pwr_sw_good never returned after the fault");
      if (fault_in_window < 10 || fault_out_window < 10) fail("traffic did not flow while the slices came back");
      $display("supply faults at a take: %0d of %0d, in the slice reset: %0d, request dropped in time after %0d",
               take_done, take_planned, reset_fault_done, fault_drops);
      if (take_done != take_planned) fail($sformatf("%0d of %0d supply faults at a take injected", take_done,
                                                    take_planned));
      if (!reset_fault_done) fail("no supply fault in the slice reset");
      if (!dip_done) fail("no short supply dip");
    end
    if (up_planned > 0) begin
      $display("power-up packets: %0d of %0d sent with pwr_sw_good low, %0d with a new grid, %0d of %0d cancels",
               up_sent, up_planned, up_grid_changes, cancels_seen, cancels_planned);
      if (up_sent != up_planned || cancels_seen != cancels_planned) fail("not every power-up packet acted as planned");
      $display("power-ups cancelled at the rise of power-good: %0d of %0d", rise_cancels_done, rise_cancels_planned);
      if (rise_cancels_done != rise_cancels_planned) fail("not every cancel at the rise of power-good acted as planned");
    end
    if (slow_supply) begin
      longint longest;
      longest = 0;
      foreach (frames[j]) begin
        if (frame_last_out[j] - frame_first_out[j] + 1 > longest) longest = frame_last_out[j] - frame_first_out[j] + 1;
      end
      $display("supply: %0d rises, shortest lag %0d cycles; %0d falls, shortest lag %0d cycles; longest frame %0d cycles",
               rises, rise_lag_min, falls, fall_lag_min, longest);
      if (rises < 2 || falls < 1) fail("the power run did not cycle the supply");
      if (rise_lag_min <= longest || fall_lag_min <= longest) fail("power-good lags the request by less than a frame");
    end
    $display("run %s: %0d input beats, %0d output beats checked, %0d status_error rises, %0d fixed output stalls",
             test_name, input_beats, output_beats, status_rises, fixed_stall_count);

    if (test_name == "workload") begin
      report_throughput("cells_per_kcycle");
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE measure_start_ns %0d", longint'(real'(frame_first_out[1]) * period_ns));
      $display("FIGURE measure_end_ns %0d", longint'(real'(frame_last_out[1]) * period_ns));
    end
    if (test_name == "zero_deg") report_throughput("cells_per_kcycle_zero_deg");
    finish_run();
  end

endmodule
