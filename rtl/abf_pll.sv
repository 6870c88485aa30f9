// Behavioural simulation model of the PLL hard macro.
`timescale 1ns / 1ps

module abf_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic       bypass,
  input  logic [5:0] fb_div,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 32;

  int unsigned ref_cycles;      // reference edges since reset
  int unsigned period_ps;       // measured reference period
  real         half_period;     // output half period in ns
  logic        measuring;
  logic        vco_clk;

  initial begin
    vco_clk = 1'b0;
  end

  // REFERENCE CYCLES
  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      ref_cycles <= 0;
    end else if (ref_cycles < LOCK_CYCLES) begin
      ref_cycles <= ref_cycles + 1;
    end
  end

  // PERIOD MEASUREMENT
  // The period is counted in 1 ps steps between the first and second
  // reference edges after reset, so no clock period is built into the model.
  assign measuring = !reset && ref_cycles == 1;

  always begin
    @(posedge measuring);
    period_ps = 0;
    while (measuring) begin
      #0.001;
      period_ps = period_ps + 1;
    end
  end

  // OUTPUT CLOCK
  // Each reference edge starts fb_div output cycles in phase with it. The last
  // low phase is left to the next reference edge, so rounding never makes a
  // burst overrun it.
  always begin
    @(posedge ref_clk);
    if (!reset && ref_cycles >= 2 && fb_div != 0) begin
      half_period = period_ps / (2000.0 * fb_div);
      for (int n = 0; n < fb_div; n++) begin
        vco_clk = 1'b1;
        #(half_period);
        vco_clk = 1'b0;
        if (n + 1 < fb_div) begin
          #(half_period);
        end
      end
    end
  end

  assign clk_out = !reset && (bypass ? ref_clk : vco_clk);
  assign lock = !reset && (bypass || ref_cycles == LOCK_CYCLES);

endmodule
