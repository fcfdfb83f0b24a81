// -----------------------------------------------------------------------------
// tau_issue_arbiter.sv : one-cycle issue decision and issue register
// -----------------------------------------------------------------------------

module tau_issue_arbiter
  import tau_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  input  logic                      frame_start,
  input  logic                      frame_active,
  input  logic                      aligned,
  input  logic                      fill_frame,

  input  logic                      cand_valid,
  input  logic [7:0]                cand_pass,
  input  logic                      cand_fits,
  input  logic                      cand_frame_first,
  input  logic                      cand_frame_last,
  input  logic                      cand_pass_last,
  input  logic [1:0]                cand_reads,
  input  logic                      cand_split,
  input  logic [5:0]                cand_need,
  input  logic                      cand_rows_ok,
  input  logic [BANKS-1:0]          cand_read_x,
  input  logic [BANKS-1:0]          cand_read_y,
  input  logic [7:0]                cand_row_word_x,
  input  logic [7:0]                cand_row_word_y,
  input  logic [11:0]               cand_col_word_x,
  input  logic [11:0]               cand_col_word_y,
  input  logic [1:0]                cand_errors,
  input  logic [23:0]               cand_select,
  input  logic [23:0]               cand_fraction,
  output logic                      advance,

  input  logic                      slices_on,
  input  logic                      beat_ready,
  input  logic                      credit_ok,
  input  logic [4*BANKS-1:0]        bank_count,
  input  logic [2*8-1:0]            buf_pass,
  input  logic [2*6-1:0]            rows_ready,

  output logic [BANKS-1:0]          issue_read,
  output logic [BANKS-1:0]          issue_write,
  output logic [8*BANKS-1:0]        issue_addr,
  output logic [3*TAPS-1:0]         issue_select,
  output logic [12*CELLS-1:0]       issue_fraction,
  output logic [CELLS-1:0]          issue_blend,

  output logic                      rec_valid,
  output logic                      rec_last,
  output logic [1:0]                rec_cells,
  output logic                      rec_bypass,
  output logic                      rec_frame_first,
  output logic                      rec_frame_last,
  output logic                      rec_pass_last,
  output logic [1:0]                rec_blended,
  output logic                      rec_miss
);

  logic                 frozen;
  logic                 held_blend_x;
  logic                 held_blend_y;
  logic                 fault_seen;

  logic                 bypass_now;
  logic                 reading;
  logic                 buffer;
  logic                 pass_match;
  logic [5:0]           rows_filled;
  logic                 rows_ok;
  logic                 queue_full;
  logic                 go;
  logic                 split;
  logic                 blend_x;
  logic                 blend_y;
  logic                 read_x;
  logic                 read_y;
  logic [BANKS-1:0]     read_next;
  logic [BANKS-1:0]     write_next;
  logic [7:0]           word_x [BANKS];
  logic [7:0]           word_y [BANKS];
  logic [CELLS-1:0]     blend_next;
  logic [3*TAPS-1:0]    select_next;
  logic [12*CELLS-1:0]  fraction_next;

  // ---------------------------------------------------------------------------
  // Slice supply
  // ---------------------------------------------------------------------------

  // Once the slices drop inside an aligned frame the rest of the frame stays
  // on the bypass path, even if they come back before the frame ends.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fault_seen <= 1'b0;
    end else if (frame_start) begin
      fault_seen <= 1'b0;
    end else if (frame_active && aligned && !slices_on) begin
      fault_seen <= 1'b1;
    end
  end

  assign bypass_now = !aligned || !slices_on || fault_seen;
  assign reading    = (cand_reads != 2'b00) && !bypass_now;

  // ---------------------------------------------------------------------------
  // Full write queues
  // ---------------------------------------------------------------------------

  // A count never exceeds the depth, so at least the depth means full.
  always_comb begin
    queue_full = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_count[4*b +: 4] >= 4'(WQ_DEPTH)) begin
        queue_full = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // A full write queue holds only the first cell of a beat. The frozen cell
  // issues in the next cycle, so that the first cell's result never waits
  // more than one cycle for it, and the queue writes in the cycle after.
  assign go      = cand_valid
                && beat_ready
                && (frozen || credit_ok)
                && (!reading || (cand_rows_ok && (frozen || !queue_full)));

  // A beat on the bypass path issues whole, because it needs no lanes.
  assign split   = go && cand_split && !bypass_now && !frozen;
  assign advance = !cand_valid || (go && !split);

  // A masked cell reads nothing, so its read enable is its blend flag. The
  // frozen cell keeps the flag it got at the first issue unless the slices
  // have dropped since.
  assign blend_x = reading && cand_reads[0] && !cand_errors[0];
  assign blend_y = frozen ? (held_blend_y && !bypass_now) : (reading && cand_reads[1] && !cand_errors[1]);
  assign read_x  = go && !frozen && blend_x;
  assign read_y  = go && !split && blend_y;

  assign read_next = ({BANKS{read_x}} & cand_read_x) | ({BANKS{read_y}} & cand_read_y);

  // With one cell an issue the lanes take cell x, or cell x+1 while it is
  // frozen. Only one of the two reads a cycle.
  if (CELLS == 1) begin : g_cell
    assign blend_next    = read_x | read_y;
    assign select_next   = frozen ? cand_select[23:12] : cand_select[11:0];
    assign fraction_next = frozen ? cand_fraction[23:12] : cand_fraction[11:0];
  end else begin : g_pair
    assign blend_next    = {read_y, read_x};
    assign select_next   = cand_select;
    assign fraction_next = cand_fraction;
  end

  // The count does not hold the pops now on the issue bus, so a bank that
  // wrote in the last cycle needs a second entry to write again.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_next[b] = !read_next[b] && (bank_count[4*b +: 4] > {3'b000, issue_write[b]});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frozen       <= 1'b0;
      held_blend_x <= 1'b0;
      held_blend_y <= 1'b0;
    end else begin
      if (split) begin
        frozen       <= 1'b1;
        held_blend_x <= blend_x;
        held_blend_y <= blend_y;
      end else if (go) begin
        frozen <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register (e1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_read      <= '0;
      issue_write     <= '0;
      issue_blend     <= '0;
      rec_valid       <= 1'b0;
      rec_last        <= 1'b0;
      rec_cells       <= '0;
      rec_bypass      <= 1'b0;
      rec_frame_first <= 1'b0;
      rec_frame_last  <= 1'b0;
      rec_pass_last   <= 1'b0;
      rec_blended     <= '0;
      rec_miss        <= 1'b0;
    end else begin
      issue_read      <= read_next;
      issue_write     <= write_next;
      issue_blend     <= blend_next;
      rec_valid       <= go;
      rec_last        <= go && !split;
      rec_cells       <= frozen ? 2'b10 : (split ? 2'b01 : 2'b11);
      rec_bypass      <= bypass_now;
      rec_frame_first <= go && !split && cand_frame_first;
      rec_frame_last  <= go && !split && cand_frame_last;
      rec_pass_last   <= go && !split && cand_pass_last;
      rec_blended     <= frozen ? {blend_y, held_blend_x} : {blend_y, blend_x};
      rec_miss        <= fill_frame && !cand_fits;
    end
  end

  // Data fields load every cycle and matter only with a read or a blend.
  // A bank takes the word of cell x when x reads it in this issue, else the
  // word of cell x+1; both are equal when both read it.
  assign buffer = cand_pass[0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      word_x[b] = {buffer, cand_row_word_x[4*(b/4) +: 4], cand_col_word_x[3*(b%4) +: 3]};
      word_y[b] = {buffer, cand_row_word_y[4*(b/4) +: 4], cand_col_word_y[3*(b%4) +: 3]};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      issue_addr[8*b +: 8] <= (cand_read_x[b] && !frozen) ? word_x[b] : word_y[b];
    end
    issue_select   <= select_next;
    issue_fraction <= fraction_next;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Readiness as the inputs show it now, one cycle after the decision's view
  assign pass_match  = buffer ? (buf_pass[15:8] == cand_pass) : (buf_pass[7:0] == cand_pass);
  assign rows_filled = buffer ? rows_ready[11:6] : rows_ready[5:0];
  assign rows_ok     = pass_match && (rows_filled >= cand_need);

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
      assert ((issue_read & issue_write) == '0)
        else $error("read and write of one bank in one cycle");
      assert (!frozen || cand_valid)
        else $error("frozen cell without a candidate");
      assert (!(queue_full && !frozen && read_next != '0))
        else $error("first cell read issued while a write queue is full");
      assert (CELLS > 1 || !(read_x && read_y))
        else $error("two cells on the lanes of one cell");
      assert (!(go && reading && !rows_ok))
        else $error("read of a row that is not filled");
      for (int b = 0; b < BANKS; b++) begin
        assert (bank_count[4*b +: 4] <= 4'(WQ_DEPTH))
          else $error("write-queue count above its depth");
        assert (!(write_next[b] && bank_count[4*b +: 4] == 4'd0))
          else $error("pop of an empty write queue");
        assert (!(read_x && read_y && cand_read_x[b] && cand_read_y[b] && word_x[b] != word_y[b]))
          else $error("two words of one bank in one issue");
      end
    end
  end

endmodule
