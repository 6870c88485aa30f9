`timescale 1ns/1ps
module rotate_cell_four_state_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam int  SUBBANDS = 8;
  localparam int  RESTART_LIMIT = 2000;

  // RUN SETTINGS
  // The reset length defaults to the core reset's minimum.
  real reset_ns;
  int  idle_cycles;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [2:0]  cmd_arg;
  logic        pivot_valid;
  logic [12:0] pivot_tag;
  logic [47:0] pivot_data;
  logic        beam_valid;
  logic [12:0] beam_tag;
  logic [47:0] beam_data;
  logic        done_valid;
  logic [12:0] done_tag;
  logic        ram_re_rd_en;
  logic [8:0]  ram_re_rd_addr;
  logic        ram_re_wr_en;
  logic [8:0]  ram_re_wr_addr;
  logic [31:0] ram_re_wr_data;
  logic        ram_im_rd_en;
  logic [8:0]  ram_im_rd_addr;
  logic        ram_im_wr_en;
  logic [8:0]  ram_im_wr_addr;
  logic [31:0] ram_im_wr_data;
  logic [1:0]  ecc_corr;
  logic [1:0]  ecc_uncorr;
  logic [3:0]  scan_out;

  rotate_cell dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cell_index     (2'd3),
    .angle_valid    (1'b0),
    .angle_beat     (2'd0),
    .angle_tag      (13'd0),
    .angle_data     (72'd0),
    .pivot_valid    (pivot_valid),
    .pivot_tag      (pivot_tag),
    .pivot_data     (pivot_data),
    .elem_valid     (1'b0),
    .elem_tag       (7'd0),
    .elem_data      (48'd0),
    .beam_valid     (beam_valid),
    .beam_tag       (beam_tag),
    .beam_data      (beam_data),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_arg        (cmd_arg),
    .ram_re_rd_en   (ram_re_rd_en),
    .ram_re_rd_addr (ram_re_rd_addr),
    .ram_re_rd_data (32'd0),
    .ram_re_wr_en   (ram_re_wr_en),
    .ram_re_wr_addr (ram_re_wr_addr),
    .ram_re_wr_data (ram_re_wr_data),
    .ram_im_rd_en   (ram_im_rd_en),
    .ram_im_rd_addr (ram_im_rd_addr),
    .ram_im_rd_data (32'd0),
    .ram_im_wr_en   (ram_im_wr_en),
    .ram_im_wr_addr (ram_im_wr_addr),
    .ram_im_wr_data (ram_im_wr_data),
    .ecc_corr       (ecc_corr),
    .ecc_uncorr     (ecc_uncorr),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  // OUTPUT CHECKS
  // Control outputs must be known at every falling edge once the power-up
  // reset has ended. Tags, data and SRAM addresses are checked only in the
  // cycles in which their valid or enable is high.
  logic checking;
  int   unknown_count;
  int   checks;
  int   writes;

  task automatic report_unknown(input string name, input logic [47:0] value);
    if (unknown_count < 10) begin
      $display("UNKNOWN %s = %0h at %0.1f ns", name, value, $realtime);
    end
    unknown_count++;
  endtask

  task automatic check_qualified(input logic valid, input string name, input logic [47:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      report_unknown(name, value);
    end
  endtask

  task automatic check_outputs();
    checks++;
    if ($isunknown(pivot_valid)) report_unknown("pivot_valid", 48'(pivot_valid));
    if ($isunknown(beam_valid)) report_unknown("beam_valid", 48'(beam_valid));
    if ($isunknown(done_valid)) report_unknown("done_valid", 48'(done_valid));
    if ($isunknown(ram_re_rd_en)) report_unknown("ram_re_rd_en", 48'(ram_re_rd_en));
    if ($isunknown(ram_re_wr_en)) report_unknown("ram_re_wr_en", 48'(ram_re_wr_en));
    if ($isunknown(ram_im_rd_en)) report_unknown("ram_im_rd_en", 48'(ram_im_rd_en));
    if ($isunknown(ram_im_wr_en)) report_unknown("ram_im_wr_en", 48'(ram_im_wr_en));
    if ($isunknown(ecc_corr)) report_unknown("ecc_corr", 48'(ecc_corr));
    if ($isunknown(ecc_uncorr)) report_unknown("ecc_uncorr", 48'(ecc_uncorr));
    if ($isunknown(scan_out)) report_unknown("scan_out", 48'(scan_out));
    check_qualified(pivot_valid, "pivot_tag", 48'(pivot_tag));
    check_qualified(pivot_valid, "pivot_data", pivot_data);
    check_qualified(beam_valid, "beam_tag", 48'(beam_tag));
    check_qualified(beam_valid, "beam_data", beam_data);
    check_qualified(done_valid, "done_tag", 48'(done_tag));
    check_qualified(ram_re_rd_en, "ram_re_rd_addr", 48'(ram_re_rd_addr));
    check_qualified(ram_re_wr_en, "ram_re_wr_addr", 48'(ram_re_wr_addr));
    check_qualified(ram_re_wr_en, "ram_re_wr_data", 48'(ram_re_wr_data));
    check_qualified(ram_im_rd_en, "ram_im_rd_addr", 48'(ram_im_rd_addr));
    check_qualified(ram_im_wr_en, "ram_im_wr_addr", 48'(ram_im_wr_addr));
    check_qualified(ram_im_wr_en, "ram_im_wr_data", 48'(ram_im_wr_data));
    writes += (ram_re_wr_en === 1'b1) + (ram_im_wr_en === 1'b1);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // RESTART
  // A restart of a subband writes its R words and reports done with mode 3.
  task automatic restart(input int subband);
    int cycles;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 2'd1;
    cmd_arg = 3'(subband);
    @(negedge clk);
    cmd_valid = 1'b0;
    cycles = 0;
    while (!(done_valid === 1'b1 && done_tag === {2'd3, 2'd0, 3'(subband), 6'd0}) && cycles < RESTART_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= RESTART_LIMIT) begin
      $error("no restart done for subband %0d within %0d cycles", subband, RESTART_LIMIT);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 320.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 500;
    $display("reset %0.1f ns", reset_ns);
    checking = 1'b0;
    unknown_count = 0;
    checks = 0;
    writes = 0;
    cmd_valid = 1'b0;
    cmd_op = 2'd0;
    cmd_arg = 3'd0;

    // POWER-UP
    // Every register starts unknown. A length of 0 asserts no reset. The
    // outputs are checked at once after the release, before any clock edge.
    rst_n = reset_ns == 0.0;
    #(reset_ns + 2.3);
    rst_n = 1'b1;
    #(0.1);
    check_outputs();
    checking = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    $display("idle for %0d cycles after power-up", idle_cycles);

    for (int subband = 0; subband < SUBBANDS; subband++) begin
      restart(subband);
    end
    repeat (idle_cycles) @(posedge clk);
    $display("idle for %0d cycles after %0d restarts", idle_cycles, SUBBANDS);

    // RESET IN IDLE
    #(2.3);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    $display("idle for %0d cycles after a second reset", idle_cycles);

    // RESULT
    checking = 1'b0;
    $display("checks: %0d clock edges, %0d SRAM writes", checks, writes);
    if (writes == 0) begin
      $error("the restarts wrote no SRAM word");
    end
    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown outputs", unknown_count);
    end
    $finish;
  end

endmodule
