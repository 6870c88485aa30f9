`timescale 1ns/1ps
module celadon_abf_four_state_tb;

  localparam real REF_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 16.0;
  localparam real RING_PERIOD = 40.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real CORE_PERIOD = 10.0;
  localparam logic [7:0] PLL_CTRL = 8'h01;
  localparam logic [31:0] PLL_RUN = 32'h10;  // fb_div 4, out of reset
  localparam real READY_LIMIT_NS = 400000.0;

  // RUN SETTINGS
  // Reset lengths default to the specification's minimums.
  real power_reset_ns;
  real core_reset_ns;
  real sample_reset_ns;
  real ring_reset_ns;
  int  idle_cycles;

  // DUT PORTS
  logic [511:0] snap_data;
  logic [2:0]   snap_subband;
  logic         snap_valid;
  logic         snap_ready;
  logic         wgt_valid;
  logic [2:0]   wgt_subband;
  logic [3:0]   wgt_channel;
  logic [155:0] wgt_data;
  logic         sample_clk;
  logic         sample_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         core_rst_n;
  logic         ref_clk;
  logic         test_clk;
  logic [31:0]  scan_out;

  celadon_abf dut (
    .snap_data      (snap_data),
    .snap_subband   (snap_subband),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .wgt_valid      (wgt_valid),
    .wgt_subband    (wgt_subband),
    .wgt_channel    (wgt_channel),
    .wgt_data       (wgt_data),
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_rst_n),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  task automatic run_clock(ref logic clk, input real period, input real offset);
    clk = 1'b0;
    #(offset);
    forever begin
      #(period / 2);
      clk = ~clk;
    end
  endtask

  initial run_clock(ref_clk, REF_PERIOD, 0.0);
  initial run_clock(sample_clk, SAMPLE_PERIOD, 3.1);
  initial run_clock(ring_clk, RING_PERIOD, 11.7);
  initial run_clock(test_clk, TEST_PERIOD, 5.3);

  // OUTPUT CHECKS
  // Control outputs must be known at every falling edge of their clock once
  // the power-up reset has ended. The weight fields and the ring data are
  // checked only in the cycles in which their valid is high.
  logic checking;
  int   unknown_count;
  int   sample_checks;
  int   ring_checks;
  int   weight_beats;

  task automatic report_unknown(input string name, input logic [511:0] value);
    if (unknown_count < 10) begin
      $display("UNKNOWN %s = %0h at %0.1f ns", name, value, $realtime);
    end
    unknown_count++;
  endtask

  task automatic check_sample_outputs();
    sample_checks++;
    if ($isunknown(snap_ready)) report_unknown("snap_ready", 512'(snap_ready));
    if ($isunknown(wgt_valid)) report_unknown("wgt_valid", 512'(wgt_valid));
    if ($isunknown(scan_out)) report_unknown("scan_out", 512'(scan_out));
    if (wgt_valid === 1'b1) begin
      weight_beats++;
      if ($isunknown(wgt_subband)) report_unknown("wgt_subband", 512'(wgt_subband));
      if ($isunknown(wgt_channel)) report_unknown("wgt_channel", 512'(wgt_channel));
      if ($isunknown(wgt_data)) report_unknown("wgt_data", 512'(wgt_data));
    end
  endtask

  task automatic check_ring_outputs();
    ring_checks++;
    if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 512'(ring_out_valid));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      report_unknown("ring_out_data", 512'(ring_out_data));
    end
  endtask

  always @(negedge sample_clk) begin
    if (checking) begin
      check_sample_outputs();
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_ring_outputs();
    end
  end

  // RING WRITE
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int n = 0; n < 6; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic wait_ready(input string after);
    real start_ns;
    start_ns = $realtime;
    fork
      wait (snap_ready === 1'b1);
      #(READY_LIMIT_NS);
    join_any
    disable fork;
    if (snap_ready !== 1'b1) begin
      $error("snap_ready did not rise within %0.0f ns after %s", READY_LIMIT_NS, after);
    end else begin
      $display("snap_ready rose %0.0f ns after %s", $realtime - start_ns, after);
    end
  endtask

  // CORE START
  // The core leaves reset once the PLL runs and locks, and snap_ready rises
  // when the eight restarts are done.
  task automatic start_core(input string after);
    repeat (4) @(negedge ring_clk);
    ring_write(PLL_CTRL, PLL_RUN);
    wait_ready({"the PLL start after ", after});
  endtask

  task automatic idle(input string after);
    repeat (idle_cycles) @(posedge dut.core_clk);
    $display("idle for %0d core cycles after %s", idle_cycles, after);
  endtask

  // A reset pin pulled low between clock edges for the given time
  task automatic pulse_reset(ref logic pin, input real length_ns);
    #(2.3);
    pin = 1'b0;
    #(length_ns);
    pin = 1'b1;
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("power_reset_ns=%f", power_reset_ns)) power_reset_ns = 320.0;
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 320.0;
    if (!$value$plusargs("sample_reset_ns=%f", sample_reset_ns)) sample_reset_ns = 160.0;
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns)) ring_reset_ns = 320.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 500;
    $display("resets: power-up %0.1f ns, core %0.1f ns, sample %0.1f ns, ring %0.1f ns",
             power_reset_ns, core_reset_ns, sample_reset_ns, ring_reset_ns);
    checking = 1'b0;
    unknown_count = 0;
    sample_checks = 0;
    ring_checks = 0;
    weight_beats = 0;
    snap_data = '0;
    snap_subband = '0;
    snap_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;

    // POWER-UP
    // Every register starts unknown, and all three resets are asserted
    // together with every clock running. A length of 0 asserts none. The
    // outputs are checked at once after the release, before any clock edge.
    core_rst_n = power_reset_ns == 0.0;
    sample_rst_n = power_reset_ns == 0.0;
    ring_rst_n = power_reset_ns == 0.0;
    #(power_reset_ns);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.1);
    check_sample_outputs();
    check_ring_outputs();
    checking = 1'b1;
    start_core("power-up");
    idle("power-up");

    // EACH RESET ALONE
    pulse_reset(sample_rst_n, sample_reset_ns);
    wait_ready("the sample reset");
    idle("the sample reset");

    pulse_reset(core_rst_n, core_reset_ns);
    wait_ready("the core reset");
    idle("the core reset");

    pulse_reset(ring_rst_n, ring_reset_ns);
    start_core("the ring reset");
    idle("the ring reset");

    // RESULT
    checking = 1'b0;
    $display("checks: %0d sample_clk edges, %0d ring_clk edges, %0d weight beats", sample_checks, ring_checks,
             weight_beats);
    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown control outputs", unknown_count);
    end
    $finish;
  end

endmodule
