// -----------------------------------------------------------------------------
// tau_slice.sv : bank, crossbar and lane slice of Auburn-TAU
// -----------------------------------------------------------------------------

module tau_slice
  import tau_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  input  logic [BANKS-1:0]         issue_read,
  input  logic [BANKS-1:0]         issue_write,
  input  logic [8*BANKS-1:0]       issue_addr,
  input  logic [3*TAPS-1:0]        issue_select,
  input  logic [12*CELLS-1:0]      issue_fraction,
  input  logic [CELLS-1:0]         issue_blend,

  input  logic [1:0]               fill_valid,
  input  logic [5:0]               fill_bank,
  input  logic [15:0]              fill_word,
  input  logic [63:0]              fill_data,

  input  logic [32*CELLS-1:0]      current_data,
  input  logic [7:0]               current_weight,

  output logic [32*CELLS-1:0]      result_data,

  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------

  // rst_n comes from the power sequencer across the top's band, so it is
  // registered at its pin like every other input, and the reset logic of the
  // queues gets a whole cycle. The slice leaves reset one edge after the pin
  // rises.
  logic reset_q;

  always_ff @(posedge clk_core) begin
    reset_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Slice input register (e3)
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]         issue_read_e3;
  logic [BANKS-1:0]         issue_write_e3;
  logic [8*BANKS-1:0]       issue_addr_e3;
  logic [3*TAPS-1:0]        issue_select_e3;
  logic [12*CELLS-1:0]      issue_fraction_e3;
  logic [CELLS-1:0]         issue_blend_e3;
  logic [1:0]               fill_valid_e3;
  logic [5:0]               fill_bank_e3;
  logic [15:0]              fill_word_e3;
  logic [63:0]              fill_data_e3;

  // Fill and write commands sampled during reset are dropped, so the
  // queues accept no transfer while the slice is held in reset.
  always_ff @(posedge clk_core) begin
    if (!reset_q) begin
      issue_write_e3 <= '0;
      fill_valid_e3  <= '0;
    end else begin
      issue_write_e3 <= issue_write;
      fill_valid_e3  <= fill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_read_e3     <= issue_read;
    issue_addr_e3     <= issue_addr;
    issue_select_e3   <= issue_select;
    issue_fraction_e3 <= issue_fraction;
    issue_blend_e3    <= issue_blend;
    fill_bank_e3      <= fill_bank;
    fill_word_e3      <= fill_word;
    fill_data_e3      <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Write queues and bank commands
  // ---------------------------------------------------------------------------

  logic [1:0]          fill_hit [BANKS];
  logic [BANKS-1:0]    push;
  logic [7:0]          push_word [BANKS];
  logic [31:0]         push_data [BANKS];
  logic [7:0]          head_word [BANKS];
  logic [31:0]         head_data [BANKS];
  logic [BANKS-1:0]    bank_enable;
  logic [7:0]          bank_address [BANKS];
  logic [32*BANKS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_queue

    // fill cell to bank
    assign fill_hit[b][0] = fill_valid_e3[0] && fill_bank_e3[2:0] == 3'(b);
    assign fill_hit[b][1] = fill_valid_e3[1] && fill_bank_e3[5:3] == 3'(b);
    assign push[b]        = |fill_hit[b];
    assign push_word[b]   = fill_hit[b][1] ? fill_word_e3[15:8] : fill_word_e3[7:0];
    assign push_data[b]   = fill_hit[b][1] ? fill_data_e3[63:32] : fill_data_e3[31:0];

    tau_write_queue u_queue (
      .clk_core  (clk_core),
      .rst_n     (reset_q),
      .push      (push[b]),
      .push_word (push_word[b]),
      .push_data (push_data[b]),
      .pop       (issue_write_e3[b]),
      .head_word (head_word[b]),
      .head_data (head_data[b])
    );

    // a write takes the queue head, a read the issued word
    assign bank_enable[b]  = issue_read_e3[b] || issue_write_e3[b];
    assign bank_address[b] = issue_write_e3[b] ? head_word[b] : issue_addr_e3[8*b +: 8];

  end

  // ---------------------------------------------------------------------------
  // Bank SRAMs (e4)
  // ---------------------------------------------------------------------------

  tau_bank_ram u_bank0 (
    .clk_core     (clk_core),
    .enable       (bank_enable[0]),
    .write_enable (issue_write_e3[0]),
    .address      (bank_address[0]),
    .write_data   (head_data[0]),
    .read_data    (bank_data[31:0])
  );

  tau_bank_ram u_bank1 (
    .clk_core     (clk_core),
    .enable       (bank_enable[1]),
    .write_enable (issue_write_e3[1]),
    .address      (bank_address[1]),
    .write_data   (head_data[1]),
    .read_data    (bank_data[63:32])
  );

  tau_bank_ram u_bank2 (
    .clk_core     (clk_core),
    .enable       (bank_enable[2]),
    .write_enable (issue_write_e3[2]),
    .address      (bank_address[2]),
    .write_data   (head_data[2]),
    .read_data    (bank_data[95:64])
  );

  tau_bank_ram u_bank3 (
    .clk_core     (clk_core),
    .enable       (bank_enable[3]),
    .write_enable (issue_write_e3[3]),
    .address      (bank_address[3]),
    .write_data   (head_data[3]),
    .read_data    (bank_data[127:96])
  );

  tau_bank_ram u_bank4 (
    .clk_core     (clk_core),
    .enable       (bank_enable[4]),
    .write_enable (issue_write_e3[4]),
    .address      (bank_address[4]),
    .write_data   (head_data[4]),
    .read_data    (bank_data[159:128])
  );

  tau_bank_ram u_bank5 (
    .clk_core     (clk_core),
    .enable       (bank_enable[5]),
    .write_enable (issue_write_e3[5]),
    .address      (bank_address[5]),
    .write_data   (head_data[5]),
    .read_data    (bank_data[191:160])
  );

  tau_bank_ram u_bank6 (
    .clk_core     (clk_core),
    .enable       (bank_enable[6]),
    .write_enable (issue_write_e3[6]),
    .address      (bank_address[6]),
    .write_data   (head_data[6]),
    .read_data    (bank_data[223:192])
  );

  tau_bank_ram u_bank7 (
    .clk_core     (clk_core),
    .enable       (bank_enable[7]),
    .write_enable (issue_write_e3[7]),
    .address      (bank_address[7]),
    .write_data   (head_data[7]),
    .read_data    (bank_data[255:224])
  );

  // ---------------------------------------------------------------------------
  // Crossbar (e5)
  // ---------------------------------------------------------------------------

  logic [3*TAPS-1:0]  select_e4;
  logic [32*TAPS-1:0] tap_e5;

  always_ff @(posedge clk_core) begin
    select_e4 <= issue_select_e3;
  end

  tau_crossbar u_crossbar (
    .clk_core  (clk_core),
    .select    (select_e4),
    .bank_data (bank_data),
    .tap_data  (tap_e5)
  );

  // ---------------------------------------------------------------------------
  // Lane controls
  // ---------------------------------------------------------------------------

  logic [12*CELLS-1:0] fraction_e4;
  logic [6*CELLS-1:0]  fraction_y_e5;
  logic [6*CELLS-1:0]  fraction_y_e6;
  logic [CELLS-1:0]    blend_stage [4:8];

  // fx is used at e6, fy at e8 and the blend flag at e9, the fractions
  // from a register in the lane
  always_ff @(posedge clk_core) begin
    fraction_e4 <= issue_fraction_e3;
    for (int c = 0; c < CELLS; c++) begin
      fraction_y_e5[6*c +: 6] <= fraction_e4[12*c+6 +: 6];
    end
    fraction_y_e6 <= fraction_y_e5;
  end

  always_ff @(posedge clk_core) begin
    blend_stage[4] <= issue_blend_e3;
    for (int e = 5; e <= 8; e++) begin
      blend_stage[e] <= blend_stage[e-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes (e5 to e10)
  // ---------------------------------------------------------------------------

  logic [32*CELLS-1:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane

    localparam int CELL    = l / 4;
    localparam int CHANNEL = l % 4;

    logic [31:0] prior_byte;

    for (genvar i = 0; i < 4; i++) begin : gen_tap
      assign prior_byte[8*i +: 8] = tap_e5[32*(4*CELL+i) + 8*CHANNEL +: 8];
    end

    tau_lane u_lane (
      .clk_core     (clk_core),
      .prior_byte   (prior_byte),
      .fraction_x   (fraction_e4[12*CELL +: 6]),
      .fraction_y   (fraction_y_e6[6*CELL +: 6]),
      .current_byte (current_data[8*l +: 8]),
      .blend_weight (current_weight),
      .blended      (blend_stage[8][CELL]),
      .result_byte  (lane_result[8*l +: 8])
    );

  end

  // ---------------------------------------------------------------------------
  // Output register (e10)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    result_data <= lane_result;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Command checks
  // ---------------------------------------------------------------------------

  // The checks judge nothing until the sequencer has reset the slice. Until
  // rst_n has reset the top, the slice clock and reset pin are as random as
  // the registers, and may reset the slice for a few edges and then let
  // random commands in. The sequencer's RESET holds the reset for eight
  // edges in a row, so the checks start after eight.
  localparam int RESET_EDGES = 8;

  logic [3:0] reset_edges = '0;
  logic       checks_on   = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset_q) begin
      reset_edges <= '0;
    end else if (reset_edges < 4'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (!reset_q && reset_edges >= 4'(RESET_EDGES - 1)) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (reset_q && checks_on) begin
      assert (!(fill_valid_e3 == 2'b11 && fill_bank_e3[2:0] == fill_bank_e3[5:3]))
        else $error("both fill cells in one bank");
      assert ((issue_read_e3 & issue_write_e3) == '0)
        else $error("read and write to one bank in one cycle");
    end
  end

endmodule
