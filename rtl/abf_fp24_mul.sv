// fp24 multiplier with round to nearest even, two pipeline stages.
module abf_fp24_mul (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] product
);

  // STAGE 1: SIGNIFICAND PRODUCT
  logic [16:0] significand_a;
  logic [16:0] significand_b;
  logic        zero_in;

  assign significand_a = {1'b1, a[15:0]};
  assign significand_b = {1'b1, b[15:0]};
  assign zero_in = (a[22:16] == 7'd0) || (b[22:16] == 7'd0);

  logic [33:0] full_product;
  logic [7:0]  exponent_sum;
  logic        sign;
  logic        zero;

  always_ff @(posedge clk) begin
    full_product <= significand_a * significand_b;
    exponent_sum <= {1'b0, a[22:16]} + {1'b0, b[22:16]};
    sign <= a[23] ^ b[23];
    zero <= zero_in;
  end

  // STAGE 2: NORMALIZE
  logic [16:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [8:0]  exponent;

  // Exponent in 9-bit two's complement, ea + eb - 63 plus the normalization step
  always_comb begin
    if (full_product[33]) begin
      kept = full_product[33:17];
      round_bit = full_product[16];
      sticky = |full_product[15:0];
      exponent = {1'b0, exponent_sum} - 9'd62;
    end else begin
      kept = full_product[32:16];
      round_bit = full_product[15];
      sticky = |full_product[14:0];
      exponent = {1'b0, exponent_sum} - 9'd63;
    end
  end

  // ROUND
  logic        increment;
  logic [17:0] rounded;
  logic [8:0]  exponent_rounded;

  assign increment = round_bit && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {17'd0, increment};
  assign exponent_rounded = exponent + {8'd0, rounded[17]};

  // RANGE
  logic overflow;
  logic underflow;

  assign overflow = !exponent_rounded[8] && (exponent_rounded[7:0] > 8'd127);
  assign underflow = exponent_rounded[8] || (exponent_rounded[7:0] == 8'd0);

  always_ff @(posedge clk) begin
    if (zero || underflow) begin
      product <= 24'd0;
    end else if (overflow) begin
      product <= {sign, 7'd127, 16'hFFFF};
    end else begin
      product <= {sign, exponent_rounded[6:0], rounded[15:0]};
    end
  end

endmodule
