// -----------------------------------------------------------------------------
// tau_power_cycle.sv : four-state power-cycle bench of the netlists
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tau_power_cycle;
  import tau_tb_pkg::*;

  localparam real    DRIVE_NS         = 0.1;
  localparam int     RESET_CYCLES     = 16;
  localparam int     POWER_SETTLE     = 32;
  localparam int     TEST_MODE_CYCLES = 64;
  localparam int     STATUS_LATENCY   = 16;
  localparam int     REQUEST_DROP     = 16;
  localparam int     REPORT_LIMIT     = 20;
  localparam int     FIELDS           = 16;
  localparam int     TILE_BEATS       = GROUPS * PASS_BEATS;

  // The brown-out comes half way through the first tile of its frame. Beats
  // that pass the return register in the two synchronizer cycles before the
  // clamp closes may carry wrong data, so up to FAULT_UNSURE beats within
  // FAULT_WINDOW cycles of it may be neither aligned nor current features,
  // as in the main bench.
  localparam int     BROWN_OUT_BEAT   = TILE_BEATS / 2;
  localparam int     FAULT_WINDOW     = 24;
  localparam int     FAULT_UNSURE     = 3;

  // Storage lists and slice hooks, written from the netlists by
  // scripts/power_cycle/hooks.py.
  `include "power_hooks.svh"

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk_core      = 1'b0;
  logic         rst_n         = 1'b0;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;
  wire  [3:0]   m_axis_tuser;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [255:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  wire          pwr_sw_req;
  wire          pwr_sw_good;
  wire          status_error;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  wire  [19:0]  scan_out;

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
  // Supply and memory models
  // ---------------------------------------------------------------------------

  logic         supply_enable = 1'b0;
  logic         brown_out     = 1'b0;
  int           rise_cycles   = 64;
  int           fall_cycles   = 32;
  longint       rise_lag_min;
  longint       fall_lag_min;
  int           rises;
  int           falls;

  tau_tb_supply u_supply (
    .clk_core     (clk_core),
    .pwr_sw_req   (pwr_sw_req),
    .enable       (supply_enable),
    .fault        (brown_out),
    .raise        (1'b0),
    .drop         (1'b0),
    .rise_cycles  (rise_cycles),
    .fall_cycles  (fall_cycles),
    .pwr_sw_good  (pwr_sw_good),
    .rise_lag_min (rise_lag_min),
    .fall_lag_min (fall_lag_min),
    .rises        (rises),
    .falls        (falls)
  );

  logic         store_valid   = 1'b0;
  logic [39:0]  store_address = '0;
  logic [255:0] store_data    = '0;
  int           outstanding;
  int           max_outstanding;
  int           bursts;
  logic         error_beat;
  int           memory_errors;

  tau_tb_memory u_memory (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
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
    .error_add       (1'b0),
    .error_burst     (0),
    .hold            (1'b0),
    .ar_gap_percent  (0),
    .r_gap_percent   (0),
    .seed            (0),
    .outstanding     (outstanding),
    .max_outstanding (max_outstanding),
    .bursts          (bursts),
    .error_beat      (error_beat),
    .errors          (memory_errors)
  );

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns = 0.909;

  initial begin
    real high_ns;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(period_ns - high_ns) clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  longint      cycle            = 0;
  longint      max_cycles       = 0;
  bit          watching         = 0;
  int          problems         = 0;
  bit          finished         = 0;

  // case records; fields of record r at [FIELDS*r +: FIELDS]
  byte         record_kind [$];
  longint      record_field [$];
  int          record_frame [$];

  // frames
  int          frame_record [$];
  int          frame_start [$];
  int          frame_beats [$];
  int          frame_width [$];
  bit          frame_aligned [$];
  bit          frame_last_alone [$];
  longint      frame_in_cycle [$];
  longint      frame_first_out [$];
  longint      frame_last_out [$];

  // expected beats and read bursts
  logic [36:0] expected [$];
  logic [39:0] burst_address [$];
  logic [7:0]  burst_length [$];
  int          burst_frame [$];
  int          bursts_checked   = 0;
  int          bursts_wrong     = 0;
  int          bursts_skipped   = 0;

  // input and output progress
  int          in_exp           = 0;
  int          in_data_beats    = 0;
  int          out_index        = 0;
  int          last_packet      = -1;
  int          beats_matched    = 0;
  int          beats_wrong      = 0;
  int          beats_off        = 0;
  int          beats_off_wrong  = 0;
  int          beats_rail_down  = 0;
  int          bypass_frames    = 0;
  bit          blended_seen     = 0;
  bit          beat_ok [];

  // supply as applied to the slices
  bit          slices_powered   = 0;
  int          power_ups        = 0;
  int          power_downs      = 0;
  longint      cycles_off       = 0;
  longint      cycles_unknown   = 0;

  // unknown values
  int          flop_events      = 0;
  int          port_events      = 0;
  int          scan_events      = 0;
  int          never_count      = 0;
  int          ports_never      = 0;
  longint      scan_test_off    = 0;
  longint      scan_unknown_on  = 0;

  // supply handshake
  longint      request_rise     = -1;
  longint      request_fall     = -1;
  longint      good_rises [$];
  longint      rise_lag         = -1;
  longint      fall_lag         = -1;
  int          good_falls       = 0;
  logic        request_before   = 1'b0;
  logic        good_before      = 1'b0;

  // brown-out
  int          brown_out_frame  = -1;
  longint      brown_out_cycle  = -1;
  bit          brown_out_pending = 0;
  longint      brown_out_fall   = -1;
  longint      brown_out_drop   = -1;
  longint      brown_out_status = -1;
  longint      brown_out_rise   = -1;
  int          brown_out_before = 0;
  int          brown_out_after  = 0;
  int          brown_out_unsure = 0;
  int          brown_out_ports  = 0;
  int          brown_out_scan   = 0;
  int          brown_out_flops  = 0;
  int          storage_unknown  = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  // The run stops after REPORT_LIMIT problems, as the main bench does.
  function automatic void problem(input string message);
    problems = problems + 1;
    if (problems <= REPORT_LIMIT) $display("POWER CYCLE: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic bit in_brown_out_window();
    return brown_out_cycle >= 0 && cycle >= brown_out_cycle && cycle <= brown_out_cycle + FAULT_WINDOW;
  endfunction

  // Called by an always-on storage cell whose known value became unknown.
  // In the brown-out window the data path behind the return registers may
  // take the slices' unknown data, so those events are only counted there;
  // every storage cell must hold a known value again at the end of the run.
  function automatic void flop_unknown(input string name);
    if (in_brown_out_window()) begin
      brown_out_flops = brown_out_flops + 1;
      if (brown_out_flops <= REPORT_LIMIT) $display("power cycle: in the brown-out window %s went unknown", name);
      return;
    end
    flop_events = flop_events + 1;
    problem($sformatf("always-on storage %s went unknown", name));
  endfunction

  function automatic void unknown_at_end(input string name);
    storage_unknown = storage_unknown + 1;
    if (storage_unknown <= REPORT_LIMIT) $display("POWER CYCLE: always-on storage %s unknown at the end", name);
  endfunction

  function automatic void never_known(input string name);
    never_count = never_count + 1;
    if (never_count <= REPORT_LIMIT) $display("POWER CYCLE: always-on storage %s never held a known value", name);
  endfunction

  // ---------------------------------------------------------------------------
  // Start values of the top
  // ---------------------------------------------------------------------------

  // The top's flops and SRAMs start from definite pseudo-random values, as
  // silicon does, so that an unknown value later found in them comes from
  // the slices.
  int unsigned start_state = 32'h2F6B_1D35;

  function automatic logic [31:0] start_word();
    start_state = xorshift(start_state);
    return start_state;
  endfunction

  function automatic logic start_bit();
    logic [31:0] word;
    word = start_word();
    return word[7];
  endfunction

  initial begin
    void'($value$plusargs("start_seed=%h", start_state));
    #0.001;
    top_start_values();
  end

  // ---------------------------------------------------------------------------
  // Case, expected beats and read bursts
  // ---------------------------------------------------------------------------

  function automatic longint field(input int record, input int index);
    return record_field[FIELDS * record + index];
  endfunction

  function automatic void load_case(input string path);
    int     file;
    string  line;
    string  kind;
    string  mode;
    longint value [FIELDS];
    int     count;
    int     width;
    int     height;
    bit     bypass;
    int     start;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    width  = 0;
    height = 0;
    bypass = 1;
    start  = 0;
    while ($fgets(line, file) != 0) begin
      kind = "";
      mode = "";
      foreach (value[i]) value[i] = 0;
      if ($sscanf(line, "%s", kind) != 1 || kind == "G" || kind == "T") continue;
      if (kind == "END") break;
      count = 0;
      if (kind == "P") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", kind, value[0], value[1], value[2],
                        value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11],
                        value[12], value[13], value[14]);
      end else if (kind == "F") begin
        count = $sscanf(line, "%s %h %s %h %h %h %h %h", kind, value[0], mode, value[2], value[3], value[4], value[5],
                        value[6]);
        value[1] = longint'(mode[0]);
      end else if (kind == "U") begin
        count = 1;
      end
      if (!(kind == "P" && count == 16) && !(kind == "F" && count == 8) && !(kind == "U" && count == 1)) begin
        problem($sformatf("%s: record not run by this bench: %s", path, line));
        continue;
      end
      record_kind.push_back(kind[0]);
      record_frame.push_back(-1);
      foreach (value[i]) record_field.push_back(value[i]);
      if (kind == "P") begin
        width  = int'(value[7]);
        height = int'(value[8]);
        bypass = value[9] != 0;
      end
      if (kind == "F") begin
        record_frame[record_kind.size() - 1] = frame_start.size();
        frame_record.push_back(record_kind.size() - 1);
        frame_start.push_back(start);
        frame_beats.push_back(width * height * TILE_BEATS);
        frame_width.push_back(width);
        frame_aligned.push_back(!bypass);
        frame_last_alone.push_back(0);
        frame_in_cycle.push_back(-1);
        frame_first_out.push_back(-1);
        frame_last_out.push_back(-1);
        start = start + width * height * TILE_BEATS;
      end
    end
    $fclose(file);

    // The last beat of an aligned frame that a bypass packet follows goes in
    // alone, as in the main bench's power run.
    for (int r = 0; r + 1 < record_kind.size(); r++) begin
      if (record_kind[r] == "F" && record_kind[r+1] == "P" && field(r + 1, 9) != 0 && frame_aligned[record_frame[r]]) begin
        frame_last_alone[record_frame[r]] = 1;
      end
    end

    // The case generator marks the frame that takes the brown-out as an
    // aligned frame that another frame follows with no packet between.
    for (int r = 0; r + 1 < record_kind.size(); r++) begin
      if (record_kind[r] == "F" && record_kind[r+1] == "F" && frame_aligned[record_frame[r]]) begin
        if (brown_out_frame >= 0) problem($sformatf("%s: more than one frame marked for a brown-out", path));
        else brown_out_frame = record_frame[r];
      end
    end
  endfunction

  function automatic void load_expected(input string path);
    int          file;
    string       line;
    logic [31:0] crc;
    logic [3:0]  user;
    logic [31:0] last;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "G") continue;
      if ($sscanf(line, "%h %h %h", crc, user, last) != 3) begin
        problem($sformatf("%s: cannot read '%s'", path, line));
        continue;
      end
      expected.push_back({crc, user, last[0]});
    end
    $fclose(file);
  endfunction

  function automatic void load_bursts(input string path);
    int          file;
    string       line;
    logic [39:0] address;
    logic [7:0]  length;
    int          frame;
    file = $fopen(path, "r");
    if (file == 0) begin
      problem($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "G") continue;
      if ($sscanf(line, "%h %h %h", address, length, frame) != 3) begin
        problem($sformatf("%s: cannot read '%s'", path, line));
        continue;
      end
      burst_address.push_back(address);
      burst_length.push_back(length);
      burst_frame.push_back(frame);
    end
    $fclose(file);
  endfunction

  function automatic int frame_of(input int beat);
    for (int f = 0; f < frame_start.size(); f++) begin
      if (beat >= frame_start[f] && beat < frame_start[f] + frame_beats[f]) return f;
    end
    return -1;
  endfunction

  function automatic logic [255:0] frame_beat(input int f, input int n);
    place_t place;
    place = beat_place(n, frame_width[f]);
    return feature_beat(field(frame_record[f], 0), place.x, place.y, place.group);
  endfunction

  function automatic logic [39:0] frame_store_address(input int f, input int n);
    place_t place;
    place = beat_place(n, frame_width[f]);
    return 40'(field(frame_record[f], 2 + place.group) + place.y * field(frame_record[f], 6) + 16 * place.x);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send_beat(input logic [255:0] data, input logic user, input logic last);
    s_axis_tdata  <= #(DRIVE_NS) data;
    s_axis_tuser  <= #(DRIVE_NS) user;
    s_axis_tlast  <= #(DRIVE_NS) last;
    s_axis_tvalid <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    while (s_axis_tready !== 1'b1) @(posedge clk_core);
    s_axis_tvalid <= #(DRIVE_NS) 1'b0;
  endtask

  task automatic send_packet(input int record);
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat0 = '0;
    beat1 = '0;
    beat0[17:0]    = field(record, 0);
    beat0[35:18]   = field(record, 1);
    beat0[53:36]   = field(record, 2);
    beat0[71:54]   = field(record, 3);
    beat0[97:72]   = field(record, 4);
    beat0[123:98]  = field(record, 5);
    beat0[131:124] = field(record, 6);
    beat0[135:132] = field(record, 7);
    beat0[139:136] = field(record, 8);
    beat0[140]     = field(record, 9);
    beat1[39:0]    = field(record, 10);
    beat1[79:40]   = field(record, 11);
    beat1[119:80]  = field(record, 12);
    beat1[159:120] = field(record, 13);
    beat1[183:160] = field(record, 14);
    send_beat(beat0, 1'b1, 1'b0);
    send_beat(beat1, 1'b1, 1'b1);
    last_packet = record;
  endtask

  task automatic wait_outputs(input int index);
    while (out_index < index) @(posedge clk_core);
  endtask

  task automatic wait_power();
    int high;
    high = 0;
    while (high < POWER_SETTLE) begin
      @(posedge clk_core);
      high = (pwr_sw_req === 1'b1 && pwr_sw_good === 1'b1) ? high + 1 : 0;
    end
  endtask

  task automatic pulse_test_mode();
    test_mode <= #(DRIVE_NS) 1'b1;
    repeat (TEST_MODE_CYCLES) @(posedge clk_core);
    test_mode <= #(DRIVE_NS) 1'b0;
    @(posedge clk_core);
  endtask

  task automatic send_frame(input int f);
    for (int n = 0; n < frame_beats[f]; n++) begin
      if (frame_last_alone[f] && n == frame_beats[f] - 1) wait_outputs(frame_start[f] + n);
      send_beat(frame_beat(f, n), 1'b0, n == frame_beats[f] - 1);
      in_exp = frame_start[f] + n + 1;
    end
  endtask

  // VDD_SW brown-out while aligning: the regulator's power-good falls under a
  // high request, and the rail returns once the sequencer has dropped the
  // request and raised it again. The slices lose their state at once.
  initial begin
    wait (rst_n === 1'b1);
    while (brown_out_frame < 0 || out_index < frame_start[brown_out_frame] + BROWN_OUT_BEAT) begin
      @(posedge clk_core);
    end
    if (pwr_sw_req !== 1'b1 || pwr_sw_good !== 1'b1 || !slices_powered) begin
      problem($sformatf("brown-out planned in frame %0d while the slices are not powered", brown_out_frame));
    end
    brown_out         <= #(DRIVE_NS) 1'b1;
    brown_out_pending = 1;
    @(posedge clk_core);
    brown_out       <= #(DRIVE_NS) 1'b0;
    brown_out_cycle = cycle;
    $display("power cycle: brown-out at cycle %0d, %0d output beats into frame %0d", cycle,
             out_index - frame_start[brown_out_frame], brown_out_frame);
  end

  // As in the main bench's power run: reset, test_mode held, the records in
  // order, with each aligning frame sent once the supply has been up for 32
  // cycles, and test_mode held again before an aligning packet that follows
  // a bypass frame while the rail is still falling.
  initial begin
    string case_name;
    string cases;
    int    max_beats;
    int    previous;
    case_name = "power_cycle";
    cases     = "build/power_cycle/final/case";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases));
    load_case({cases, "/", case_name, ".case"});
    load_expected({cases, "/", case_name, ".exp"});
    load_bursts({cases, "/", case_name, ".ar"});
    beat_ok = new[expected.size()];
    if (frame_start.size() == 0 || expected.size() != frame_start[frame_start.size()-1] + frame_beats[frame_beats.size()-1]) begin
      problem($sformatf("the case has %0d frames and the expected list %0d beats", frame_start.size(), expected.size()));
      finish_run();
    end

    // Supply delays longer than any frame can take. An aligned frame takes
    // two cycles a beat at four lanes.
    max_beats = 0;
    foreach (frame_beats[f]) if (frame_beats[f] > max_beats) max_beats = frame_beats[f];
    rise_cycles = 2 * max_beats + 512;
    fall_cycles = 2 * max_beats + 512;
    void'($value$plusargs("rise_cycles=%d", rise_cycles));
    void'($value$plusargs("fall_cycles=%d", fall_cycles));
    max_cycles = 20000;
    foreach (frame_beats[f]) max_cycles = max_cycles + 4 * frame_beats[f];
    foreach (record_kind[r]) begin
      if (record_kind[r] == "U" || record_kind[r] == "P") max_cycles = max_cycles + 2 * (rise_cycles + fall_cycles) + 1000;
    end
    $display("power cycle: case %s, %0d records, %0d frames, %0d expected beats, %0d read bursts", case_name,
             record_kind.size(), frame_start.size(), expected.size(), burst_address.size());
    $display("power cycle: supply rise %0d fall %0d cycles, watchdog %0d cycles", rise_cycles, fall_cycles, max_cycles);
    $display("power cycle: slice %0d storage cells and %0d SRAMs, top %0d storage cells and %0d SRAMs",
             SLICE_STORAGE, SLICE_RAMS, TOP_STORAGE, TOP_RAMS);
    if (!TOP_NETLIST) $display("power cycle: the top is RTL, so its storage is not watched");

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= #(DRIVE_NS) 1'b1;
    @(posedge clk_core);
    pulse_test_mode();

    previous = -1;
    for (int r = 0; r < record_kind.size(); r++) begin
      case (record_kind[r])
        "P": begin
          if (previous >= 0 && !frame_aligned[previous] && field(r, 9) == 0) begin
            wait_outputs(in_exp);
            if (pwr_sw_req !== 1'b1) pulse_test_mode();
          end
          send_packet(r);
        end
        "U": begin
          wait_outputs(in_exp);
          supply_enable <= #(DRIVE_NS) 1'b1;
        end
        "F": begin
          int f;
          f = record_frame[r];
          if (field(r, 1) == "A") begin
            wait_outputs(frame_start[f]);
            wait_power();
          end
          send_frame(f);
          previous = f;
        end
        default: ;
      endcase
    end

    // drain, then a closing packet
    wait_outputs(expected.size());
    repeat (300) @(posedge clk_core);
    if (last_packet >= 0) begin
      send_packet(last_packet);
      repeat (STATUS_LATENCY) @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);
    finish_run();
  end

  always @(posedge clk_core) begin
    if (cycle % 1000 == 0) begin
      $display("power cycle: cycle %0d, %0d output beats", cycle, out_index);
      $fflush;
    end
    if (!finished && problems >= REPORT_LIMIT) begin
      $display("power cycle: stopping after %0d problems", problems);
      finish_run();
    end
    if (!finished && max_cycles > 0 && cycle > max_cycles) begin
      problem($sformatf("watchdog: run longer than %0d cycles, output beat %0d of %0d", max_cycles, out_index,
                        expected.size()));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Slice supply
  // ---------------------------------------------------------------------------

  // The slices count as unpowered from the start of the rail's fall, when
  // the supply model sees the request drop, until pwr_sw_good rises again.
  // A falling rail gives no valid levels, so their outputs are unknown for the
  // whole ramp and not only once the rail is down. Changes are applied at the
  // falling clock edge, away from the edge on which the supply model moves,
  // as a real rail moves without regard to the clock.
  wire supply_on = u_supply.rail === 1'b1 && u_supply.falling === 1'b0 && pwr_sw_good === 1'b1;

  initial begin
    for (int s = 0; s < 4; s++) slice_outputs_unknown(s);
  end

  always @(negedge clk_core) begin
    if (supply_on && !slices_powered) begin
      for (int s = 0; s < 4; s++) begin
        slice_state_lost(s);
        slice_outputs_driven(s);
      end
      slices_powered = 1;
      power_ups      = power_ups + 1;
      $display("power cycle: slices powered at cycle %0d, their flops and banks unknown", cycle);
    end else if (!supply_on && slices_powered) begin
      for (int s = 0; s < 4; s++) begin
        slice_outputs_unknown(s);
        slice_state_lost(s);
      end
      slices_powered = 0;
      power_downs    = power_downs + 1;
      $display("power cycle: slices unpowered at cycle %0d, their outputs unknown", cycle);
    end
  end

  // the forced outputs reach the clamps
  always @(posedge clk_core) begin
    if (!slices_powered) begin
      cycles_off = cycles_off + 1;
      if (^dut.u_slice0.result_data === 1'bx && ^dut.u_slice1.result_data === 1'bx
          && ^dut.u_slice2.result_data === 1'bx && ^dut.u_slice3.result_data === 1'bx) begin
        cycles_unknown = cycles_unknown + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown values at the always-on outputs
  // ---------------------------------------------------------------------------

  // Watching starts when rst_n is released. A port bit that has held a known
  // value must never be unknown again. The slices' scan outputs are excepted
  // in two cases. With test_mode high the clamps are open for scan by design.
  // With the slices powered and unclamped, a scan output shows the last flop
  // of a chain, which has no reset and matters only in scan shift; its value
  // is unknown but driven. While the slices are unpowered and test_mode is
  // low, every scan output must be clamped to a known zero.
  localparam int PORT_BITS = 320;

  wire [PORT_BITS-1:0] port_bits = {
    scan_out[3:0], status_error, pwr_sw_req, m_axi_rready, m_axi_arvalid, m_axi_arburst, m_axi_arsize,
    m_axi_arlen, m_axi_araddr, m_axis_tuser, m_axis_tlast, m_axis_tvalid, m_axis_tdata, s_axis_tready
  };
  bit [PORT_BITS-1:0] port_held = '0;
  bit [PORT_BITS-1:0] port_seen = '0;

  function automatic string port_of(input int index);
    if (index < 1) return "s_axis_tready";
    if (index < 257) return $sformatf("m_axis_tdata[%0d]", index - 1);
    if (index < 258) return "m_axis_tvalid";
    if (index < 259) return "m_axis_tlast";
    if (index < 263) return $sformatf("m_axis_tuser[%0d]", index - 259);
    if (index < 303) return $sformatf("m_axi_araddr[%0d]", index - 263);
    if (index < 311) return $sformatf("m_axi_arlen[%0d]", index - 303);
    if (index < 314) return $sformatf("m_axi_arsize[%0d]", index - 311);
    if (index < 316) return $sformatf("m_axi_arburst[%0d]", index - 314);
    if (index < 317) return "m_axi_arvalid";
    if (index < 318) return "m_axi_rready";
    if (index < 319) return "pwr_sw_req";
    if (index < 320) return "status_error";
    return $sformatf("scan_out[%0d]", index - 320);
  endfunction

  initial begin
    @(posedge rst_n);
    watching = 1;
    if (TOP_NETLIST) top_watch_start();
    $display("power cycle: always-on outputs and storage watched from cycle %0d", cycle);
  end

  task automatic check_ports();
    bit [PORT_BITS-1:0] known;
    bit [PORT_BITS-1:0] lost;
    known     = ~(port_bits ^ port_bits);
    lost      = port_held & ~known;
    port_held = port_held | known;
    port_seen = port_seen | known;
    for (int i = 0; i < PORT_BITS && lost != '0; i++) begin
      if (lost[i]) begin
        port_held[i] = 1'b0;
        lost[i]      = 1'b0;
        if (i >= 1 && i < 257 && in_brown_out_window()) begin
          brown_out_ports = brown_out_ports + 1;
        end else begin
          port_events = port_events + 1;
          problem($sformatf("output %s went unknown", port_of(i)));
        end
      end
    end
    if (^scan_out[19:4] === 1'bx) begin
      if (test_mode === 1'b1) begin
        if (!slices_powered) scan_test_off = scan_test_off + 1;
      end else if (slices_powered) begin
        scan_unknown_on = scan_unknown_on + 1;
      end else if (in_brown_out_window()) begin
        brown_out_scan = brown_out_scan + 1;
      end else begin
        scan_events = scan_events + 1;
        problem($sformatf("slice scan outputs unknown while unpowered with test_mode low: scan_out[19:4] %b",
                          scan_out[19:4]));
      end
    end
  endtask

  // Outputs settle 20 ps after the clock edge and inputs change 100 ps after
  // it, so a sample in each of the two intervals sees every settled value.
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (watching) begin
      #0.05;
      check_ports();
    end
  end

  always @(negedge clk_core) begin
    if (watching) check_ports();
  end

  // ---------------------------------------------------------------------------
  // Output beats against the expected list, read bursts against the model's
  // ---------------------------------------------------------------------------

  // The passes of the brown-out frame taken while the slices are off go
  // without fills, so the model's bursts of that frame that the design does
  // not request are passed over, in order. At the end every one left is.
  function automatic void skip_brown_out_bursts(input bit all_left);
    while (brown_out_cycle >= 0 && bursts_checked < burst_address.size()
           && burst_frame[bursts_checked] == brown_out_frame
           && (all_left || m_axi_araddr !== burst_address[bursts_checked]
               || m_axi_arlen !== burst_length[bursts_checked])) begin
      bursts_checked = bursts_checked + 1;
      bursts_skipped = bursts_skipped + 1;
    end
  endfunction

  always @(posedge clk_core) begin
    store_valid <= 1'b0;

    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tuser === 1'b0) begin
      int f;
      f = frame_of(in_data_beats);
      if (f >= 0 && in_data_beats == frame_start[f]) frame_in_cycle[f] = cycle;
      in_data_beats = in_data_beats + 1;
    end

    if (rst_n === 1'b1 && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      skip_brown_out_bursts(0);
      if (bursts_checked >= burst_address.size()) begin
        bursts_wrong = bursts_wrong + 1;
        problem($sformatf("read burst at %h beyond the %0d of the model", m_axi_araddr, burst_address.size()));
      end else if (m_axi_araddr !== burst_address[bursts_checked] || m_axi_arlen !== burst_length[bursts_checked]) begin
        bursts_wrong = bursts_wrong + 1;
        problem($sformatf("read burst %0d at %h of %0d beats, the model's at %h of %0d beats", bursts_checked,
                          m_axi_araddr, int'(m_axi_arlen) + 1, burst_address[bursts_checked],
                          int'(burst_length[bursts_checked]) + 1));
      end
      bursts_checked = bursts_checked + 1;
    end

    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (out_index >= expected.size()) begin
        beats_wrong = beats_wrong + 1;
        problem($sformatf("output beat %0d beyond the %0d expected", out_index, expected.size()));
      end else begin
        logic [31:0] crc;
        logic [31:0] crc_expected;
        logic [3:0]  user_expected;
        logic        last_expected;
        int          f;
        int          n;
        crc = crc32_beat(m_axis_tdata);
        {crc_expected, user_expected, last_expected} = expected[out_index];
        f = frame_of(out_index);
        n = out_index - frame_start[f];
        if (n == 0) frame_first_out[f] = cycle;
        frame_last_out[f] = cycle;
        if (^m_axis_tdata !== 1'bx && crc === crc_expected && m_axis_tuser === user_expected
            && m_axis_tlast === last_expected) begin
          beat_ok[out_index] = 1;
          beats_matched      = beats_matched + 1;
          if (f == brown_out_frame && brown_out_cycle < 0) brown_out_before = brown_out_before + 1;
          if (f == brown_out_frame && brown_out_cycle >= 0) brown_out_after = brown_out_after + 1;
        end else if (f == brown_out_frame && brown_out_cycle >= 0 && m_axis_tdata === frame_beat(f, n)
                     && m_axis_tuser[2:0] === {2'b00, user_expected[0]} && m_axis_tlast === last_expected
                     && (m_axis_tuser[3] === user_expected[3] || m_axis_tuser[3] === 1'b0)) begin
          beat_ok[out_index] = 1;
          beats_matched      = beats_matched + 1;
          brown_out_after    = brown_out_after + 1;
        end else if (f == brown_out_frame && in_brown_out_window() && brown_out_unsure < FAULT_UNSURE) begin
          brown_out_unsure = brown_out_unsure + 1;
          $display("power cycle: output beat %0d (frame %0d beat %0d) in the brown-out window neither aligned nor current%s",
                   out_index, f, n, ^m_axis_tdata === 1'bx ? ", unknown bits in tdata" : "");
        end else begin
          string note;
          note = "";
          if (^m_axis_tdata === 1'bx) note = ", unknown bits in tdata";
          beats_wrong = beats_wrong + 1;
          problem($sformatf("output beat %0d (frame %0d beat %0d): crc %h tuser %h tlast %b, expected %h %h %b%s",
                            out_index, f, n, crc, m_axis_tuser, m_axis_tlast, crc_expected, user_expected,
                            last_expected, note));
        end
        if (!slices_powered && f != brown_out_frame) begin
          beats_off = beats_off + 1;
          if (u_supply.rail !== 1'b1) beats_rail_down = beats_rail_down + 1;
          if (!beat_ok[out_index]) beats_off_wrong = beats_off_wrong + 1;
        end

        // the SoC stores every output beat as the next prior map
        store_valid   <= 1'b1;
        store_address <= frame_store_address(f, n);
        store_data    <= m_axis_tdata;
      end
      out_index = out_index + 1;
    end

    m_axis_tready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Supply lag
  // ---------------------------------------------------------------------------

  // A rise of pwr_sw_good is timed from the latest rise of the request. A
  // fall is timed from the first fall of the request after power-good rose,
  // because the supply model completes a fall once started, and test_mode
  // pulses the request high again while the rail is still falling. The fall
  // of the brown-out comes under a high request and is not timed.
  always @(posedge clk_core) begin
    if (brown_out_cycle >= 0 && brown_out_drop < 0 && pwr_sw_req === 1'b0) begin
      brown_out_drop = cycle;
      $display("power cycle: pwr_sw_req dropped at cycle %0d, %0d cycles after the brown-out", cycle,
               cycle - brown_out_cycle);
    end
    if (brown_out_cycle >= 0 && brown_out_status < 0 && status_error === 1'b1) brown_out_status = cycle;
    if (pwr_sw_req === 1'b1 && request_before !== 1'b1) request_rise = cycle;
    if (pwr_sw_req === 1'b0 && request_before === 1'b1 && request_fall < 0) request_fall = cycle;
    if (pwr_sw_good === 1'b1 && good_before !== 1'b1) begin
      good_rises.push_back(cycle);
      if (request_rise < 0) problem("pwr_sw_good rose with no request");
      else if (rise_lag < 0 || cycle - request_rise < rise_lag) rise_lag = cycle - request_rise;
      $display("power cycle: pwr_sw_good rose at cycle %0d, %0d cycles after the request", cycle, cycle - request_rise);
      request_fall = -1;
      if (brown_out_fall >= 0 && brown_out_rise < 0) brown_out_rise = cycle;
    end
    if (pwr_sw_good === 1'b0 && good_before === 1'b1 && brown_out_pending) begin
      brown_out_pending = 0;
      brown_out_fall    = cycle;
      $display("power cycle: pwr_sw_good fell at cycle %0d in the brown-out, pwr_sw_req %b", cycle, pwr_sw_req);
    end else if (pwr_sw_good === 1'b0 && good_before === 1'b1) begin
      good_falls = good_falls + 1;
      if (request_fall < 0) problem("pwr_sw_good fell with no request fall");
      else if (fall_lag < 0 || cycle - request_fall < fall_lag) fall_lag = cycle - request_fall;
      $display("power cycle: pwr_sw_good fell at cycle %0d, %0d cycles after the request", cycle, cycle - request_fall);
    end
    request_before = pwr_sw_req;
    good_before    = pwr_sw_good;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic int tile_matched(input int first);
    int count;
    count = 0;
    for (int i = first; i < first + TILE_BEATS && i < beat_ok.size(); i++) count = count + beat_ok[i];
    return count;
  endfunction

  // expected beats hold {crc, tuser, tlast}, so the blend flags are bits 3:2
  function automatic bit tile_blended(input int first);
    logic [36:0] beat;
    for (int i = first; i < first + TILE_BEATS && i < expected.size(); i++) begin
      beat = expected[i];
      if (beat[3:2] != 2'b00) return 1;
    end
    return 0;
  endfunction

  task automatic finish_run();
    longint longest;
    int     tiles;
    string  kind;
    string  failed;
    finished = 1;
    failed   = "";

    // (1) always-on outputs and storage
    if (TOP_NETLIST) begin
      top_never_known();
      top_unknown_at_end();
    end
    $display("check 1: %0d always-on storage cells watched, %0d unknown events, %0d never known, %0d unknown at the end",
             TOP_STORAGE, flop_events, never_count, storage_unknown);
    $display("check 1: %0d output bits went unknown, slice scan outputs unknown while unpowered %0d times",
             port_events, scan_events);
    $display("check 1: excepted: slice scan outputs unknown in %0d samples with test_mode high and the slices unpowered, in %0d samples from powered slices",
             scan_test_off, scan_unknown_on);
    if (!watching) failed = {failed, " reset-not-released"};
    if (!TOP_NETLIST) failed = {failed, " top-storage-unchecked(RTL-top)"};
    if (flop_events > 0 || never_count > 0 || storage_unknown > 0) failed = {failed, " always-on-storage-unknown"};
    if (port_events > 0 || scan_events > 0) failed = {failed, " always-on-output-unknown"};
    for (int i = 0; i < PORT_BITS; i++) begin
      if (!port_seen[i]) begin
        ports_never = ports_never + 1;
        if (ports_never <= REPORT_LIMIT) $display("POWER CYCLE: output %s never known after reset", port_of(i));
      end
    end
    $display("check 1: %0d output bits never known after reset", ports_never);
    if (ports_never > 0) failed = {failed, " always-on-output-never-known"};

    // (2) every output beat, bypass while the slices are off included
    $display("check 2: %0d of %0d output beats match, %0d wrong, %0d in the brown-out window, %0d beats out",
             beats_matched, expected.size(), beats_wrong, brown_out_unsure, out_index);
    $display("check 2: %0d beats left while the slices were unpowered (%0d with the rail falling, %0d with it down), %0d of them wrong",
             beats_off, beats_off - beats_rail_down, beats_rail_down, beats_off_wrong);
    $display("check 2: slices unpowered %0d times, %0d cycles, all four outputs unknown in %0d of them",
             power_downs + 1, cycles_off, cycles_unknown);
    skip_brown_out_bursts(1);
    $display("check 2: %0d read bursts of %0d as in the model, %0d wrong, %0d of the brown-out frame not requested",
             bursts_checked - bursts_wrong - bursts_skipped, burst_address.size(), bursts_wrong, bursts_skipped);
    if (beats_matched + brown_out_unsure != expected.size() || beats_wrong > 0 || out_index != expected.size()) begin
      failed = {failed, " output-beats"};
    end
    if (beats_off == 0 || beats_off_wrong > 0) failed = {failed, " bypass-while-off"};
    if (cycles_off == 0 || cycles_unknown != cycles_off) failed = {failed, " slice-outputs-not-unknown"};
    if (bursts_wrong > 0 || bursts_checked != burst_address.size() || memory_errors > 0) failed = {failed, " read-bursts"};

    // a bypass frame leaves one beat a cycle, the output being always ready
    bypass_frames = 0;
    foreach (frame_aligned[f]) begin
      if (!frame_aligned[f]) begin
        longint span;
        span = frame_last_out[f] - frame_first_out[f] + 1;
        bypass_frames = bypass_frames + 1;
        $display("check 2: bypass frame %0d left in %0d cycles, %0d beats", f, span, frame_beats[f]);
        if (frame_first_out[f] < 0 || span != frame_beats[f]) failed = {failed, " bypass-gaps"};
      end
    end
    if (bypass_frames == 0) failed = {failed, " no-bypass-frame"};

    // (3) first aligned tile, and first blended tile, after each power-good rise
    tiles = 0;
    foreach (good_rises[r]) begin
      int f;
      f = -1;
      for (int k = 0; k < frame_start.size() && f < 0; k++) begin
        if (frame_aligned[k] && frame_in_cycle[k] > good_rises[r]) f = k;
      end
      if (f < 0) begin
        $display("check 3: no aligned frame after the power-good rise at cycle %0d", good_rises[r]);
        failed = {failed, " no-aligned-frame-after-power-up"};
        continue;
      end
      if (tile_blended(frame_start[f])) kind = "blended";
      else kind = "masked, history invalid";
      $display("check 3: power-good rise at cycle %0d: first aligned tile frame %0d block 0, beats %0d to %0d (%0s), %0d of %0d match",
               good_rises[r], f, frame_start[f], frame_start[f] + TILE_BEATS - 1, kind, tile_matched(frame_start[f]),
               TILE_BEATS);
      if (tile_matched(frame_start[f]) != TILE_BEATS) failed = {failed, " first-aligned-tile"};

      // first blended tile before the next power-good rise
      blended_seen = 0;
      for (int first = frame_start[f]; first < expected.size() && !blended_seen; first = first + TILE_BEATS) begin
        if (r + 1 < good_rises.size() && frame_in_cycle[frame_of(first)] > good_rises[r+1]) break;
        if (tile_blended(first)) begin
          blended_seen = 1;
          $display("check 3: first blended tile after it frame %0d block %0d, beats %0d to %0d, %0d of %0d match",
                   frame_of(first), (first - frame_start[frame_of(first)]) / TILE_BEATS, first,
                   first + TILE_BEATS - 1, tile_matched(first), TILE_BEATS);
          if (tile_matched(first) != TILE_BEATS) failed = {failed, " first-blended-tile"};
        end
      end
      if (!blended_seen) $display("check 3: no blended tile before the next power-good rise");
      tiles = tiles + 1;
    end
    if (tiles < 2 || power_ups < 2) failed = {failed, " no-second-power-up"};
    if (!blended_seen) failed = {failed, " no-blended-tile-after-last-power-up"};

    // (4) power-good lags the request by more than the longest frame
    longest = 0;
    foreach (frame_first_out[f]) begin
      if (frame_first_out[f] >= 0 && frame_last_out[f] - frame_first_out[f] + 1 > longest) begin
        longest = frame_last_out[f] - frame_first_out[f] + 1;
      end
    end
    $display("check 4: %0d power-good rises, shortest lag %0d cycles; %0d falls, shortest lag %0d cycles; longest frame %0d cycles",
             good_rises.size(), rise_lag, good_falls, fall_lag, longest);
    if (good_rises.size() < 2 || good_falls < 1 || rise_lag <= longest || fall_lag <= longest) begin
      failed = {failed, " supply-lag"};
    end

    // (5) brown-out while aligning, and the full power-up after it
    if (brown_out_cycle < 0) begin
      $display("check 5: no brown-out");
      failed = {failed, " no-brown-out"};
    end else begin
      $display("check 5: brown-out at cycle %0d in frame %0d; pwr_sw_good fell at %0d, pwr_sw_req dropped at %0d, status_error set at %0d, pwr_sw_good back at %0d",
               brown_out_cycle, brown_out_frame, brown_out_fall, brown_out_drop, brown_out_status, brown_out_rise);
      $display("check 5: frame %0d of %0d beats: %0d aligned before it, %0d aligned or current features after it, %0d in the window neither",
               brown_out_frame, frame_beats[brown_out_frame], brown_out_before, brown_out_after, brown_out_unsure);
      $display("check 5: in the window: %0d tdata bits went unknown, %0d samples of unknown slice scan outputs, %0d storage events",
               brown_out_ports, brown_out_scan, brown_out_flops);
      if (brown_out_fall < 0 || brown_out_drop < 0 || brown_out_drop > brown_out_cycle + REQUEST_DROP
          || brown_out_status < 0 || brown_out_status > brown_out_cycle + STATUS_LATENCY || brown_out_rise < 0) begin
        failed = {failed, " brown-out-sequence"};
      end
      if (brown_out_before == 0 || brown_out_after == 0
          || brown_out_before + brown_out_after + brown_out_unsure != frame_beats[brown_out_frame]) begin
        failed = {failed, " brown-out-frame"};
      end
    end

    if (problems > 0 && failed == "") failed = " problems";
    $display("FIGURE cycles %0d", cycle);
    if (problems > REPORT_LIMIT) $display("power cycle: %0d problems, the first %0d shown", problems, REPORT_LIMIT);
    if (failed == "") $display("POWER CYCLE PASS");
    else $display("POWER CYCLE FAIL:%s", failed);
    $finish;
  endtask

endmodule
