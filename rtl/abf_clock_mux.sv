// Clock multiplexer on a kit mux cell, so that synthesis keeps it as one known cell.
module abf_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
