// Saturating counts of corrected and uncorrectable SRAM words, one pair per memory.
module abf_ecc_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   ecc_corr,
  input  logic [9:0]   ecc_uncorr,
  input  logic [9:0]   ecc_clear,
  output logic [159:0] ecc_count
);

  localparam int MEMORIES = 10;

  // An error in the cycle of a clear is counted after the clear.
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic [7:0] corrected;
    logic [7:0] uncorrectable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corrected <= 8'd0;
        uncorrectable <= 8'd0;
      end else if (ecc_clear[m]) begin
        corrected <= {7'd0, ecc_corr[m]};
        uncorrectable <= {7'd0, ecc_uncorr[m]};
      end else begin
        if (ecc_corr[m] && corrected != 8'hFF) begin
          corrected <= corrected + 8'd1;
        end
        if (ecc_uncorr[m] && uncorrectable != 8'hFF) begin
          uncorrectable <= uncorrectable + 8'd1;
        end
      end
    end

    assign ecc_count[16*m +: 16] = {uncorrectable, corrected};
  end

endmodule
