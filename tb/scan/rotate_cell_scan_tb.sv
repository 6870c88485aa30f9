`timescale 1ns/1ps
module rotate_cell_scan_tb;

  localparam real TEST_PERIOD = 40.0;
  localparam int  CHAINS = 4;

  logic              clk;
  logic              start;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;

  rotate_cell dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cell_index     (2'd3),
    .angle_valid    (1'b0),
    .angle_beat     (2'd0),
    .angle_tag      (13'd0),
    .angle_data     (72'd0),
    .pivot_valid    (),
    .pivot_tag      (),
    .pivot_data     (),
    .elem_valid     (1'b0),
    .elem_tag       (7'd0),
    .elem_data      (48'd0),
    .beam_valid     (),
    .beam_tag       (),
    .beam_data      (),
    .done_valid     (),
    .done_tag       (),
    .cmd_valid      (1'b0),
    .cmd_op         (2'd0),
    .cmd_arg        (3'd0),
    .ram_re_rd_en   (),
    .ram_re_rd_addr (),
    .ram_re_rd_data (32'd0),
    .ram_re_wr_en   (),
    .ram_re_wr_addr (),
    .ram_re_wr_data (),
    .ram_im_rd_en   (),
    .ram_im_rd_addr (),
    .ram_im_rd_data (32'd0),
    .ram_im_wr_en   (),
    .ram_im_wr_addr (),
    .ram_im_wr_data (),
    .ecc_corr       (),
    .ecc_uncorr     (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  scan_shifter #(.CHAINS(CHAINS), .FIRST_CHAIN(0)) u_core (
    .clk      (clk),
    .start    (start),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done),
    .errors   (errors)
  );

  // TEST CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(TEST_PERIOD / 2);
      clk = ~clk;
    end
  end

  // RUN
  // A few cycles of shift go first, so that every clock gate has opened.
  initial begin
    start = 1'b0;
    repeat (4) @(posedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d broken chains", errors);
    end
    $finish;
  end

endmodule
