// -----------------------------------------------------------------------------
// tau_distribution.sv : register stage at one slice port edge
// -----------------------------------------------------------------------------

module tau_distribution
  import tau_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  // issue bus, e1 to e2
  input  logic [7:0]           issue_read_in,
  input  logic [7:0]           issue_write_in,
  input  logic [63:0]          issue_addr_in,
  input  logic [3*TAPS-1:0]    issue_select_in,
  input  logic [12*CELLS-1:0]  issue_fraction_in,
  input  logic [CELLS-1:0]     issue_blend_in,
  output logic [7:0]           issue_read,
  output logic [7:0]           issue_write,
  output logic [63:0]          issue_addr,
  output logic [3*TAPS-1:0]    issue_select,
  output logic [12*CELLS-1:0]  issue_fraction,
  output logic [CELLS-1:0]     issue_blend,

  // fill bus
  input  logic [1:0]           fill_valid_in,
  input  logic [5:0]           fill_bank_in,
  input  logic [15:0]          fill_word_in,
  input  logic [63:0]          fill_data_in,
  output logic [1:0]           fill_valid,
  output logic [5:0]           fill_bank,
  output logic [15:0]          fill_word,
  output logic [63:0]          fill_data,

  // current beat, e6 to e7, the slice's channels of both cells
  // The cell select is used only when the lanes hold one cell.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 current_cell_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]          current_data_in,
  input  logic [7:0]           current_weight_in,
  output logic [63:0]          current_beat,
  output logic [32*CELLS-1:0]  current_data,
  output logic [7:0]           current_weight
);

  // commands
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_read  <= '0;
      issue_write <= '0;
      fill_valid  <= '0;
    end else begin
      issue_read  <= issue_read_in;
      issue_write <= issue_write_in;
      fill_valid  <= fill_valid_in;
    end
  end

  // addresses, fractions and data
  always_ff @(posedge clk_core) begin
    issue_addr     <= issue_addr_in;
    issue_select   <= issue_select_in;
    issue_fraction <= issue_fraction_in;
    issue_blend    <= issue_blend_in;
    fill_bank      <= fill_bank_in;
    fill_word      <= fill_word_in;
    fill_data      <= fill_data_in;
    current_weight <= current_weight_in;
  end

  // current features
  if (CELLS == 1) begin : g_cell
    // The lanes take the issued cell, and the bypass line keeps both.
    always_ff @(posedge clk_core) begin
      current_beat <= current_data_in;
      current_data <= current_cell_in ? current_data_in[63:32] : current_data_in[31:0];
    end
  end else begin : g_pair
    always_ff @(posedge clk_core) begin
      current_data <= current_data_in;
    end

    assign current_beat = current_data;
  end

endmodule
