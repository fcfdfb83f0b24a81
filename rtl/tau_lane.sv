// -----------------------------------------------------------------------------
// tau_lane.sv : one interpolation and blend lane
// -----------------------------------------------------------------------------

module tau_lane
  import tau_pkg::*;
(
  input  logic                    clk_core,
  input  logic [31:0]             prior_byte,
  input  logic [4*WEIGHT_W-1:0]   tap_weight,
  input  logic [7:0]              current_byte,
  input  logic [7:0]              blend_weight,
  input  logic                    blended,
  output logic [7:0]              result_byte
);

  localparam int PRODUCT_W = 21;
  localparam int BLEND_W   = 17;

  logic signed [7:0]           prior [4];
  logic signed [WEIGHT_W:0]    weight [4];
  logic signed [PRODUCT_W-1:0] product [4];
  logic signed [PRODUCT_W-1:0] partial [2];
  logic signed [PRODUCT_W-1:0] rounded_sum;
  logic signed [7:0]           interp;
  logic [8:0]                  current_share;
  logic signed [BLEND_W-1:0]   current_product;
  logic signed [BLEND_W-1:0]   history_product;
  logic signed [7:0]           current_delayed;
  logic signed [BLEND_W-1:0]   blend_sum;

  // ---------------------------------------------------------------------------
  // Bilinear interpolation (e6 to e8)
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : gen_tap
    assign prior[i]  = prior_byte[8*i +: 8];
    assign weight[i] = {1'b0, tap_weight[WEIGHT_W*i +: WEIGHT_W]};
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= PRODUCT_W'(prior[i]) * PRODUCT_W'(weight[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    partial[0] <= product[0] + product[1];
    partial[1] <= product[2] + product[3];
  end

  assign rounded_sum = partial[0] + partial[1] + PRODUCT_W'(2048);

  always_ff @(posedge clk_core) begin
    interp <= 8'(rounded_sum >>> 12);
  end

  // ---------------------------------------------------------------------------
  // Blend with the current cell (e9 and e10)
  // ---------------------------------------------------------------------------

  assign current_share = 9'd256 - 9'(blend_weight);

  always_ff @(posedge clk_core) begin
    current_product <= BLEND_W'(signed'(current_byte)) * BLEND_W'(signed'({1'b0, current_share}));
    history_product <= BLEND_W'(interp) * BLEND_W'(signed'({1'b0, blend_weight}));
    current_delayed <= current_byte;
  end

  assign blend_sum = current_product + history_product + BLEND_W'(128);

  always_ff @(posedge clk_core) begin
    if (blended) begin
      result_byte <= 8'(blend_sum >>> 8);
    end else begin
      result_byte <= current_delayed;
    end
  end

endmodule
