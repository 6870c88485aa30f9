module proof_top (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  cell_number,
  input logic        angle_valid,
  input logic [1:0]  angle_beat,
  input logic [12:0] angle_tag,
  input logic        elem_valid,
  input logic [6:0]  elem_tag,
  input logic        cmd_valid,
  input logic [1:0]  cmd_op,
  input logic [2:0]  cmd_arg
);

  miter u_miter (
    .clk         (clk),
    .rst_n       (rst_n),
    .cell_number (cell_number),
    .angle_valid (angle_valid),
    .angle_beat  (angle_beat),
    .angle_tag   (angle_tag),
    .elem_valid  (elem_valid),
    .elem_tag    (elem_tag),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_arg     (cmd_arg)
  );

  // start in reset
  always @(*) begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

endmodule
