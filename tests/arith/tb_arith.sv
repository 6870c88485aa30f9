// Bit-exact check of the arithmetic operators and the SEC-DED code against the reference vectors.

module tb_arith;

  localparam int MAX_VECTORS = 1 << 19;
  localparam int MAX_REPORTS = 10;
  localparam int MUL_LATENCY = 2;
  localparam int SUM3_LATENCY = 3;
  localparam int RSQRT_LATENCY = 4;
  localparam int RSQRT_SHORT_LATENCY = 3;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // VECTORS
  // Entry 0 of each table holds its vector count
  logic [71:0] mul_vectors [MAX_VECTORS];
  logic [95:0] sum3_vectors [MAX_VECTORS];
  logic [47:0] rsqrt_vectors [MAX_VECTORS];
  logic [53:0] enc_vectors [MAX_VECTORS];
  logic [55:0] dec_vectors [MAX_VECTORS];

  int mul_count;
  int sum3_count;
  int rsqrt_count;
  int enc_count;
  int dec_count;
  int cycles;

  initial begin
    $readmemh("mul.hex", mul_vectors);
    $readmemh("sum3.hex", sum3_vectors);
    $readmemh("rsqrt.hex", rsqrt_vectors);
    $readmemh("enc.hex", enc_vectors);
    $readmemh("dec.hex", dec_vectors);
    mul_count = int'(mul_vectors[0]);
    sum3_count = int'(sum3_vectors[0]);
    rsqrt_count = int'(rsqrt_vectors[0]);
    enc_count = int'(enc_vectors[0]);
    dec_count = int'(dec_vectors[0]);
    cycles = mul_count;
    if (sum3_count > cycles) begin
      cycles = sum3_count;
    end
    if (rsqrt_count > cycles) begin
      cycles = rsqrt_count;
    end
    if (enc_count > cycles) begin
      cycles = enc_count;
    end
    if (dec_count > cycles) begin
      cycles = dec_count;
    end
    if (mul_count == 0 || sum3_count == 0 || rsqrt_count == 0 || enc_count == 0 || dec_count == 0
        || cycles >= MAX_VECTORS) begin
      $fatal(1, "vector tables missing, empty or too long");
    end
  end

  // DEVICES
  logic [23:0] mul_a;
  logic [23:0] mul_b;
  logic [23:0] mul_product;
  logic [23:0] sum3_a;
  logic [23:0] sum3_b;
  logic [23:0] sum3_c;
  logic [23:0] sum3_sum;
  logic [23:0] rsqrt_t;
  logic [23:0] rsqrt_y;
  logic [23:0] rsqrt_short_y;
  logic [23:0] enc_data;
  logic [29:0] enc_word;
  logic [29:0] dec_word;
  logic [23:0] dec_data;
  logic        dec_corrected;
  logic        dec_uncorrectable;

  abf_fp24_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  abf_fp24_sum3 u_sum3 (
    .clk (clk),
    .a   (sum3_a),
    .b   (sum3_b),
    .c   (sum3_c),
    .sum (sum3_sum)
  );

  abf_rsqrt u_rsqrt (
    .clk (clk),
    .t   (rsqrt_t),
    .y   (rsqrt_y)
  );

  abf_rsqrt #(.STAGES(3)) u_rsqrt_short (
    .clk (clk),
    .t   (rsqrt_t),
    .y   (rsqrt_short_y)
  );

  abf_secded_enc u_enc (
    .data (enc_data),
    .word (enc_word)
  );

  abf_secded_dec u_dec (
    .word          (dec_word),
    .data          (dec_data),
    .corrected     (dec_corrected),
    .uncorrectable (dec_uncorrectable)
  );

  // STIMULUS
  // Vector k is driven at rising edge k, as a caller's register would drive it
  int cycle = 0;

  always @(posedge clk) begin
    mul_a <= (cycle < mul_count) ? mul_vectors[1 + cycle][71:48] : 24'd0;
    mul_b <= (cycle < mul_count) ? mul_vectors[1 + cycle][47:24] : 24'd0;
    sum3_a <= (cycle < sum3_count) ? sum3_vectors[1 + cycle][95:72] : 24'd0;
    sum3_b <= (cycle < sum3_count) ? sum3_vectors[1 + cycle][71:48] : 24'd0;
    sum3_c <= (cycle < sum3_count) ? sum3_vectors[1 + cycle][47:24] : 24'd0;
    rsqrt_t <= (cycle < rsqrt_count) ? rsqrt_vectors[1 + cycle][47:24] : 24'd0;
    enc_data <= (cycle < enc_count) ? enc_vectors[1 + cycle][53:30] : 24'd0;
    dec_word <= (cycle < dec_count) ? dec_vectors[1 + cycle][55:26] : 30'd0;
    cycle <= cycle + 1;
  end

  // CHECKS
  // Outputs are sampled at the falling edge, during the cycle in which they must be valid
  int checked [6];
  int failed [6];
  string names [6] = '{"mul", "sum3", "rsqrt", "enc", "dec", "rsqrt, three stages"};

  function automatic void compare(int unit, int index, logic [55:0] operands, logic [29:0] got, logic [29:0] expected);
    checked[unit]++;
    if (got !== expected) begin
      failed[unit]++;
      if (failed[unit] <= MAX_REPORTS) begin
        $display("MISMATCH %s vector %0d operands %h got %h expected %h", names[unit], index, operands, got, expected);
      end
    end
  endfunction

  int index;

  always @(negedge clk) begin
    index = cycle - 1 - MUL_LATENCY;
    if (index >= 0 && index < mul_count) begin
      compare(0, index, {8'd0, mul_vectors[1 + index][71:24]}, {6'd0, mul_product}, {6'd0, mul_vectors[1 + index][23:0]});
    end
    index = cycle - 1 - SUM3_LATENCY;
    if (index >= 0 && index < sum3_count) begin
      compare(1, index, sum3_vectors[1 + index][95:40], {6'd0, sum3_sum}, {6'd0, sum3_vectors[1 + index][23:0]});
    end
    index = cycle - 1 - RSQRT_LATENCY;
    if (index >= 0 && index < rsqrt_count) begin
      compare(2, index, {32'd0, rsqrt_vectors[1 + index][47:24]}, {6'd0, rsqrt_y}, {6'd0, rsqrt_vectors[1 + index][23:0]});
    end
    index = cycle - 1 - RSQRT_SHORT_LATENCY;
    if (index >= 0 && index < rsqrt_count) begin
      compare(5, index, {32'd0, rsqrt_vectors[1 + index][47:24]}, {6'd0, rsqrt_short_y},
              {6'd0, rsqrt_vectors[1 + index][23:0]});
    end
    index = cycle - 1;
    if (index >= 0 && index < enc_count) begin
      compare(3, index, {32'd0, enc_vectors[1 + index][53:30]}, enc_word, enc_vectors[1 + index][29:0]);
    end
    if (index >= 0 && index < dec_count) begin
      compare(4, index, {26'd0, dec_vectors[1 + index][55:26]}, {4'd0, dec_data, dec_corrected, dec_uncorrectable},
              {4'd0, dec_vectors[1 + index][25:0]});
    end
  end

  // SUMMARY
  // A unit that checked fewer vectors than its table holds fails
  int passed_total;
  int failed_total;

  initial begin
    @(posedge clk);
    wait (cycle == cycles + RSQRT_LATENCY + 2);
    @(negedge clk);
    passed_total = 0;
    failed_total = 0;
    foreach (names[unit]) begin
      $display("%s: %0d checked, %0d failed", names[unit], checked[unit], failed[unit]);
      passed_total += checked[unit] - failed[unit];
      failed_total += failed[unit];
    end
    if (checked[0] != mul_count || checked[1] != sum3_count || checked[2] != rsqrt_count
        || checked[3] != enc_count || checked[4] != dec_count || checked[5] != rsqrt_count) begin
      failed_total++;
      $display("ERROR: a vector table was empty or not fully checked");
    end
    $display("%0d passed, %0d failed", passed_total, failed_total);
    if (failed_total != 0) begin
      $fatal(1, "arithmetic check failed");
    end
    $finish;
  end

endmodule
