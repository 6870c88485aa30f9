// Sign and 16-bit magnitude of a sample to fp24, the magnitude read as n / 32768.
module abf_feed_convert (
  input  logic        sign,
  input  logic [15:0] magnitude,
  output logic [23:0] value
);

  logic [3:0]  leading_zeros;
  logic [15:0] normalized;

  always_comb begin
    leading_zeros = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;
  assign value = (magnitude == 16'd0) ? 24'd0 : {sign, 7'd63 - {3'd0, leading_zeros}, normalized[14:0], 1'b0};

endmodule
