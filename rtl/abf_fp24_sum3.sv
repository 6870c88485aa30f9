// fp24 sum of three operands with a single rounding, three pipeline stages.
module abf_fp24_sum3 (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic [23:0] c,
  output logic [23:0] sum
);

  // Significand field shifted right to the largest exponent, with shifted-out bits folded into bit 0
  function automatic logic [23:0] align(input logic [23:0] operand, input logic [6:0] exponent_max);
    logic [23:0] field;
    logic [6:0]  distance;
    logic [23:0] lost;
    field = {1'b1, operand[15:0], 7'd0};
    distance = exponent_max - operand[22:16];
    if (operand[22:16] == 7'd0) begin
      align = 24'd0;
    end else if (distance >= 7'd24) begin
      align = 24'd1;
    end else begin
      lost = field & ~(24'hFFFFFF << distance[4:0]);
      align = (field >> distance[4:0]) | {23'd0, |lost};
    end
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [25:0] value);
    leading_zeros = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(25 - i);
      end
    end
  endfunction

  // STAGE 1: ALIGN
  logic [6:0] exponent_max_in;

  // A zero operand has exponent 0, below every nonzero one, so it never sets the maximum
  always_comb begin
    exponent_max_in = a[22:16];
    if (b[22:16] > exponent_max_in) begin
      exponent_max_in = b[22:16];
    end
    if (c[22:16] > exponent_max_in) begin
      exponent_max_in = c[22:16];
    end
  end

  logic [23:0] aligned_a;
  logic [23:0] aligned_b;
  logic [23:0] aligned_c;
  logic [2:0]  signs;
  logic [6:0]  exponent_max_aligned;

  always_ff @(posedge clk) begin
    aligned_a <= align(a, exponent_max_in);
    aligned_b <= align(b, exponent_max_in);
    aligned_c <= align(c, exponent_max_in);
    signs <= {c[23], b[23], a[23]};
    exponent_max_aligned <= exponent_max_in;
  end

  // STAGE 2: ADD
  logic [26:0] term_a;
  logic [26:0] term_b;
  logic [26:0] term_c;
  logic [26:0] total;
  logic [26:0] total_negated;
  logic [25:0] magnitude_in;

  assign term_a = {27{signs[0]}} ^ {3'd0, aligned_a};
  assign term_b = {27{signs[1]}} ^ {3'd0, aligned_b};
  assign term_c = {27{signs[2]}} ^ {3'd0, aligned_c};

  // Both signs of the sum are formed at once so that the magnitude needs no negation after the adder
  assign total = term_a + term_b + term_c + 27'(signs[0]) + 27'(signs[1]) + 27'(signs[2]);
  assign total_negated = ~term_a + ~term_b + ~term_c + 27'(!signs[0]) + 27'(!signs[1]) + 27'(!signs[2]);
  assign magnitude_in = total[26] ? total_negated[25:0] : total[25:0];

  logic [25:0] magnitude;
  logic [4:0]  shift;
  logic        sign;
  logic        zero;
  logic [6:0]  exponent_max;

  always_ff @(posedge clk) begin
    magnitude <= magnitude_in;
    shift <= leading_zeros(magnitude_in);
    sign <= total[26];
    zero <= (total == 27'd0);
    exponent_max <= exponent_max_aligned;
  end

  // STAGE 3: NORMALIZE
  logic [25:0] normalized;
  logic [16:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [8:0]  exponent;

  // Exponent in 9-bit two's complement, emax + p - 23 with p = 25 - shift
  assign normalized = magnitude << shift;
  assign kept = normalized[25:9];
  assign round_bit = normalized[8];
  assign sticky = |normalized[7:0];
  assign exponent = {2'd0, exponent_max} + 9'd2 - {4'd0, shift};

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
      sum <= 24'd0;
    end else if (overflow) begin
      sum <= {sign, 7'd127, 16'hFFFF};
    end else begin
      sum <= {sign, exponent_rounded[6:0], rounded[15:0]};
    end
  end

endmodule
