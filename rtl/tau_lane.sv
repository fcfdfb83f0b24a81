// -----------------------------------------------------------------------------
// tau_lane.sv : one interpolation and blend lane
// -----------------------------------------------------------------------------

module tau_lane
  import tau_pkg::*;
(
  input  logic                clk_core,
  input  logic [31:0]         prior_byte,
  input  logic [FRAC_W-1:0]   fraction_x,
  input  logic [FRAC_W-1:0]   fraction_y,
  input  logic [7:0]          current_byte,
  input  logic [7:0]          blend_weight,
  input  logic                blended,
  output logic [7:0]          result_byte
);

  localparam int ROW_W   = 8 + FRAC_W;
  localparam int DIFF_W  = ROW_W + 1;
  localparam int SUM_W   = ROW_W + FRAC_W;
  localparam int BLEND_W = 16;

  logic [FRAC_W-1:0]         fraction_x_local;
  logic [FRAC_W-1:0]         fraction_y_local;
  logic signed [7:0]         current;
  logic [7:0]                beta;
  logic signed [7:0]         prior [4];
  logic signed [8:0]         step_top;
  logic signed [8:0]         step_bottom;
  logic signed [DIFF_W-1:0]  product_top;
  logic signed [DIFF_W-1:0]  product_bottom;
  logic signed [8:0]         step_column;
  logic signed [7:0]         prior_top;
  logic signed [8:0]         column_difference;
  logic signed [ROW_W-1:0]   row_top;
  logic signed [DIFF_W-1:0]  row_difference;
  logic signed [SUM_W-1:0]   rounded_sum;
  logic signed [7:0]         interp;
  logic signed [8:0]         history_step;
  logic signed [BLEND_W-1:0] blend_product;
  logic signed [7:0]         current_delayed;
  logic signed [BLEND_W-1:0] rounded_product;

  // ---------------------------------------------------------------------------
  // Lane copies of the controls
  // ---------------------------------------------------------------------------

  // Fractions and blend weight are registered in every lane, one stage
  // before use, so that no register drives the multipliers of several lanes.
  // The current byte and the blend weight load here at e8.
  always_ff @(posedge clk_core) begin
    fraction_x_local <= fraction_x;
    fraction_y_local <= fraction_y;
    current          <= current_byte;
    beta             <= blend_weight;
  end

  // ---------------------------------------------------------------------------
  // Bilinear interpolation (e6 to e8)
  // ---------------------------------------------------------------------------

  // The weighted sum is taken as 64*a + fy*(b - a), with a and b the two
  // rows interpolated in x. Every step is exact, so the result equals the
  // four-weight sum bit for bit.
  for (genvar i = 0; i < 4; i++) begin : gen_tap
    assign prior[i] = prior_byte[8*i +: 8];
  end

  // row products
  assign step_top    = 9'(prior[1]) - 9'(prior[0]);
  assign step_bottom = 9'(prior[3]) - 9'(prior[2]);
  assign step_column = 9'(prior[2]) - 9'(prior[0]);

  always_ff @(posedge clk_core) begin
    product_top       <= DIFF_W'(step_top) * DIFF_W'(signed'({1'b0, fraction_x_local}));
    product_bottom    <= DIFF_W'(step_bottom) * DIFF_W'(signed'({1'b0, fraction_x_local}));
    prior_top         <= prior[0];
    column_difference <= step_column;
  end

  // rows in x
  always_ff @(posedge clk_core) begin
    row_top        <= (ROW_W'(prior_top) <<< FRAC_W) + ROW_W'(product_top);
    row_difference <= (DIFF_W'(column_difference) <<< FRAC_W) + product_bottom - product_top;
  end

  // column and rounding
  assign rounded_sum = (SUM_W'(row_top) <<< FRAC_W)
                     + SUM_W'(row_difference) * SUM_W'(signed'({1'b0, fraction_y_local}))
                     + SUM_W'(2048);

  always_ff @(posedge clk_core) begin
    interp <= 8'(rounded_sum >>> 12);
  end

  // ---------------------------------------------------------------------------
  // Blend with the current cell (e9 and e10)
  // ---------------------------------------------------------------------------

  // The blend is taken as cur + (((interp - cur)*beta + 128) >>> 8). The
  // result lies in the INT8 range, so only the low 16 bits of the product
  // are kept.
  assign history_step = 9'(interp) - 9'(current);

  always_ff @(posedge clk_core) begin
    blend_product   <= BLEND_W'(history_step) * BLEND_W'(signed'({1'b0, beta}));
    current_delayed <= current;
  end

  assign rounded_product = blend_product + BLEND_W'(128);

  always_ff @(posedge clk_core) begin
    if (blended) begin
      result_byte <= current_delayed + 8'(rounded_product >>> 8);
    end else begin
      result_byte <= current_delayed;
    end
  end

endmodule
