`timescale 1ns/1ps
module celadon_abf_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  // CHAINS BY CLOCK
  // Bits 0 to 15 are the partitions' chains and 16 to 27 the top's, all on
  // the core clock, which is test_clk in shift.
  localparam int CORE_CHAINS = 28;
  localparam int SAMPLE_FIRST = 28;
  localparam int SAMPLE_CHAINS = 3;
  localparam int RING_FIRST = 31;

  logic        test_clk;
  logic        sample_clk;
  logic        ring_clk;
  logic        ref_clk;
  logic        start;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [2:0]  done;
  int          core_errors;
  int          sample_errors;
  int          ring_errors;
  int          pll_errors;
  logic        watching;

  // The resets are asserted through the shift, since test_mode must hold them off.
  celadon_abf dut (
    .snap_data      (512'd0),
    .snap_subband   (3'd0),
    .snap_valid     (1'b0),
    .snap_ready     (),
    .wgt_valid      (),
    .wgt_subband    (),
    .wgt_channel    (),
    .wgt_data       (),
    .sample_clk     (sample_clk),
    .sample_rst_n   (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .core_rst_n     (1'b0),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shifter #(.CHAINS(CORE_CHAINS), .FIRST_CHAIN(0)) u_core (
    .clk      (test_clk),
    .start    (start),
    .scan_out (scan_out[CORE_CHAINS-1:0]),
    .scan_in  (scan_in[CORE_CHAINS-1:0]),
    .done     (done[0]),
    .errors   (core_errors)
  );

  scan_shifter #(.CHAINS(SAMPLE_CHAINS), .FIRST_CHAIN(SAMPLE_FIRST)) u_sample (
    .clk      (sample_clk),
    .start    (start),
    .scan_out (scan_out[SAMPLE_FIRST+SAMPLE_CHAINS-1:SAMPLE_FIRST]),
    .scan_in  (scan_in[SAMPLE_FIRST+SAMPLE_CHAINS-1:SAMPLE_FIRST]),
    .done     (done[1]),
    .errors   (sample_errors)
  );

  scan_shifter #(.CHAINS(1), .FIRST_CHAIN(RING_FIRST)) u_ring (
    .clk      (ring_clk),
    .start    (start),
    .scan_out (scan_out[RING_FIRST]),
    .scan_in  (scan_in[RING_FIRST]),
    .done     (done[2]),
    .errors   (ring_errors)
  );

  // CLOCKS
  // All at 25 MHz in shift, each with its own phase.
  task automatic run_clock(ref logic clk, input real offset);
    clk = 1'b0;
    #(offset);
    forever begin
      #(SHIFT_PERIOD / 2);
      clk = ~clk;
    end
  endtask

  initial run_clock(test_clk, 0.0);
  initial run_clock(sample_clk, 7.0);
  initial run_clock(ring_clk, 13.0);
  initial run_clock(ref_clk, 3.0);

  // PLL RESET
  // The PLL's reset pin must stay high from the first edge of shift on.
  initial pll_errors = 0;

  always @(dut.u_pll.reset or posedge test_clk or posedge ring_clk) begin
    if (watching && dut.u_pll.reset !== 1'b1) begin
      if (pll_errors == 0) begin
        $display("PLL RESET NOT HIGH: u_pll.reset is %b at %0.1f ns", dut.u_pll.reset, $realtime);
      end
      pll_errors++;
    end
  end

  // RUN
  // A few cycles of shift go first, so that every clock gate has opened.
  initial begin
    watching = 1'b0;
    start = 1'b0;
    repeat (4) @(posedge test_clk);
    watching = 1'b1;
    start = 1'b1;
    wait (done === 3'b111);
    watching = 1'b0;
    if (pll_errors > 0) begin
      $display("PLL RESET NOT HIGH in %0d checks during the shift", pll_errors);
    end
    if (core_errors + sample_errors + ring_errors == 0 && pll_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d broken chains, %0d checks with the PLL reset pin not high",
             core_errors + sample_errors + ring_errors, pll_errors);
    end
    $finish;
  end

endmodule
