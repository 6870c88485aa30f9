// Conversion of one complex fp24 weight to the 39-bit block-float field of the weight port, one pipeline stage.
module abf_wgt_format (
  input  logic        clk,
  input  logic [23:0] weight_re,
  input  logic [23:0] weight_im,
  output logic [38:0] field
);

  // Significand shifted right by the exponent distance plus 2, as {kept, round bit, sticky bit}
  function automatic logic [16:0] align(input logic [15:0] fraction, input logic [7:0] distance);
    logic [4:0]  shift;
    logic [16:0] shifted;
    logic [16:0] mask;

    // Parts 16 or more binades below E round to zero
    if (distance[7]) begin
      shift = 5'd0;
    end else if (distance > 8'd16) begin
      shift = 5'd16;
    end else begin
      shift = distance[4:0];
    end
    // Sticky bit from a mask of the shift, beside the shifter rather than behind it
    shifted = {1'b1, fraction} >> shift;
    mask = ~(17'h1FFFF << shift);
    return {shifted[16:1], shifted[0] || |({1'b1, fraction} & mask)};
  endfunction

  // Rounded to nearest even, signed and saturated to 16 bits. A negative part -(k + r) is formed as ~k + !r.
  function automatic logic [15:0] finish(input logic [16:0] aligned, input logic sign, input logic zero);
    logic [15:0] kept;
    logic        increment;
    logic [15:0] part;

    kept = {1'b0, aligned[16:2]};
    increment = aligned[1] && (aligned[0] || kept[0]);
    if (zero) begin
      part = 16'd0;
    end else if (sign) begin
      part = ~kept + {15'd0, !increment};
    end else if (kept == 16'h7FFF && increment) begin
      part = 16'h7FFF;
    end else begin
      part = kept + {15'd0, increment};
    end
    return part;
  endfunction

  // STAGE 1: EXPONENT AND ALIGNMENT
  logic [7:0]  re_distance;
  logic [7:0]  im_distance;
  logic [6:0]  exponent;
  logic [6:0]  exponent_stage;
  logic [16:0] re_stage;
  logic [16:0] im_stage;
  logic        re_sign;
  logic        im_sign;
  logic        re_zero;
  logic        im_zero;

  // Both distances are formed at once. A negative distance marks the larger part.
  assign re_distance = {1'b0, weight_im[22:16]} - {1'b0, weight_re[22:16]};
  assign im_distance = {1'b0, weight_re[22:16]} - {1'b0, weight_im[22:16]};
  assign exponent = re_distance[7] ? weight_re[22:16] : weight_im[22:16];

  always_ff @(posedge clk) begin
    exponent_stage <= exponent;
    re_stage <= align(weight_re[15:0], re_distance);
    im_stage <= align(weight_im[15:0], im_distance);
    re_sign <= weight_re[23];
    im_sign <= weight_im[23];
    re_zero <= (weight_re[22:16] == 7'd0);
    im_zero <= (weight_im[22:16] == 7'd0);
  end

  // STAGE 2: ROUNDING AND SATURATION
  always_comb begin
    if (exponent_stage == 7'd0) begin
      field = 39'd0;
    end else begin
      field = {exponent_stage, finish(im_stage, im_sign, im_zero), finish(re_stage, re_sign, re_zero)};
    end
  end

endmodule
