// Core clock selection and the resets of the core, sample and ring domains.
module abf_clock_reset (
  input  logic core_rst_n_pin,
  input  logic sample_rst_n_pin,
  input  logic ring_rst_n_pin,
  input  logic test_mode,
  input  logic test_clk,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic pll_reset,
  input  logic pll_bypass,
  input  logic sample_clk,
  input  logic ring_clk,
  output logic core_clk,
  output logic core_rst_n,
  output logic sample_rst_n,
  output logic ring_rst_n,
  output logic core_sample_rst_n,
  output logic sample_core_rst_n,
  output logic core_ring_rst_n,
  output logic ring_core_rst_n,
  output logic snap_hold
);

  logic core_request_sample;   // core reset pin or lost lock, in the sample domain
  logic pin_request_sample;    // the core reset pin after its sample synchronizer
  logic lock_sample;           // PLL lock after its sample synchronizer
  logic lock_forced;           // ring register: lock forced in bypass
  logic lock_forced_sample;    // the forced lock after its sample synchronizer
  logic core_hold;             // sample-side register that resets the core
  logic core_hold_n;
  logic core_sample_sync;
  logic sample_core_sync;
  logic core_ring_sync;
  logic ring_core_sync;

  // CORE CLOCK
  abf_clock_mux u_core_clock_mux (
    .clk_0   (pll_clk),
    .clk_1   (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // SAMPLE AND RING RESETS
  abf_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  abf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // CORE RESET REQUEST
  // Lock is forced in bypass, where the PLL need not report it, but not while
  // pll_reset stops the PLL's clock in bypass too. Its two ring registers may
  // change on one edge, so their product is registered on ring_clk first.
  // The pin, lock and the forced lock come from three unrelated sources: each
  // passes a sample-clock synchronizer of its own, and the request is formed
  // from their outputs, so no glitch of one source's logic can be sampled.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      lock_forced <= 1'b0;
    end else begin
      lock_forced <= pll_bypass && !pll_reset;
    end
  end

  abf_sync u_core_pin_sync (
    .clk   (sample_clk),
    .rst_n (1'b1),
    .d     (!core_rst_n_pin),
    .q     (pin_request_sample)
  );

  abf_sync u_lock_sync (
    .clk   (sample_clk),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (lock_sample)
  );

  abf_sync u_lock_forced_sync (
    .clk   (sample_clk),
    .rst_n (1'b1),
    .d     (lock_forced),
    .q     (lock_forced_sample)
  );

  assign core_request_sample = pin_request_sample || !(lock_sample || lock_forced_sample);

  // SAMPLE-SIDE HOLD
  // core_hold stays set until the sample side has seen the core in reset, so
  // that even a short request lasts long enough for every other synchronizer.
  // snap_hold then stays set until the release has come back to the sample side.
  always_ff @(posedge sample_clk) begin
    core_hold <= core_request_sample || (core_hold && sample_core_sync);
    snap_hold <= core_request_sample || core_hold || !sample_core_sync;
  end

  // CORE RESET
  assign core_hold_n = !core_hold;

  abf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_hold_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // RESETS SEEN ACROSS DOMAINS
  abf_sync u_core_sample_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sample_rst_n),
    .q     (core_sample_sync)
  );

  abf_sync u_sample_core_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (core_rst_n),
    .q     (sample_core_sync)
  );

  abf_sync u_core_ring_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (core_ring_sync)
  );

  abf_sync u_ring_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (ring_core_sync)
  );

  assign core_sample_rst_n = core_sample_sync || test_mode;
  assign sample_core_rst_n = sample_core_sync || test_mode;
  assign core_ring_rst_n = core_ring_sync || test_mode;
  assign ring_core_rst_n = ring_core_sync || test_mode;

endmodule
