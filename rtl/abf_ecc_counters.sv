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

  // EVENT REGISTERS
  // The events are registered beside their sources and the clear is delayed
  // by the same cycle, so that a clear and an error of one cycle still meet.
  // The counters are far from the sources, and the partitions' error outputs
  // must end at a register within their budget.
  logic [9:0] corrected_event;
  logic [9:0] uncorrectable_event;
  logic [9:0] clear_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_event <= 10'd0;
      uncorrectable_event <= 10'd0;
      clear_event <= 10'd0;
    end else begin
      corrected_event <= ecc_corr;
      uncorrectable_event <= ecc_uncorr;
      clear_event <= ecc_clear;
    end
  end

  // COUNTERS
  // An error in the cycle of a clear is counted after the clear.
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic [7:0] corrected;
    logic [7:0] uncorrectable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corrected <= 8'd0;
        uncorrectable <= 8'd0;
      end else if (clear_event[m]) begin
        corrected <= {7'd0, corrected_event[m]};
        uncorrectable <= {7'd0, uncorrectable_event[m]};
      end else begin
        if (corrected_event[m] && corrected != 8'hFF) begin
          corrected <= corrected + 8'd1;
        end
        if (uncorrectable_event[m] && uncorrectable != 8'hFF) begin
          uncorrectable <= uncorrectable + 8'd1;
        end
      end
    end

    assign ecc_count[16*m +: 16] = {uncorrectable, corrected};
  end

endmodule
