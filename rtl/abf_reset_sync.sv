// Reset synchronizer with asynchronous assertion and release after two rising edges.
module abf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       clear_n;
  logic [1:0] stages;

  // Scan holds the reset off, so that these flops shift like any others.
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n_out = stages[1] | test_mode;

endmodule
