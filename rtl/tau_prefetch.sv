// -----------------------------------------------------------------------------
// tau_prefetch.sv : window fills over the AXI4 read master
// -----------------------------------------------------------------------------

module tau_prefetch
  import tau_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // slices not running: fills stop and the fill state is cleared
  input  logic                  clear,

  // frame and pass descriptors
  input  logic                  frame_take,
  input  logic [AXI_ADDR_W-1:0] frame_base0,
  input  logic [AXI_ADDR_W-1:0] frame_base1,
  input  logic [AXI_ADDR_W-1:0] frame_base2,
  input  logic [AXI_ADDR_W-1:0] frame_base3,
  input  logic [23:0]           frame_pitch,
  input  logic                  pass_valid,
  input  tau_pass_t             pass_desc,
  output logic                  pass_take,
  input  logic                  pass_done,

  // write-queue pops from the issue register
  input  logic [BANKS-1:0]      issue_write,

  // fill state for the issue side
  output logic [4*BANKS-1:0]    bank_count,
  output logic [2*8-1:0]        buf_pass,
  output logic [2*6-1:0]        rows_ready,
  output logic [2*32-1:0]       row_error,

  // fill bus to the distribution registers
  output logic [1:0]            fill_valid,
  output logic [5:0]            fill_bank,
  output logic [15:0]           fill_word,
  output logic [255:0]          fill_data,
  output logic                  axi_error,

  // AXI4 read master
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
  output logic                  m_axi_rready
);

  localparam int OUTSTANDING = 16;
  localparam int RECORDS     = 4;

  // ---------------------------------------------------------------------------
  // Frame settings and pass order
  // ---------------------------------------------------------------------------

  logic [3:0][AXI_ADDR_W-1:0] plane_base;
  logic [23:0]                pitch;
  logic [8:0]                 next_pass;
  logic [8:0]                 passes_done;

  logic frame_clock;

  tau_clock_gate u_frame_gate (
    .clk_core    (clk_core),
    .enable      (frame_take),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    plane_base[0] <= frame_base0;
    plane_base[1] <= frame_base1;
    plane_base[2] <= frame_base2;
    plane_base[3] <= frame_base3;
    pitch         <= frame_pitch;
  end

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_MULTIPLY,
    GEN_ROWS,
    GEN_SPLIT
  } generator_t;

  generator_t generator;

  logic            desc_buffer;
  logic            previous_done;
  logic            pass_start;
  logic            start_fill;
  logic [1:0][5:0] rows_ready_q;

  assign desc_buffer = pass_desc.pass_index[0];

  // Pass p may start once pass p-2 has issued its last beat and every fill
  // write of the pass before it in the same buffer has reached the banks.
  assign previous_done = pass_desc.pass_index < 8'd2 ||
                         passes_done >= {1'b0, pass_desc.pass_index} - 9'd1;
  assign pass_start    = generator == GEN_IDLE && pass_valid &&
                         {1'b0, pass_desc.pass_index} == next_pass && previous_done &&
                         rows_ready_q[desc_buffer] == 6'd32;
  assign start_fill    = pass_start & pass_desc.need_fill & ~clear;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_pass   <= 9'd0;
      passes_done <= 9'd0;
    end else if (frame_take) begin
      next_pass   <= 9'd0;
      passes_done <= 9'd0;
    end else begin
      if (pass_start) begin
        next_pass <= next_pass + 9'd1;
      end
      if (pass_done) begin
        passes_done <= passes_done + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Burst generator
  // ---------------------------------------------------------------------------

  logic [AXI_ADDR_W-1:0] row_base;
  logic [AXI_ADDR_W-1:0] multiplicand;
  logic [7:0]            multiplier;
  logic [2:0]            multiply_step;
  logic [4:0]            row;
  logic                  fill_buffer;
  logic                  any_burst;
  logic [AXI_ADDR_W-1:0] split_address;
  logic [4:0]            split_beats;
  logic [6:0]            split_u;
  logic [4:0]            outstanding;
  logic [4:0]            outstanding_next;

  logic [31:0]           span_used;
  logic [32*5-1:0]       span_lo_all;
  logic [32*5-1:0]       span_hi_all;
  logic [4:0]            lookup_row;
  logic                  lookup_load;
  logic                  lookup_used;
  logic [4:0]            lookup_lo;
  logic [4:0]            lookup_hi;
  logic [8:0]            lookup_first;
  logic [8:0]            lookup_last;
  logic [4:0]            lookup_beats;
  logic [6:0]            lookup_u;
  logic [31:0]           lookup_above;
  logic                  lookup_last_row;
  logic                  row_used;
  logic [8:0]            first_column;
  logic [4:0]            row_beats;
  logic [6:0]            row_u;
  logic                  last_row;
  logic [AXI_ADDR_W-1:0] row_address;
  logic [7:0]            page_room;
  logic                  row_split;

  logic                  ar_free;
  logic                  ar_load;
  logic [AXI_ADDR_W-1:0] ar_address;
  logic [4:0]            ar_beats;
  logic                  row_advance;
  logic                  generator_finish;

  // The span of a row is looked up one cycle ahead, when the row before it
  // advances, so that the burst of the current row starts from registers
  // and not from the 32-row table.
  assign span_used       = pass_desc.span_used;
  assign span_lo_all     = pass_desc.span_lo;
  assign span_hi_all     = pass_desc.span_hi;
  assign lookup_row      = start_fill ? 5'd0 : row + 5'd1;
  assign lookup_load     = start_fill || row_advance;
  assign lookup_used     = span_used[lookup_row];
  assign lookup_lo       = span_lo_all[5*lookup_row +: 5];
  assign lookup_hi       = span_hi_all[5*lookup_row +: 5];

  // row span rounded out to whole beats
  assign lookup_first    = ({1'b0, pass_desc.wx} + {4'd0, lookup_lo}) & ~9'd1;
  assign lookup_last     = ({1'b0, pass_desc.wx} + {4'd0, lookup_hi}) | 9'd1;
  assign lookup_beats    = 5'((lookup_last - lookup_first + 9'd1) >> 1);
  assign lookup_u        = 7'(lookup_first - {1'b0, pass_desc.wx});

  // last filled row of the pass
  assign lookup_above    = span_used & ~((32'd2 << lookup_row) - 32'd1);
  assign lookup_last_row = lookup_above == 32'd0;

  always_ff @(posedge clk_core) begin
    if (lookup_load) begin
      row_used     <= lookup_used;
      first_column <= lookup_first;
      row_beats    <= lookup_beats;
      row_u        <= lookup_u;
      last_row     <= lookup_last_row;
    end
  end

  assign row_address = row_base + {{(AXI_ADDR_W-13){1'b0}}, first_column, 4'd0};

  // A burst never crosses a 4 KB boundary.
  assign page_room   = 8'd128 - {1'b0, row_address[11:5]};
  assign row_split   = {3'd0, row_beats} > page_room;

  assign ar_free = !m_axi_arvalid && outstanding < 5'(OUTSTANDING) && !clear;

  always_comb begin
    ar_load     = 1'b0;
    ar_address  = row_address;
    ar_beats    = row_beats;
    row_advance = 1'b0;
    if (generator == GEN_ROWS && !clear) begin
      if (!row_used) begin
        row_advance = 1'b1;
      end else if (ar_free) begin
        ar_load     = 1'b1;
        ar_beats    = row_split ? page_room[4:0] : row_beats;
        row_advance = !row_split;
      end
    end else if (generator == GEN_SPLIT && ar_free) begin
      ar_load     = 1'b1;
      ar_address  = split_address;
      ar_beats    = split_beats;
      row_advance = 1'b1;
    end
  end

  assign generator_finish = (row_advance && row == 5'd31) ||
                            (clear && (generator == GEN_ROWS || generator == GEN_SPLIT ||
                                       generator == GEN_MULTIPLY));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      generator <= GEN_IDLE;
    end else begin
      case (generator)
        GEN_IDLE: begin
          if (start_fill) begin
            generator <= GEN_MULTIPLY;
          end
        end
        GEN_MULTIPLY: begin
          if (generator_finish) begin
            generator <= GEN_IDLE;
          end else if (multiply_step == 3'd7) begin
            generator <= GEN_ROWS;
          end
        end
        GEN_ROWS: begin
          if (generator_finish) begin
            generator <= GEN_IDLE;
          end else if (ar_load && row_split) begin
            generator <= GEN_SPLIT;
          end
        end
        GEN_SPLIT: begin
          if (generator_finish) begin
            generator <= GEN_IDLE;
          end else if (ar_load) begin
            generator <= GEN_ROWS;
          end
        end
      endcase
    end
  end

  // row base = plane base + (wy + row) * pitch, multiplied by shift and add
  // on the adder that later steps from row to row
  logic [AXI_ADDR_W-1:0] row_step;

  always_comb begin
    row_step = {{(AXI_ADDR_W-24){1'b0}}, pitch};
    if (generator == GEN_MULTIPLY) begin
      row_step = multiplier[0] ? multiplicand : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_fill) begin
      row_base      <= plane_base[pass_desc.group];
      multiplicand  <= {{(AXI_ADDR_W-24){1'b0}}, pitch};
      multiplier    <= pass_desc.wy;
      multiply_step <= 3'd0;
      row           <= 5'd0;
      fill_buffer   <= desc_buffer;
      any_burst     <= 1'b0;
    end else if (generator == GEN_MULTIPLY) begin
      row_base      <= row_base + row_step;
      multiplicand  <= multiplicand << 1;
      multiplier    <= multiplier >> 1;
      multiply_step <= multiply_step + 3'd1;
    end else begin
      if (row_advance) begin
        row_base <= row_base + row_step;
        row      <= row + 5'd1;
      end
      if (ar_load) begin
        any_burst <= 1'b1;
      end
    end
  end

  logic split_clock;

  tau_clock_gate u_split_gate (
    .clk_core    (clk_core),
    .enable      (generator == GEN_ROWS && ar_load && row_split),
    .test_enable (scan_en),
    .gated_clock (split_clock)
  );

  // second part from the next 4 KB page
  always_ff @(posedge split_clock) begin
    split_address <= {row_address[AXI_ADDR_W-1:12] + (AXI_ADDR_W-12)'(1), 7'd0, row_address[4:0]};
    split_beats   <= row_beats - page_room[4:0];
    split_u       <= row_u + {page_room[5:0], 1'b0};
  end

  // The descriptor is held by the issue side until it is taken, so the
  // spans are read from it while the bursts are generated.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pass_take <= 1'b0;
    end else begin
      pass_take <= (pass_start && !start_fill) || generator_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  logic address_clock;

  tau_clock_gate u_address_gate (
    .clk_core    (clk_core),
    .enable      (ar_load | ~rst_n | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n || !port_rst_n) begin
      m_axi_araddr <= '0;
      m_axi_arlen  <= 8'd0;
    end else begin
      m_axi_araddr <= ar_address;
      m_axi_arlen  <= {3'd0, ar_beats - 5'd1};
    end
  end

  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  // ---------------------------------------------------------------------------
  // Burst descriptors in return order
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       buffer;
    logic [4:0] row;
    logic [6:0] u;
    logic       row_end;
    logic       pass_end;
  } burst_t;

  burst_t     bursts [OUTSTANDING];
  logic [6:0] burst_u [OUTSTANDING];
  logic       burst_parity [OUTSTANDING];
  logic [3:0] burst_write;
  logic [3:0] burst_read;
  burst_t     burst_new;
  burst_t     burst;

  always_comb begin
    burst_new.buffer   = fill_buffer;
    burst_new.row      = row;
    burst_new.u        = (generator == GEN_SPLIT) ? split_u : row_u;
    burst_new.row_end  = (generator == GEN_SPLIT) || !row_split;
    burst_new.pass_end = ((generator == GEN_SPLIT) || !row_split) && last_row;
  end

  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_burst
    logic   clock;
    burst_t entry;

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (ar_load && burst_write == 4'(i)),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    always_ff @(posedge clock) begin
      entry <= burst_new;
    end

    assign bursts[i]       = entry;
    assign burst_u[i]      = entry.u;
    assign burst_parity[i] = entry.row[0];
  end

  assign burst = bursts[burst_read];

  // ---------------------------------------------------------------------------
  // Read data port register
  // ---------------------------------------------------------------------------

  logic [255:0] head_data;
  logic [1:0]   head_resp;
  logic         head_last;
  logic         head_valid;
  logic         ready_q;
  logic         ready_next;
  logic         consume;
  logic         data_clock;

  tau_clock_gate u_data_gate (
    .clk_core    (clk_core),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    head_data <= m_axi_rdata;
    head_resp <= m_axi_rresp;
    head_last <= m_axi_rlast;
  end

  // A beat that arrives while ready is high leaves at the next edge, because
  // ready was raised only when the queues of that beat had room for it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (ready_q) begin
      head_valid <= m_axi_rvalid;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign m_axi_rready = ready_q;

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------

  logic [4:0]            beat_index;
  logic [4:0]            drop_bursts;
  logic [4:0]            drop_bursts_next;
  logic                  dropping;
  logic                  head_error;
  logic [6:0]            u_even;
  logic [6:0]            u_odd;
  logic                  even_in;
  logic                  odd_in;
  logic [2:0]            even_bank;
  logic [2:0]            odd_bank;
  logic [BANKS-1:0][3:0] count;
  logic [3:0]            count_next [BANKS];
  logic                  room;
  logic                  record_room;
  logic                  send;
  logic                  burst_end;
  logic                  row_complete;
  logic [BANKS-1:0]      push;
  logic [2:0]            record_count;
  logic [2:0]            record_count_next;

  assign dropping   = drop_bursts != 5'd0;
  assign head_error = head_resp != 2'd0;

  // window columns of the two cells, even prior column first
  assign u_even    = burst.u + {1'b0, beat_index, 1'b0};
  assign u_odd     = u_even + 7'd1;
  assign even_in   = u_even[6:5] == 2'd0;
  assign odd_in    = u_odd[6:5] == 2'd0;
  assign even_bank = {burst.row[0], u_even[1:0]};
  assign odd_bank  = {burst.row[0], u_odd[1:0]};

  // A beat is sent only when both target queues have room even if no pop
  // is issued meanwhile.
  assign room = (!even_in || count[even_bank] < 4'(WQ_DEPTH)) &&
                (!odd_in || count[odd_bank] < 4'(WQ_DEPTH));

  assign record_room  = !(head_last && burst.row_end) || record_count != 3'(RECORDS);
  assign send         = head_valid && !dropping && !clear && room && record_room;
  assign consume      = head_valid && (dropping || clear || send);
  assign burst_end    = consume && head_last;
  assign row_complete = send && head_last && burst.row_end;
  assign axi_error    = consume && head_error;

  logic [1:0] send_cells;

  assign send_cells = {send & odd_in, send & even_in};

  // Fill register. The send decision takes most of the cycle, and the
  // distribution registers of the far slices are up to 250 um away, so the
  // bus leaves the prefetch from a register. The queue counts still count
  // each beat when it is sent, and a write-queue pop reaches the slice two
  // cycles after its entry does.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_valid <= 2'b00;
    end else begin
      fill_valid <= send_cells;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_bank <= {odd_bank, even_bank};
    fill_word <= {burst.buffer, burst.row[4:1], u_odd[4:2], burst.buffer, burst.row[4:1], u_even[4:2]};
    // slice k takes channels 4k to 4k+3 of both cells
    for (int k = 0; k < 4; k++) begin
      fill_data[64*k +: 32]      <= head_data[32*k +: 32];
      fill_data[64*k + 32 +: 32] <= head_data[128 + 32*k +: 32];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push[b] = (send_cells[0] && even_bank == 3'(b)) || (send_cells[1] && odd_bank == 3'(b));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
    end else if (burst_end) begin
      beat_index <= 5'd0;
    end else if (consume) begin
      beat_index <= beat_index + 5'd1;
    end
  end

  // bursts outstanding and bursts to discard
  always_comb begin
    drop_bursts_next = drop_bursts;
    if (clear) begin
      drop_bursts_next = outstanding - 5'(burst_end);
    end else if (burst_end && dropping) begin
      drop_bursts_next = drop_bursts - 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
      drop_bursts <= 5'd0;
      burst_write <= 4'd0;
      burst_read  <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      drop_bursts <= drop_bursts_next;
      if (ar_load) begin
        burst_write <= burst_write + 4'd1;
      end
      if (clear) begin
        burst_read <= burst_write;
      end else if (burst_end && !dropping) begin
        burst_read <= burst_read + 4'd1;
      end
    end
  end

  // write-queue counts
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_next[b] = clear ? 4'd0 : count[b] + 4'(push[b]) - 4'(issue_write[b]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        count[b] <= 4'd0;
      end else begin
        count[b] <= count_next[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_count[4*b +: 4] = count[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Read ready
  // ---------------------------------------------------------------------------

  // Ready is raised for the beat that the port register will hold in the
  // next cycle: the one held now, its successor in the burst, or the first
  // beat of the next burst.
  logic [6:0] following_u;
  logic       following_parity;
  logic [6:0] next_u;
  logic       next_row_parity;
  logic [6:0] next_u_odd;
  logic [2:0] next_even_bank;
  logic [2:0] next_odd_bank;
  logic       next_room;

  assign following_u      = burst_u[burst_read + 4'd1];
  assign following_parity = burst_parity[burst_read + 4'd1];

  always_comb begin
    next_u          = u_even;
    next_row_parity = burst.row[0];
    if (head_valid && consume && !head_last) begin
      next_u = u_even + 7'd2;
    end else if (head_valid && consume && !dropping) begin
      next_u          = following_u;
      next_row_parity = following_parity;
    end else if (head_valid && consume) begin
      next_u = burst.u;
    end
  end

  assign next_u_odd     = next_u + 7'd1;
  assign next_even_bank = {next_row_parity, next_u[1:0]};
  assign next_odd_bank  = {next_row_parity, next_u_odd[1:0]};
  assign next_room      = (next_u >= 7'd32 || count_next[next_even_bank] < 4'(WQ_DEPTH)) &&
                          (next_u_odd >= 7'd32 || count_next[next_odd_bank] < 4'(WQ_DEPTH));

  // The prediction reads only descriptors written at an earlier edge. A
  // descriptor written at this edge may not be there yet, but its burst
  // returns no beat before the cycle after next, so ready waits a cycle for
  // it. With no burst outstanding no beat can arrive.
  assign outstanding_next = outstanding + 5'(ar_load) - 5'(burst_end);
  assign ready_next       = drop_bursts_next != 5'd0 ||
                            (outstanding != 5'(burst_end) && next_room && record_count_next != 3'(RECORDS));

  // ---------------------------------------------------------------------------
  // Row completion
  // ---------------------------------------------------------------------------

  // Each finished row leaves a record of the push counts of all banks. The
  // row is complete once every bank has popped that far. Pop counts rise by
  // at most one a cycle, so the match is caught by an equality test.
  typedef struct packed {
    logic               buffer;
    logic [4:0]         row;
    logic               pass_end;
    logic [5*BANKS-1:0] snapshot;
  } record_t;

  logic [BANKS-1:0][4:0]         push_count;
  logic [BANKS-1:0][4:0]         pop_count;
  logic [5*BANKS-1:0]            push_next;
  logic [RECORDS-1:0][BANKS-1:0] reached;
  logic [1:0]                    record_write;
  logic [1:0]                    record_read;
  logic                          record_done;
  record_t                       record_new;
  logic                          record_buffer [RECORDS];
  logic [4:0]                    record_row [RECORDS];
  logic                          record_pass_end [RECORDS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_next[5*b +: 5] = push_count[b] + 5'(push[b]);
    end
  end

  assign record_done       = record_count != 3'd0 && (&reached[record_read]);
  assign record_count_next = clear ? 3'd0 : record_count + 3'(row_complete) - 3'(record_done);

  always_comb begin
    record_new.buffer   = burst.buffer;
    record_new.row      = burst.row;
    record_new.pass_end = burst.pass_end;
    record_new.snapshot = push_next;
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || clear) begin
        push_count[b] <= 5'd0;
        pop_count[b]  <= 5'd0;
      end else begin
        push_count[b] <= push_next[5*b +: 5];
        pop_count[b]  <= pop_count[b] + 5'(issue_write[b]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_write <= 2'd0;
      record_read  <= 2'd0;
      record_count <= 3'd0;
    end else begin
      record_count <= record_count_next;
      if (clear) begin
        record_write <= 2'd0;
        record_read  <= 2'd0;
      end else begin
        if (row_complete) begin
          record_write <= record_write + 2'd1;
        end
        if (record_done) begin
          record_read <= record_read + 2'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic               write;
    logic               clock;
    record_t            entry;
    logic [5*BANKS-1:0] snapshot;

    assign write = row_complete && record_write == 2'(i);

    tau_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clock (clock)
    );

    always_ff @(posedge clock) begin
      entry <= record_new;
    end

    assign snapshot           = entry.snapshot;
    assign record_buffer[i]   = entry.buffer;
    assign record_row[i]      = entry.row;
    assign record_pass_end[i] = entry.pass_end;

    always_ff @(posedge clk_core) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write) begin
          reached[i][b] <= 1'b0;
        end else if (pop_count[b] == snapshot[5*b +: 5]) begin
          reached[i][b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer state for the issue side
  // ---------------------------------------------------------------------------

  logic [1:0][7:0]  buf_pass_q;
  logic [1:0][31:0] row_error_q;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        buf_pass_q[j]   <= 8'(1 - j);
        rows_ready_q[j] <= 6'd32;
        row_error_q[j]  <= 32'd0;
      end else begin
        // Pass indices restart with each frame, so the buffers are first
        // marked with an index that their parity can never hold.
        if (frame_take) begin
          buf_pass_q[j] <= 8'(1 - j);
        end else if (pass_start && desc_buffer == 1'(j)) begin
          buf_pass_q[j] <= pass_desc.pass_index;
        end

        if (clear) begin
          rows_ready_q[j] <= 6'd32;
        end else if (pass_start && desc_buffer == 1'(j)) begin
          rows_ready_q[j] <= start_fill ? 6'd0 : 6'd32;
        end else if (generator_finish && !any_burst && !ar_load && fill_buffer == 1'(j)) begin
          rows_ready_q[j] <= 6'd32;
        end else if (record_done && record_buffer[record_read] == 1'(j)) begin
          rows_ready_q[j] <= record_pass_end[record_read] ? 6'd32 : {1'b0, record_row[record_read]} + 6'd1;
        end

        if (pass_start && desc_buffer == 1'(j)) begin
          row_error_q[j] <= 32'd0;
        end else if (send && head_error && burst.buffer == 1'(j)) begin
          row_error_q[j] <= row_error_q[j] | (32'd1 << burst.row);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      buf_pass[8*j +: 8]    = buf_pass_q[j];
      rows_ready[6*j +: 6]  = rows_ready_q[j];
      row_error[32*j +: 32] = row_error_q[j];
    end
  end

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
      for (int b = 0; b < BANKS; b++) begin
        assert (count[b] <= 4'(WQ_DEPTH));
        assert (clear || !(issue_write[b] && count[b] == 4'd0));
      end
      data_without_burst: assert (!(head_valid && !dropping && outstanding == 5'd0));
      beat_overwritten: assert (!(ready_q && head_valid && !consume));
    end
  end

endmodule
