// Hamming SEC-DED encoder for a 24-bit memory word.
module abf_secded_enc (
  input  logic [23:0] data,
  output logic [29:0] word
);

  // Data bit i sits at the i-th Hamming position that is not a power of two (3, 5, 6, 7, 9, ..., 29).
  // Check bit k covers the data bits whose position has bit k set.
  localparam logic [23:0] COVER_0 = 24'hAAAD5B;
  localparam logic [23:0] COVER_1 = 24'h33366D;
  localparam logic [23:0] COVER_2 = 24'hC3C78E;
  localparam logic [23:0] COVER_3 = 24'hFC07F0;
  localparam logic [23:0] COVER_4 = 24'hFFF800;

  logic [4:0] check;

  assign check[0] = ^(data & COVER_0);
  assign check[1] = ^(data & COVER_1);
  assign check[2] = ^(data & COVER_2);
  assign check[3] = ^(data & COVER_3);
  assign check[4] = ^(data & COVER_4);

  // Overall parity makes the whole 30-bit word even
  assign word = {^{data, check}, check, data};

endmodule
