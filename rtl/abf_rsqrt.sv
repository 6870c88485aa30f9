// fp24 reciprocal square root by a piecewise quadratic, in three or four pipeline stages.
module abf_rsqrt #(
  parameter int STAGES = 4  // 3 forms the sum and normalizes it in one stage
) (
  input  logic        clk,
  input  logic [23:0] t,
  output logic [23:0] y
);

  // STAGE 1: TABLE AND SQUARE
  logic [6:0]  exponent_in;
  logic [5:0]  index;
  logic [10:0] offset_in;
  logic [21:0] offset_squared;
  logic [22:0] base_in;
  logic [15:0] slope_in;
  logic [10:0] curve_in;

  // Odd exponents select the segments of m in [1, 2), even ones those of m in [2, 4)
  assign exponent_in = t[22:16];
  assign index = {!exponent_in[0], t[15:11]};
  assign offset_in = t[10:0];
  assign offset_squared = offset_in * offset_in;

  abf_rsqrt_table u_table (
    .index (index),
    .base  (base_in),
    .slope (slope_in),
    .curve (curve_in)
  );

  logic [22:0] base_lookup;
  logic [15:0] slope;
  logic [10:0] curve;
  logic [10:0] offset;
  logic [11:0] square;
  logic [6:0]  exponent_lookup;
  logic        zero_lookup;

  // Result exponent before normalization, floor((188 - e) / 2)
  always_ff @(posedge clk) begin
    base_lookup <= base_in;
    slope <= slope_in;
    curve <= curve_in;
    offset <= offset_in;
    square <= offset_squared[21:10];
    exponent_lookup <= 7'((8'd188 - {1'b0, exponent_in}) >> 1);
    zero_lookup <= (exponent_in == 7'd0);
  end

  // STAGE 2: PRODUCTS
  logic [22:0] base_product;
  logic [26:0] slope_product;
  logic [22:0] curve_product;
  logic [6:0]  exponent_product;
  logic        zero_product;

  always_ff @(posedge clk) begin
    base_product <= base_lookup;
    slope_product <= slope * offset;
    curve_product <= curve * square;
    exponent_product <= exponent_lookup;
    zero_product <= zero_lookup;
  end

  // STAGE 3: SUM
  logic [34:0] total;
  logic [22:0] result;
  logic [6:0]  exponent_sum;
  logic        zero_sum;

  // The sum is positive and below 2^35, so it is formed modulo 2^35
  assign total = {base_product, 12'd0} - {7'd0, slope_product, 1'b0} + {12'd0, curve_product};

  if (STAGES == 3) begin : g_merged
    assign result = total[34:12];
    assign exponent_sum = exponent_product;
    assign zero_sum = zero_product;
  end else begin : g_registered
    always_ff @(posedge clk) begin
      result <= total[34:12];
      exponent_sum <= exponent_product;
      zero_sum <= zero_product;
    end
  end

  // LAST STAGE: NORMALIZE
  // A result of 2.0 or more is exactly 2.0 after rounding
  always_ff @(posedge clk) begin
    if (zero_sum) begin
      y <= 24'd0;
    end else if (result[22]) begin
      y <= {1'b0, exponent_sum + 7'd1, 16'd0};
    end else begin
      y <= {1'b0, exponent_sum, result[20:5]};
    end
  end

endmodule
