package bench_fp24_pkg;

  localparam logic [23:0] FP_ZERO = 24'h000000;
  localparam logic [23:0] FP_ONE = 24'h3F0000;

  // FIELDS

  function automatic logic is_zero(input logic [23:0] a);
    return a[22:16] == 7'd0;
  endfunction

  function automatic logic [23:0] pack(input logic sign, input int exponent, input logic [16:0] significand);
    if (exponent > 127)
      return {sign, 7'h7F, 16'hFFFF};
    if (exponent < 1)
      return FP_ZERO;
    return {sign, exponent[6:0], significand[15:0]};
  endfunction

  function automatic logic [23:0] neg(input logic [23:0] a);
    if (is_zero(a))
      return FP_ZERO;
    return {~a[23], a[22:0]};
  endfunction

  // OPERATORS

  function automatic logic [23:0] mul(input logic [23:0] a, input logic [23:0] b);
    logic [33:0] product;
    logic [17:0] keep;
    logic round_bit;
    logic sticky;
    int exponent;
    if (is_zero(a) || is_zero(b))
      return FP_ZERO;
    exponent = int'(a[22:16]) + int'(b[22:16]) - 63;
    product = {17'd0, 1'b1, a[15:0]} * {17'd0, 1'b1, b[15:0]};
    if (product[33])
      exponent = exponent + 1;
    else
      product = product << 1;
    keep = {1'b0, product[33:17]};
    round_bit = product[16];
    sticky = |product[15:0];
    if (round_bit && (sticky || keep[0]))
      keep = keep + 18'd1;
    if (keep[17]) begin
      keep = 18'h10000;
      exponent = exponent + 1;
    end
    return pack(a[23] ^ b[23], exponent, keep[16:0]);
  endfunction

  function automatic logic [23:0] sum3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] operands [3];
    logic [26:0] total;
    logic [26:0] magnitude;
    logic [23:0] field;
    logic [23:0] shifted;
    logic [17:0] keep;
    logic round_bit;
    logic sticky;
    int emax;
    int shift;
    int lead;
    int cut;
    int exponent;
    operands[0] = a;
    operands[1] = b;
    operands[2] = c;
    emax = 0;
    for (int n = 0; n < 3; n++)
      if (!is_zero(operands[n]) && int'(operands[n][22:16]) > emax)
        emax = int'(operands[n][22:16]);
    if (emax == 0)
      return FP_ZERO;

    total = 27'd0;
    for (int n = 0; n < 3; n++) begin
      if (!is_zero(operands[n])) begin
        field = {1'b1, operands[n][15:0], 7'd0};
        shift = emax - int'(operands[n][22:16]);
        if (shift >= 24) begin
          shifted = 24'd1;
        end else begin
          shifted = field >> shift;
          if ((field & ((24'd1 << shift) - 24'd1)) != 24'd0)
            shifted[0] = 1'b1;
        end
        if (operands[n][23])
          total = total - {3'd0, shifted};
        else
          total = total + {3'd0, shifted};
      end
    end

    if (total == 27'd0)
      return FP_ZERO;
    magnitude = total[26] ? -total : total;
    lead = 0;
    for (int n = 0; n < 27; n++)
      if (magnitude[n])
        lead = n;
    exponent = emax + lead - 23;
    if (lead >= 16) begin
      cut = lead - 16;
      keep = {1'b0, 17'(magnitude >> cut)};
      round_bit = (cut >= 1) ? magnitude[cut-1] : 1'b0;
      sticky = (cut >= 2) ? ((magnitude & ((27'd1 << (cut - 1)) - 27'd1)) != 27'd0) : 1'b0;
      if (round_bit && (sticky || keep[0]))
        keep = keep + 18'd1;
    end else begin
      keep = {1'b0, 17'(magnitude << (16 - lead))};
    end
    if (keep[17]) begin
      keep = 18'h10000;
      exponent = exponent + 1;
    end
    return pack(total[26], exponent, keep[16:0]);
  endfunction

  // CONVERSIONS

  function automatic logic [23:0] from_fixed(input logic [15:0] raw, input int width);
    int value;
    int magnitude;
    int lead;
    logic [16:0] significand;
    value = int'(raw) & ((1 << width) - 1);
    if (value >= (1 << (width - 1)))
      value = value - (1 << width);
    if (value == 0)
      return FP_ZERO;
    magnitude = value < 0 ? -value : value;
    lead = 0;
    for (int n = 0; n < 17; n++)
      if (((magnitude >> n) & 1) != 0)
        lead = n;
    significand = 17'(magnitude << (16 - lead));
    return pack(value < 0, 63 + lead - (width - 1), significand);
  endfunction

  function automatic real to_real(input logic [23:0] a);
    real magnitude;
    if (is_zero(a))
      return 0.0;
    magnitude = real'({1'b1, a[15:0]}) / 65536.0;
    for (int n = 0; n < int'(a[22:16]) - 63; n++)
      magnitude = magnitude * 2.0;
    for (int n = 0; n < 63 - int'(a[22:16]); n++)
      magnitude = magnitude / 2.0;
    return a[23] ? -magnitude : magnitude;
  endfunction

endpackage
