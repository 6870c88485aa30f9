// Hamming SEC-DED decoder for a 24-bit memory word.
module abf_secded_dec (
  input  logic [29:0] word,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same coverage as the encoder
  localparam logic [23:0] COVER_0 = 24'hAAAD5B;
  localparam logic [23:0] COVER_1 = 24'h33366D;
  localparam logic [23:0] COVER_2 = 24'hC3C78E;
  localparam logic [23:0] COVER_3 = 24'hFC07F0;
  localparam logic [23:0] COVER_4 = 24'hFFF800;

  // SYNDROME
  logic [4:0] syndrome;
  logic       parity_error;

  assign syndrome[0] = word[24] ^ (^(word[23:0] & COVER_0));
  assign syndrome[1] = word[25] ^ (^(word[23:0] & COVER_1));
  assign syndrome[2] = word[26] ^ (^(word[23:0] & COVER_2));
  assign syndrome[3] = word[27] ^ (^(word[23:0] & COVER_3));
  assign syndrome[4] = word[28] ^ (^(word[23:0] & COVER_4));
  assign parity_error = ^word;

  // CLASSIFY
  // An odd error count with a syndrome past position 29 can only be three or more flips
  logic single;

  assign single = parity_error && (syndrome <= 5'd29);
  assign corrected = single;
  assign uncorrectable = (!parity_error && (syndrome != 5'd0)) || (parity_error && (syndrome > 5'd29));

  // CORRECT
  logic [31:0] position;
  logic [23:0] flip;

  assign position = 32'd1 << syndrome;
  assign flip = {position[29:17], position[15:9], position[7:5], position[3]};
  assign data = word[23:0] ^ (single ? flip : 24'd0);

endmodule
