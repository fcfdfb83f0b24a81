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

  localparam int HALF_W    = WEIGHT_W + 4;
  localparam int PRODUCT_W = 21;
  localparam int BLEND_W   = 17;

  logic signed [3:0]           prior_high [4];
  logic [3:0]                  prior_low [4];
  logic [WEIGHT_W-1:0]         weight [4];
  logic signed [HALF_W-1:0]    high_product [4];
  logic [HALF_W-1:0]           low_product [4];
  logic signed [PRODUCT_W-1:0] product [4];
  logic signed [PRODUCT_W-1:0] partial [2];
  logic signed [PRODUCT_W-1:0] rounded_sum;
  logic signed [7:0]           interp;
  logic signed [7:0]           current;
  logic [7:0]                  inverse_weight;
  logic signed [BLEND_W-1:0]   current_product;
  logic signed [BLEND_W-1:0]   history_product;
  logic signed [7:0]           current_delayed;
  logic signed [BLEND_W-1:0]   blend_sum;

  // ---------------------------------------------------------------------------
  // Bilinear interpolation (e6 to e8)
  // ---------------------------------------------------------------------------

  // Each prior byte is split into its signed high and unsigned low nibble,
  // and the two halves of a product are added in e7. A whole 8 x 13 product
  // does not fit one stage at the slow corner.
  for (genvar i = 0; i < 4; i++) begin : gen_tap
    assign prior_high[i] = prior_byte[8*i+4 +: 4];
    assign prior_low[i]  = prior_byte[8*i +: 4];
    assign weight[i]     = tap_weight[WEIGHT_W*i +: WEIGHT_W];
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      high_product[i] <= HALF_W'(prior_high[i]) * HALF_W'(signed'({1'b0, weight[i]}));
      low_product[i]  <= HALF_W'(prior_low[i]) * HALF_W'(weight[i]);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_product
    assign product[i] = (PRODUCT_W'(high_product[i]) <<< 4) + PRODUCT_W'(signed'({1'b0, low_product[i]}));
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

  // cur * (256 - beta) is formed as cur * ~beta + cur, which keeps the
  // increment out of the multiplier input.
  assign current        = current_byte;
  assign inverse_weight = ~blend_weight;

  always_ff @(posedge clk_core) begin
    current_product <= BLEND_W'(current) * BLEND_W'(signed'({1'b0, inverse_weight})) + BLEND_W'(current);
    history_product <= BLEND_W'(interp) * BLEND_W'(signed'({1'b0, blend_weight}));
    current_delayed <= current;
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
