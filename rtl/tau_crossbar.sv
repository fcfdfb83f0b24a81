// -----------------------------------------------------------------------------
// tau_crossbar.sv : bank-to-tap gather crossbar and tap register
// -----------------------------------------------------------------------------

module tau_crossbar
  import tau_pkg::*;
(
  input  logic                  clk_core,
  input  logic [3*TAPS-1:0]     select,
  input  logic [32*BANKS-1:0]   bank_data,
  output logic [32*TAPS-1:0]    tap_data
);

  logic [31:0] bank_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_word
    assign bank_word[b] = bank_data[32*b +: 32];
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TAPS; t++) begin
      tap_data[32*t +: 32] <= bank_word[select[3*t +: 3]];
    end
  end

endmodule
