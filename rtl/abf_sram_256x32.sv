// Wrapper of the 256-word SRAM macro with its read-capture register.
module abf_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_rd_data;

  // Port 0 only writes and port 1 only reads. The macro's output is valid
  // after the falling edge, so it is captured at the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    rd_data <= macro_rd_data;
  end

endmodule
