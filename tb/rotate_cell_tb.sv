`timescale 1ns/1ps
module rotate_cell_tb #(
  parameter int MULTIPLIERS = 6
);
  import bench_fp24_pkg::*;

  localparam int SUBBANDS = 8;
  localparam int MODE_UPDATE = 0;
  localparam int MODE_UNIT = 1;
  localparam int MODE_STEER = 2;
  localparam int MODE_RESTART = 3;
  localparam int WAIT_LIMIT = 3000;
  localparam int WORKING_BASE = 416;
  localparam int LATE_LIMIT = 300;

  // PIVOT TIMING AND RATE
  localparam bit FULL_RATE = MULTIPLIERS >= 6;                // one half per cycle, else two cycles per half
  localparam int PIVOT_LATENCY = FULL_RATE ? 7 : 9;           // beat 0 in the input register to the pivot, none ahead
  localparam int SECOND_CYCLE = FULL_RATE ? 0 : 1;            // added by a half in its second cycle
  localparam int PIVOT_SLOT = FULL_RATE ? 1 : 2;              // added by each pivot element ahead
  localparam int AHEAD_FROM = FULL_RATE ? 0 : PIVOT_LATENCY;  // least time from beat 0 to a pivot ahead
  localparam int AHEAD_LIMIT = FULL_RATE ? 1 : SUBBANDS;      // most pivots ahead under a limit
  localparam int ROUND_LIMIT = FULL_RATE ? 900 : 1800;        // round of eight updates at the least rate
  localparam int PIVOT_TO_BEAT = 15;     // pivot on the port to the next beat 0 in the input register
  localparam int ENTRY_AFTER_DONE = 6;   // entry row's beat 0 in the input register after the last done

  typedef struct packed {
    logic [1:0]  beat;
    logic [12:0] tag;
    logic [71:0] data;
  } angle_beat_t;

  typedef struct packed {
    logic [2:0]  subband;
    logic [6:0]  tag;
    logic [47:0] data;
  } elem_write_t;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] arg;
  } command_t;

  typedef struct {
    logic [23:0] c;
    logic [23:0] ls_re;
    logic [23:0] ls_im;
    logic [23:0] lc;
    logic [23:0] s_re;
    logic [23:0] s_im;
    logic [23:0] cinv;
    logic [23:0] sinv_re;
    logic [23:0] sinv_im;
  } angle_t;

  // RUN SETTINGS
  real   period_ns;
  int    cell_number;
  int    seed;
  int    idle_percent;
  logic  hold_idle_inputs;  // idle buses keep their last beat instead of random bits
  int    timeout_us;
  string test;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  int   cycle;

  // DUT PORTS
  logic [1:0]  cell_index;
  logic        angle_valid;
  logic [1:0]  angle_beat;
  logic [12:0] angle_tag;
  logic [71:0] angle_data;
  logic        pivot_valid;
  logic [12:0] pivot_tag;
  logic [47:0] pivot_data;
  logic        elem_valid;
  logic [6:0]  elem_tag;
  logic [47:0] elem_data;
  logic        beam_valid;
  logic [12:0] beam_tag;
  logic [47:0] beam_data;
  logic        done_valid;
  logic [12:0] done_tag;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [2:0]  cmd_arg;
  logic        ram_re_rd_en;
  logic [8:0]  ram_re_rd_addr;
  logic [31:0] ram_re_rd_data;
  logic        ram_re_wr_en;
  logic [8:0]  ram_re_wr_addr;
  logic [31:0] ram_re_wr_data;
  logic        ram_im_rd_en;
  logic [8:0]  ram_im_rd_addr;
  logic [31:0] ram_im_rd_data;
  logic        ram_im_wr_en;
  logic [8:0]  ram_im_wr_addr;
  logic [31:0] ram_im_wr_data;
  logic [1:0]  ecc_corr;
  logic [1:0]  ecc_uncorr;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  // The sign-off bench must not override the cell's parameters, so the cell
  // takes the bench's MULTIPLIERS only where ROTATE_CELL_MULTIPLIERS is defined.
`ifdef ROTATE_CELL_MULTIPLIERS
  rotate_cell #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
`else
  rotate_cell dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .cell_index     (cell_index),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_tag      (angle_tag),
    .angle_data     (angle_data),
    .pivot_valid    (pivot_valid),
    .pivot_tag      (pivot_tag),
    .pivot_data     (pivot_data),
    .elem_valid     (elem_valid),
    .elem_tag       (elem_tag),
    .elem_data      (elem_data),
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
    .ram_re_rd_data (ram_re_rd_data),
    .ram_re_wr_en   (ram_re_wr_en),
    .ram_re_wr_addr (ram_re_wr_addr),
    .ram_re_wr_data (ram_re_wr_data),
    .ram_im_rd_en   (ram_im_rd_en),
    .ram_im_rd_addr (ram_im_rd_addr),
    .ram_im_rd_data (ram_im_rd_data),
    .ram_im_wr_en   (ram_im_wr_en),
    .ram_im_wr_addr (ram_im_wr_addr),
    .ram_im_wr_data (ram_im_wr_data),
    .ecc_corr       (ecc_corr),
    .ecc_uncorr     (ecc_uncorr),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rotate_sram_model u_ram_re (
    .clk     (clk),
    .rd_data (ram_re_rd_data)
  );

  rotate_sram_model u_ram_im (
    .clk     (clk),
    .rd_data (ram_im_rd_data)
  );

  // CHECK RESULTS
  int errors;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // OUTPUTS IN RESET
  // The reset asserts asynchronously, so the valid, enable and event outputs are low from the moment it asserts,
  // and no SRAM access leaves the cell. At power-up they are judged only after a clock edge in reset, because the
  // bench and the cell may start together with the reset already low.
  int   reset_edges;
  logic reset_asserted_here;

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges = reset_edges + 1;
    else
      reset_edges = 0;
  end

  function automatic void check_reset_outputs(input string when);
    logic [10:0] outputs;
    if (reset_edges == 0 && !reset_asserted_here)
      return;
    outputs = {pivot_valid, beam_valid, done_valid, ram_re_rd_en, ram_im_rd_en, ram_re_wr_en, ram_im_wr_en, ecc_corr,
               ecc_uncorr};
    if (outputs !== 11'd0)
      fail($sformatf("%s: pivot, beam, done, read enables, write enables, ecc_corr, ecc_uncorr = %b", when, outputs));
  endfunction

  // SHADOW OF THE CELL
  logic [23:0] r_re [SUBBANDS][16][20];
  logic [23:0] r_im [SUBBANDS][16][20];
  logic [23:0] x_re [SUBBANDS][2][20];
  logic [23:0] x_im [SUBBANDS][2][20];

  // R entries of this cell, as row and column
  int entry_rows [$];
  int entry_columns [$];

  function automatic logic owned(input int j);
    if (j < 16)
      return (j % 4) == cell_number;
    return j == 16 + cell_number;
  endfunction

  function automatic int entry_address(input int s, input int i, input int j);
    int q;
    int base [5];
    base[0] = 0;
    base[1] = cell_number;
    base[2] = 2 * cell_number + 4;
    base[3] = 3 * cell_number + 12;
    base[4] = 4 * cell_number + 24;
    q = (j < 16) ? j / 4 : 4;
    return s * 52 + base[q] + i;
  endfunction

  function automatic int entry_count();
    return 40 + 4 * cell_number;
  endfunction

  function automatic logic [12:0] make_tag(input int mode, input logic entry, input int set, input int s, input int row,
                                           input int beam);
    return {2'(mode), entry, 1'(set), 3'(s), 4'(row), 2'(beam)};
  endfunction

  // EXPECTED SRAM WRITES
  logic        restart_active [SUBBANDS];
  logic        expect_re_valid [512];
  logic        expect_im_valid [512];
  logic        expect_re_seen [512];
  logic        expect_im_seen [512];
  logic [23:0] expect_re [512];
  logic [23:0] expect_im [512];
  int          row_addresses [SUBBANDS][$];
  int          expect_order [512];
  int          last_order [2][SUBBANDS];
  int          inject_pending [2];
  int          ecc_corr_count [2];
  int          ecc_uncorr_count [2];
  int          saturated_writes;

  function automatic void expect_write(input int s, input int address, input logic [23:0] re, input logic [23:0] im);
    expect_re_valid[address] = 1'b1;
    expect_im_valid[address] = 1'b1;
    expect_re_seen[address] = 1'b0;
    expect_im_seen[address] = 1'b0;
    expect_re[address] = re;
    expect_im[address] = im;
    expect_order[address] = restart_active[s] ? address - s * 52 : row_addresses[s].size();
    row_addresses[s].push_back(address);
  endfunction

  // ROW TRACKING
  logic        row_active [SUBBANDS];
  logic [12:0] row_tag [SUBBANDS];
  logic        pivot_expected [SUBBANDS];
  logic [47:0] pivot_value [SUBBANDS];
  logic        pivot_seen [SUBBANDS];
  int          pivot_cycle [SUBBANDS];
  logic        beam_expected [SUBBANDS];
  logic [47:0] beam_value [SUBBANDS];
  logic        beam_seen [SUBBANDS];
  logic        done_seen [SUBBANDS];
  int          done_cycle [SUBBANDS];
  int          beat0_cycle [SUBBANDS];
  int          row_start_cycle [SUBBANDS];
  logic        latency_check [SUBBANDS];
  logic        contention_check [SUBBANDS];
  int          contention_count;
  int          reset_epoch;
  int          resets_done;
  int          entry_beat0_cycle [SUBBANDS];
  int          entry_pivot_cycle [SUBBANDS];

  typedef struct {
    int subband;
    int cycle;
    int beat0;
  } pivot_event_t;

  pivot_event_t pivot_log [$];
  int          latency_max;
  int          latency_count;

  // SUSTAINED RATE
  int          sustained_updates [SUBBANDS];
  logic        sustained_window;
  int          sustained_from_cycle;
  int          sustained_to_cycle;
  realtime     sustained_from_ns;
  realtime     sustained_to_ns;
  int          sustained_writes;

  // LATE BEAT 2
  logic        beat2_held [SUBBANDS];
  int          beat1_cycle [SUBBANDS];
  logic        working_seen [2][512];
  logic [23:0] working_value [2][512];
  int          late_rows;
  int          late_rows_done;
  int          late_rows_first;
  int          late_wait_max;

  // BUS QUEUES
  angle_beat_t angle_queue [SUBBANDS][$];
  elem_write_t elem_queue [$];
  command_t    command_queue [$];
  int          elem_pending [SUBBANDS];
  int          last_elem_any;
  int          expected_entry [SUBBANDS];
  int          last_elem_cycle [SUBBANDS];

  // ELEMENT FORMULAS
  function automatic void element(input logic [23:0] c, input logic [23:0] ls_re, input logic [23:0] ls_im,
                                  input logic [23:0] lc, input logic [23:0] s_re, input logic [23:0] s_im,
                                  input logic [23:0] xr, input logic [23:0] xi, input logic [23:0] rr,
                                  input logic [23:0] ri, output logic [23:0] xo_re, output logic [23:0] xo_im,
                                  output logic [23:0] ro_re, output logic [23:0] ro_im);
    xo_re = sum3(mul(c, xr), neg(mul(ls_re, rr)), mul(ls_im, ri));
    xo_im = sum3(mul(c, xi), neg(mul(ls_re, ri)), neg(mul(ls_im, rr)));
    ro_re = sum3(mul(lc, rr), mul(s_re, xr), mul(s_im, xi));
    ro_im = sum3(mul(lc, ri), mul(s_re, xi), neg(mul(s_im, xr)));
  endfunction

  // Expected results of one row of this cell_number, applied to the shadow at once. The next row of the subband is
  // sent only after this one is done, so the shadow is never read ahead of the cell_number.
  function automatic void plan_row(input int s, input int mode, input int set, input int i, input int beam,
                                   input logic entry, input angle_t a);
    logic [23:0] xo_re;
    logic [23:0] xo_im;
    logic [23:0] ro_re;
    logic [23:0] ro_im;
    int          j;
    row_addresses[s].delete();
    last_order[0][s] = -1;
    last_order[1][s] = -1;
    pivot_expected[s] = 1'b0;
    beam_expected[s] = 1'b0;
    if (entry) begin
      x_re[s][set][16 + cell_number] = FP_ZERO;
      x_im[s][set][16 + cell_number] = FP_ZERO;
      if (mode == MODE_UNIT)
        for (int column = 0; column < 16; column++) begin
          x_re[s][set][column] = FP_ZERO;
          x_im[s][set][column] = FP_ZERO;
        end
    end
    for (j = i + 1; j < 20; j++) begin
      if (!owned(j))
        continue;
      if (j < 16) begin
        element(a.c, a.ls_re, a.ls_im, a.lc, a.s_re, a.s_im, x_re[s][set][j], x_im[s][set][j], r_re[s][i][j],
                r_im[s][i][j], xo_re, xo_im, ro_re, ro_im);
        x_re[s][set][j] = xo_re;
        x_im[s][set][j] = xo_im;
        if (mode == MODE_UPDATE) begin
          r_re[s][i][j] = ro_re;
          r_im[s][i][j] = ro_im;
          expect_write(s, entry_address(s, i, j), ro_re, ro_im);
        end
        if (j == i + 1) begin
          pivot_expected[s] = 1'b1;
          pivot_value[s] = {xo_im, xo_re};
        end
      end else if (mode == MODE_STEER) begin
        if (beam == cell_number) begin
          r_re[s][i][j] = a.s_re;
          r_im[s][i][j] = neg(a.s_im);
          expect_write(s, entry_address(s, i, j), r_re[s][i][j], r_im[s][i][j]);
        end
      end else begin
        element(a.c, a.sinv_re, a.sinv_im, a.cinv, a.s_re, a.s_im, x_re[s][set][j], x_im[s][set][j], r_re[s][i][j],
                r_im[s][i][j], xo_re, xo_im, ro_re, ro_im);
        x_re[s][set][j] = xo_re;
        x_im[s][set][j] = xo_im;
        if (mode == MODE_UPDATE) begin
          r_re[s][i][j] = ro_re;
          r_im[s][i][j] = ro_im;
          expect_write(s, entry_address(s, i, j), ro_re, ro_im);
        end
        if (mode == MODE_UNIT && i == 15) begin
          beam_expected[s] = 1'b1;
          beam_value[s] = {xo_im, xo_re};
        end
      end
    end
  endfunction

  // RANDOM VALUES
  // exponent ranges of elem values and of the angle's parts
  int value_low;
  int value_high;
  int angle_high;

  function automatic logic [23:0] random_value(input int low, input int high);
    if ($urandom_range(99) < 3)
      return FP_ZERO;
    return {1'($urandom), 7'($urandom_range(high, low)), 16'($urandom)};
  endfunction

  function automatic angle_t random_angle(input int mode);
    angle_t a;
    a.s_re = random_value(59, angle_high);
    a.s_im = random_value(59, angle_high);
    if (mode == MODE_UPDATE) begin
      a.c = {1'b0, 7'($urandom_range(angle_high, 61)), 16'($urandom)};
      a.lc = {1'b0, 7'($urandom_range(angle_high, 61)), 16'($urandom)};
      a.cinv = {1'b0, 7'($urandom_range(angle_high, 61)), 16'($urandom)};
      a.ls_re = random_value(59, angle_high);
      a.ls_im = random_value(59, angle_high);
      a.sinv_re = random_value(59, angle_high);
      a.sinv_im = random_value(59, angle_high);
      if ($urandom_range(99) < 4) begin
        a.c = FP_ONE;
        a.lc = FP_ONE;
        a.cinv = FP_ONE;
        a.s_re = FP_ZERO;
        a.s_im = FP_ZERO;
        a.ls_re = FP_ZERO;
        a.ls_im = FP_ZERO;
        a.sinv_re = FP_ZERO;
        a.sinv_im = FP_ZERO;
      end
    end else begin
      a.c = FP_ONE;
      a.lc = FP_ONE;
      a.cinv = FP_ONE;
      a.ls_re = a.s_re;
      a.ls_im = a.s_im;
      a.sinv_re = a.s_re;
      a.sinv_im = a.s_im;
    end
    return a;
  endfunction

  // BUS DRIVER AND MONITOR
  // Everything the bench sends or checks happens at the falling edge, half a cycle away from the cell_number's
  // registers. Outputs seen at the falling edge of cycle n were registered at the rising edge that opened it,
  // and inputs driven there are in the cell_number's input registers in cycle n+1.

  task automatic check_write(input int part, input logic enable, input logic [8:0] address, input logic [31:0] data,
                             output int kind);
    int a;
    logic [23:0] wanted;
    kind = 0;
    if (!enable)
      return;
    a = int'(address);
    if (data[31:30] != 2'b00)
      fail($sformatf("%s write of word %0d has bits [31:30] = %b", part == 1 ? "im" : "re", a, data[31:30]));
    if (a >= WORKING_BASE)
      return;
    if (part == 0 ? !expect_re_valid[a] : !expect_im_valid[a]) begin
      fail($sformatf("unexpected %s write of R word %0d, data %h", part == 1 ? "im" : "re", a, data[23:0]));
      return;
    end
    if (part == 0 ? expect_re_seen[a] : expect_im_seen[a]) begin
      fail($sformatf("second %s write of R word %0d in one row", part == 1 ? "im" : "re", a));
      return;
    end
    wanted = part == 0 ? expect_re[a] : expect_im[a];
    if (inject_pending[part] != 0) begin
      wanted = wanted ^ (inject_pending[part] == 1 ? 24'h000001 : 24'h000003);
      kind = inject_pending[part];
      inject_pending[part] = 0;
    end
    if (data[23:0] !== wanted)
      fail($sformatf("%s write of R word %0d: %h, expected %h", part == 1 ? "im" : "re", a, data[23:0], wanted));
    if (wanted[22:0] == 23'h7FFFFF)
      saturated_writes = saturated_writes + 1;
    // a row's columns are taken in ascending order, and a restart writes in address order
    if (expect_order[a] < last_order[part][a / 52])
      fail($sformatf("%s write of R word %0d out of order in its row or restart", part == 1 ? "im" : "re", a));
    last_order[part][a / 52] = expect_order[a];
    if (part == 0)
      expect_re_seen[a] = 1'b1;
    else
      expect_im_seen[a] = 1'b1;
  endtask

  task automatic note_double_error(input int part, input int address);
    int s;
    int i;
    int j;
    // the flipped word is used as read, so the shadow takes the flipped value
    s = address / 52;
    for (i = 0; i < 16; i++)
      for (j = i + 1; j < 20; j++)
        if (owned(j) && entry_address(s, i, j) == address) begin
          if (part == 0)
            r_re[s][i][j] = r_re[s][i][j] ^ 24'h000003;
          else
            r_im[s][i][j] = r_im[s][i][j] ^ 24'h000003;
        end
  endtask

  logic rst_n_before;

  always @(negedge clk) begin
    int kind_re;
    int kind_im;
    int s;
    int chosen;
    int ahead;
    int last_ahead;
    int latency;
    int limit;
    logic accepted;
    logic judge;
    angle_beat_t beat;
    elem_write_t elem;
    command_t command;

    // the macro acts now on what the cell drove one cycle ago, which must be after its reset too
    judge = rst_n && rst_n_before;
    rst_n_before = rst_n;
    if (rst_n) begin
      // SRAM WRITES
      check_write(0, ram_re_wr_en, ram_re_wr_addr, ram_re_wr_data, kind_re);
      check_write(1, ram_im_wr_en, ram_im_wr_addr, ram_im_wr_data, kind_im);
      if (kind_re == 2)
        note_double_error(0, int'(ram_re_wr_addr));
      if (kind_im == 2)
        note_double_error(1, int'(ram_im_wr_addr));
      if (sustained_window && ram_re_wr_en && int'(ram_re_wr_addr) < WORKING_BASE)
        sustained_writes = sustained_writes + 1;

      // WORKING-SET WRITES
      if (ram_re_wr_en && int'(ram_re_wr_addr) >= WORKING_BASE) begin
        working_seen[0][ram_re_wr_addr] = 1'b1;
        working_value[0][ram_re_wr_addr] = ram_re_wr_data[23:0];
      end
      if (ram_im_wr_en && int'(ram_im_wr_addr) >= WORKING_BASE) begin
        working_seen[1][ram_im_wr_addr] = 1'b1;
        working_value[1][ram_im_wr_addr] = ram_im_wr_data[23:0];
      end

      // PIVOTS
      if (pivot_valid) begin
        s = int'(pivot_tag[8:6]);
        if (!row_active[s] || pivot_tag !== row_tag[s])
          fail($sformatf("pivot with tag %h, subband %0d has row tag %h active %0d", pivot_tag, s, row_tag[s],
                         row_active[s]));
        else if (!pivot_expected[s])
          fail($sformatf("pivot for tag %h, which has no pivot element in this cell", pivot_tag));
        else if (pivot_seen[s])
          fail($sformatf("second pivot for tag %h", pivot_tag));
        else begin
          pivot_seen[s] = 1'b1;
          pivot_cycle[s] = cycle;
          if (pivot_tag[10])
            entry_pivot_cycle[s] = cycle;
          if (pivot_data !== pivot_value[s])
            fail($sformatf("pivot of tag %h: %h, expected %h", pivot_tag, pivot_data, pivot_value[s]));
          // Under contention each pivot element ahead adds a slot, and at three multipliers a half in its second
          // cycle adds one more. There only pivots that left PIVOT_LATENCY cycles after this beat 0 or later count
          // as ahead, because an earlier one issued before this one could. The pivots ahead then go back to back,
          // so this one leaves one slot after the last of them.
          latency = cycle - (beat0_cycle[s] + 1);
          if (contention_check[s] && !latency_check[s]) begin
            ahead = 0;
            last_ahead = 0;
            foreach (pivot_log[n])
              if (pivot_log[n].subband != s && pivot_log[n].cycle > beat0_cycle[s] + AHEAD_FROM
                  && pivot_log[n].beat0 < beat0_cycle[s]) begin
                ahead = ahead + 1;
                if (pivot_log[n].cycle > last_ahead)
                  last_ahead = pivot_log[n].cycle;
              end
            limit = PIVOT_LATENCY + SECOND_CYCLE + PIVOT_SLOT * ahead;
            if (!FULL_RATE && ahead > 0 && last_ahead + PIVOT_SLOT - (beat0_cycle[s] + 1) < limit)
              limit = last_ahead + PIVOT_SLOT - (beat0_cycle[s] + 1);
            if (ahead <= AHEAD_LIMIT) begin
              contention_count = contention_count + 1;
              if (latency > limit)
                fail($sformatf("pivot of tag %h took %0d cycles from beat 0 with %0d pivots of earlier angles ahead",
                               pivot_tag, latency, ahead));
            end
          end
          pivot_log.push_back('{s, cycle, beat0_cycle[s]});
          if (pivot_log.size() > 32)
            void'(pivot_log.pop_front());
          if (latency_check[s]) begin
            latency_count = latency_count + 1;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > PIVOT_LATENCY)
              fail($sformatf("pivot of tag %h took %0d cycles from beat 0, limit %0d", pivot_tag, latency,
                             PIVOT_LATENCY));
          end
        end
      end

      // BEAM OUTPUTS
      if (beam_valid) begin
        s = int'(beam_tag[8:6]);
        if (!row_active[s] || beam_tag !== row_tag[s] || !beam_expected[s])
          fail($sformatf("beam output with tag %h not expected (row tag %h)", beam_tag, row_tag[s]));
        else if (beam_seen[s])
          fail($sformatf("second beam output for tag %h", beam_tag));
        else begin
          beam_seen[s] = 1'b1;
          if (beam_data !== beam_value[s])
            fail($sformatf("beam output of tag %h: %h, expected %h", beam_tag, beam_data, beam_value[s]));
        end
      end

      // ROW DONE
      if (done_valid) begin
        s = int'(done_tag[8:6]);
        accepted = 1'b0;
        if (done_tag[12:11] == 2'(MODE_RESTART)) begin
          if (!restart_active[s] || done_seen[s])
            fail($sformatf("restart done for subband %0d, which has no restart running", s));
          else if (done_tag !== make_tag(MODE_RESTART, 1'b0, 0, s, 0, 0))
            fail($sformatf("restart done tag %h", done_tag));
          else
            accepted = 1'b1;
        end else if (!row_active[s] || done_tag !== row_tag[s])
          fail($sformatf("done with tag %h, subband %0d has row tag %h active %0d", done_tag, s, row_tag[s],
                         row_active[s]));
        else if (done_seen[s])
          fail($sformatf("second done for tag %h", done_tag));
        else
          accepted = 1'b1;
        if (accepted) begin
          done_seen[s] = 1'b1;
          done_cycle[s] = cycle;
          for (int n = 0; n < row_addresses[s].size(); n++) begin
            if (!expect_re_seen[row_addresses[s][n]] || !expect_im_seen[row_addresses[s][n]])
              fail($sformatf("done with tag %h before R word %0d was written (re %0d im %0d)", done_tag,
                             row_addresses[s][n], expect_re_seen[row_addresses[s][n]],
                             expect_im_seen[row_addresses[s][n]]));
            expect_re_valid[row_addresses[s][n]] = 1'b0;
            expect_im_valid[row_addresses[s][n]] = 1'b0;
          end
          row_addresses[s].delete();
        end
      end

      // ECC EVENTS
      for (int part = 0; part < 2; part++) begin
        ecc_corr_count[part] = ecc_corr_count[part] + int'(ecc_corr[part]);
        ecc_uncorr_count[part] = ecc_uncorr_count[part] + int'(ecc_uncorr[part]);
      end
    end else begin
      kind_re = 0;
      kind_im = 0;
      check_reset_outputs("in reset");
    end

    // SRAM MODELS
    u_ram_re.step(ram_re_wr_en, ram_re_wr_addr, ram_re_wr_data, kind_re, ram_re_rd_en, ram_re_rd_addr, judge);
    u_ram_im.step(ram_im_wr_en, ram_im_wr_addr, ram_im_wr_data, kind_im, ram_im_rd_en, ram_im_rd_addr, judge);

    // ANGLE BUS
    // Beat 0 of any waiting angle goes ahead of the remaining beats of others, as the top's bus does.
    angle_valid <= 1'b0;
    chosen = -1;
    if ($urandom_range(99) >= idle_percent) begin
      for (int n = 0; n < SUBBANDS; n++) begin
        s = (n + cycle) % SUBBANDS;
        if (chosen < 0 && angle_queue[s].size() > 0 && angle_queue[s][0].beat == 2'd0)
          chosen = s;
      end
      for (int n = 0; n < SUBBANDS; n++) begin
        s = (n + cycle) % SUBBANDS;
        if (chosen < 0 && angle_queue[s].size() > 0 && !(angle_queue[s][0].beat == 2'd2 && beat2_held[s]))
          chosen = s;
      end
    end
    if (chosen >= 0) begin
      beat = angle_queue[chosen].pop_front();
      angle_valid <= 1'b1;
      angle_beat <= beat.beat;
      angle_tag <= beat.tag;
      angle_data <= beat.data;
      if (beat.beat == 2'd0)
        beat0_cycle[chosen] = cycle;
      if (beat.beat == 2'd1)
        beat1_cycle[chosen] = cycle;
      if (beat.beat == 2'd0 && beat.tag[10])
        entry_beat0_cycle[chosen] = cycle;
    end else if (!hold_idle_inputs) begin
      angle_beat <= 2'($urandom);
      angle_tag <= 13'($urandom);
      angle_data <= {$urandom, $urandom, 8'($urandom)};
    end

    // ELEM WRITES
    // the feed sends a cell at most one elem word in any two consecutive cycles
    elem_valid <= 1'b0;
    if (elem_queue.size() > 0 && $urandom_range(99) >= idle_percent && cycle > last_elem_any + 1) begin
      last_elem_any = cycle;
      elem = elem_queue.pop_front();
      elem_valid <= 1'b1;
      elem_tag <= elem.tag;
      elem_data <= elem.data;
      elem_pending[elem.subband] = elem_pending[elem.subband] - 1;
      last_elem_cycle[elem.subband] = cycle;
    end else if (!hold_idle_inputs) begin
      elem_tag <= 7'($urandom);
      elem_data <= {$urandom, 16'($urandom)};
    end

    // COMMANDS
    cmd_valid <= 1'b0;
    if (command_queue.size() > 0) begin
      command = command_queue.pop_front();
      cmd_valid <= 1'b1;
      cmd_op <= command.op;
      cmd_arg <= command.arg;
    end else if (!hold_idle_inputs) begin
      cmd_op <= 2'($urandom);
      cmd_arg <= 3'($urandom);
    end

    // SCAN PATH IDLE
    if (!hold_idle_inputs)
      scan_in <= 4'($urandom);

    cycle = cycle + 1;
  end

  // PASS SEQUENCING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic load_elems(input int s, input int set, input int mode);
    elem_write_t elem;
    logic [23:0] value_re;
    logic [23:0] value_im;
    for (int q = 0; q < 4; q++) begin
      if (mode == MODE_STEER) begin
        value_re = from_fixed(16'($urandom_range(4095)), 12);
        value_im = neg(from_fixed(16'($urandom_range(4095)), 12));
      end else begin
        value_re = random_value(value_low, value_high);
        value_im = random_value(value_low, value_high);
      end
      x_re[s][set][4 * q + cell_number] = value_re;
      x_im[s][set][4 * q + cell_number] = value_im;
      elem.subband = 3'(s);
      elem.tag = {1'(set), 3'(s), 3'(q)};
      elem.data = {value_im, value_re};
      elem_pending[s] = elem_pending[s] + 1;
      elem_queue.push_back(elem);
    end
  endtask

  task automatic wait_elems(input int s, input int epoch);
    int start;
    start = cycle;
    while (elem_pending[s] > 0 && epoch == reset_epoch) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("elem writes of subband %0d never sent", s));
        finish_run();
      end
    end
  endtask

  // Plans a row and queues its three beats
  function automatic void start_row(input int s, input int mode, input int set, input int i, input int beam,
                                    input logic entry, input logic check_latency);
    angle_t      a;
    angle_beat_t beat;
    a = random_angle(mode);
    row_tag[s] = make_tag(mode, entry, set, s, i, beam);
    plan_row(s, mode, set, i, beam, entry, a);
    pivot_seen[s] = 1'b0;
    beam_seen[s] = 1'b0;
    done_seen[s] = 1'b0;
    latency_check[s] = check_latency && pivot_expected[s];
    contention_check[s] = !entry && pivot_expected[s];
    row_active[s] = 1'b1;
    row_start_cycle[s] = cycle;
    beat.tag = row_tag[s];
    beat.beat = 2'd0;
    beat.data = {a.ls_im, a.ls_re, a.c};
    angle_queue[s].push_back(beat);
    beat.beat = 2'd1;
    beat.data = {a.s_im, a.s_re, a.lc};
    angle_queue[s].push_back(beat);
    beat.beat = 2'd2;
    beat.data = {a.sinv_im, a.sinv_re, a.cinv};
    angle_queue[s].push_back(beat);
  endfunction

  // Waits for the row's done, pivot and beam output, then for the time the top takes to send the next angle. A
  // reset of the cell ends the wait.
  task automatic finish_row(input int s, input int epoch);
    while (epoch == reset_epoch
           && (!done_seen[s] || (pivot_expected[s] && !pivot_seen[s]) || (beam_expected[s] && !beam_seen[s]))) begin
      @(posedge clk);
      if (cycle - row_start_cycle[s] > WAIT_LIMIT) begin
        fail($sformatf("row tag %h: done %0d pivot %0d/%0d beam %0d/%0d after %0d cycles", row_tag[s],
                       done_seen[s], pivot_seen[s], pivot_expected[s], beam_seen[s], beam_expected[s], WAIT_LIMIT));
        finish_run();
      end
    end
    if (epoch != reset_epoch)
      return;
    // a few quiet cycles let a late second pivot, beam or done show as an error
    wait_cycles(2);
    row_active[s] = 1'b0;
    // The top sends the next angle after all cells are done, and no earlier than the vectorize cell and the
    // angle bus can form it from this pivot. The cell's next input register is at least two cycles after done.
    wait_until_cycle(done_cycle[s] + 1 + $urandom_range(idle_percent > 0 ? 6 : 0, 0));
    if (pivot_expected[s])
      wait_until_cycle(pivot_cycle[s] + PIVOT_TO_BEAT - 1);
  endtask

  task automatic run_row(input int s, input int mode, input int set, input int i, input int beam, input logic entry,
                         input logic check_latency);
    int epoch;
    epoch = reset_epoch;
    start_row(s, mode, set, i, beam, entry, check_latency);
    finish_row(s, epoch);
  endtask

  task automatic run_pass(input int s, input int mode, input int set, input int first_row, input int beam,
                          input logic preloaded, input logic check_latency);
    int epoch;
    epoch = reset_epoch;
    if (mode == MODE_UPDATE || mode == MODE_STEER) begin
      if (!preloaded)
        load_elems(s, set, mode);
      wait_elems(s, epoch);
      // the pass starts a cycle after the last elem write, with its entry pivot at the vectorize cell
      wait_until_cycle(last_elem_cycle[s] + (check_latency ? PIVOT_TO_BEAT : 1 + $urandom_range(6)));
    end
    // the entry row's figures hold from its beat 0 arriving a few cycles after the previous pass's last done
    if (check_latency)
      wait_until_cycle(done_cycle[s] + ENTRY_AFTER_DONE - 1);
    // the first element's operands are in place for every row but an entry row other than the expected one
    for (int i = first_row; i < 16 && epoch == reset_epoch; i++)
      run_row(s, mode, set, i, beam, i == first_row, check_latency && (i != first_row || i == expected_entry[s]));
    if (epoch == reset_epoch)
      expected_entry[s] = mode == MODE_UNIT ? (first_row + 1) % 16 : 0;
  endtask

  // Expected writes of a restart, queued with its command.
  function automatic void send_restart(input int s);
    command_t command;
    restart_active[s] = 1'b1;
    done_seen[s] = 1'b0;
    row_addresses[s].delete();
    last_order[0][s] = -1;
    last_order[1][s] = -1;
    expected_entry[s] = -1;
    foreach (entry_rows[n]) begin
      r_re[s][entry_rows[n]][entry_columns[n]] = FP_ZERO;
      r_im[s][entry_rows[n]][entry_columns[n]] = FP_ZERO;
      expect_write(s, entry_address(s, entry_rows[n], entry_columns[n]), FP_ZERO, FP_ZERO);
    end
    command.op = 2'd1;
    command.arg = 3'(s);
    command_queue.push_back(command);
  endfunction

  function automatic void check_restarted(input int s);
    int address;
    foreach (entry_rows[n]) begin
      address = entry_address(s, entry_rows[n], entry_columns[n]);
      if (u_ram_re.value(address) !== FP_ZERO || u_ram_im.value(address) !== FP_ZERO)
        fail($sformatf("R word %0d of subband %0d not zero after restart", address, s));
    end
  endfunction

  task automatic wait_restart(input int s, input int start, input int epoch);
    while (!done_seen[s] && epoch == reset_epoch) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("restart of subband %0d never reported done", s));
        finish_run();
      end
    end
  endtask

  task automatic run_restart(input int s);
    int epoch;
    epoch = reset_epoch;
    send_restart(s);
    wait_restart(s, cycle, epoch);
    if (epoch != reset_epoch)
      return;
    wait_cycles(2);
    restart_active[s] = 1'b0;
    check_restarted(s);
  endtask

  // Restarts of all subbands sent in consecutive cycles, as the top does after a core reset.
  task automatic restart_together();
    int start;
    int epoch;
    epoch = reset_epoch;
    for (int s = 0; s < SUBBANDS; s++)
      send_restart(s);
    start = cycle;
    for (int s = 0; s < SUBBANDS; s++)
      wait_restart(s, start, epoch);
    if (epoch != reset_epoch)
      return;
    wait_cycles(2);
    for (int s = 0; s < SUBBANDS; s++) begin
      restart_active[s] = 1'b0;
      check_restarted(s);
    end
  endtask

  // TEST PHASES
  task automatic restart_all();
    for (int s = 0; s < SUBBANDS; s++)
      run_restart(s);
  endtask

  // One subband alone: every pivot of this cell_number within the specification's latency.
  task automatic phase_latency();
    int saved_idle;
    saved_idle = idle_percent;
    idle_percent = 0;
    run_pass(0, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b1);
    run_pass(0, MODE_UPDATE, 1, 0, 0, 1'b0, 1'b1);
    run_pass(0, MODE_STEER, 0, 0, cell_number, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++)
      run_pass(0, MODE_UNIT, 0, k, 0, 1'b0, 1'b1);
    run_pass(0, MODE_UNIT, 0, 9, 0, 1'b0, 1'b1);
    run_pass(0, MODE_UNIT, 0, 15, 0, 1'b0, 1'b1);
    run_pass(0, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b1);
    idle_percent = saved_idle;
    if (latency_count == 0)
      fail("no pivot latency was measured");
  endtask

  // Script of one subband in the mixed phase: updates on alternating sets, a flush, a restart.
  task automatic subband_script(input int s, input int updates);
    int set;
    wait_cycles($urandom_range(60));
    set = 0;
    for (int n = 0; n < updates; n++) begin
      run_pass(s, MODE_UPDATE, set, 0, 0, 1'b0, 1'b0);
      set = 1 - set;
    end
    // frozen passes run on set 1 where set 0 holds a parked snapshot
    for (int b = 0; b < 4; b++)
      run_pass(s, MODE_STEER, s % 2, 0, b, 1'b0, 1'b0);
    for (int k = 0; k < 16; k++)
      if (k % 3 == s % 3 || k == 15)
        run_pass(s, MODE_UNIT, s % 2, k, 0, 1'b0, 1'b0);
    run_pass(s, MODE_UPDATE, set, 0, 0, 1'b0, 1'b0);
    if (s % 2 == 1) begin
      run_restart(s);
      run_pass(s, MODE_STEER, 0, 0, cell_number, 1'b0, 1'b0);
      run_pass(s, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
    end
  endtask

  int scripts_running;

  task automatic phase_mixed(input int updates);
    scripts_running = SUBBANDS;
    for (int s = 0; s < SUBBANDS; s++) begin
      fork
        automatic int subband = s;
        begin
          subband_script(subband, updates);
          scripts_running = scripts_running - 1;
        end
      join_none
    end
    while (scripts_running > 0)
      @(posedge clk);
  endtask

  // Errors placed in the model's words and by inject commands, then read by updates.
  task automatic phase_ecc();
    int address;
    int bit_one;
    int bit_two;
    int corr_expected [2];
    int uncorr_expected [2];
    int unwritten [2];
    command_t command;

    // single errors at every bit position, each in its own R word of subband 2, both SRAMs
    bit_one = 0;
    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 20; j++)
        if (owned(j) && bit_one < 30) begin
          if (bit_one % 2 == 0)
            u_ram_re.flip(entry_address(2, i, j), 32'd1 << bit_one, 1);
          else
            u_ram_im.flip(entry_address(2, i, j), 32'd1 << bit_one, 1);
          bit_one = bit_one + 1;
        end
    run_pass(2, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);

    // double errors in subband 3, used as read
    for (int i = 0; i < 8; i++) begin
      bit_one = $urandom_range(23);
      bit_two = (bit_one + 1 + $urandom_range(28)) % 30;
      address = entry_address(3, i, 16 + cell_number);
      u_ram_re.flip(address, (32'd1 << bit_one) | (32'd1 << bit_two), 2);
      r_re[3][i][16 + cell_number] = u_ram_re.value(address);
    end
    run_pass(3, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);

    // inject commands: the next R write of the chosen SRAM carries the flip
    for (int n = 0; n < 4; n++) begin
      inject_pending[n % 2] = n < 2 ? 1 : 2;
      command.op = n < 2 ? 2'd2 : 2'd3;
      command.arg = 3'(n % 2);
      command_queue.push_back(command);
      wait_cycles(8);
      run_pass(4, MODE_UPDATE, n % 2, 0, 0, 1'b0, 1'b0);
      if (inject_pending[n % 2] != 0)
        fail($sformatf("inject command %0d flipped no R write", n));
      run_pass(4, MODE_UPDATE, 1 - n % 2, 0, 0, 1'b0, 1'b0);
    end
    wait_cycles(40);

    corr_expected[0] = u_ram_re.single_reads;
    corr_expected[1] = u_ram_im.single_reads;
    uncorr_expected[0] = u_ram_re.double_reads;
    uncorr_expected[1] = u_ram_im.double_reads;
    // reads of never-written words may decode either way, so they widen the allowed count
    unwritten[0] = u_ram_re.unwritten_reads;
    unwritten[1] = u_ram_im.unwritten_reads;
    for (int part = 0; part < 2; part++) begin
      $display("ecc %s: corrected %0d for %0d reads of single errors, uncorrectable %0d for %0d of double errors",
               part == 1 ? "im" : "re", ecc_corr_count[part], corr_expected[part], ecc_uncorr_count[part],
               uncorr_expected[part]);
      if (corr_expected[part] == 0 || uncorr_expected[0] == 0)
        fail("bench: no single or double error was read");
      if (ecc_corr_count[part] < corr_expected[part] || ecc_corr_count[part] > corr_expected[part] + unwritten[part])
        fail($sformatf("%s corrected count %0d, expected %0d", part == 1 ? "im" : "re", ecc_corr_count[part],
                       corr_expected[part]));
      if (ecc_uncorr_count[part] < uncorr_expected[part]
          || ecc_uncorr_count[part] > uncorr_expected[part] + unwritten[part])
        fail($sformatf("%s uncorrectable count %0d, expected %0d", part == 1 ? "im" : "re", ecc_uncorr_count[part],
                       uncorr_expected[part]));
    end
  endtask

  // Delays and pairs of subbands of the arbitration test. The loops have bounds that are not constants, so that
  // the simulator's compiler does not unroll them with the passes inside.
  int arbitration_delays;
  int arbitration_first [$];
  int arbitration_second [$];

  // Two pivot elements ready in one cycle. After a restart the r of row 0 is read only once the restart is done,
  // so an update that starts at once keeps its pivot element waiting for a few cycles. An update of another
  // subband, sent a few cycles later with its operands in place, then meets it for some delay. When both are
  // ready in one cycle the older angle goes first, and the other pivot takes one pivot slot more than its
  // latency alone: 8 cycles, or 11 at three multipliers. There it may take 10 with none ahead, when another half
  // was in its second cycle, and 12 when that held back the first pivot. Only cell 1 has a pivot element in row 0.
  task automatic arbitrate(input int first, input int second);
    int   met;
    int   set;
    int   epoch;
    int   released;
    logic restarted;
    int   second_latency;
    run_pass(first, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
    run_pass(second, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
    met = 0;
    for (int delay = 1; delay <= arbitration_delays; delay++) begin
      set = delay % 2;
      load_elems(first, set, MODE_UPDATE);
      load_elems(second, set, MODE_UPDATE);
      wait_elems(first, reset_epoch);
      wait_elems(second, reset_epoch);
      wait_cycles(20);
      restarted = 1'b0;
      epoch = reset_epoch;
      fork
        begin
          send_restart(first);
          wait_restart(first, cycle, epoch);
          restart_active[first] = 1'b0;
          released = cycle;
          restarted = 1'b1;
          run_pass(first, MODE_UPDATE, set, 0, 0, 1'b1, 1'b0);
        end
        begin
          while (!restarted)
            @(posedge clk);
          wait_until_cycle(released + delay);
          run_pass(second, MODE_UPDATE, set, 0, 0, 1'b1, 1'b0);
        end
      join
      second_latency = entry_pivot_cycle[second] - (entry_beat0_cycle[second] + 1);
      $display("arbitration, delay %0d: row 0 pivots of subband %0d at cycle %0d and %0d at %0d, %0d after its beat 0",
               delay, first, entry_pivot_cycle[first], second, entry_pivot_cycle[second], second_latency);
      if (second_latency > PIVOT_LATENCY + SECOND_CYCLE + PIVOT_SLOT)
        fail($sformatf("delay %0d: pivot of subband %0d took %0d cycles from beat 0", delay, second, second_latency));
      else if (second_latency > PIVOT_LATENCY + SECOND_CYCLE) begin
        if (entry_pivot_cycle[first] != entry_pivot_cycle[second] - PIVOT_SLOT)
          fail($sformatf("delay %0d: pivot of subband %0d took %0d cycles, but no pivot element went %s ahead",
                         delay, second, second_latency, FULL_RATE ? "one cycle" : "two cycles"));
        else
          met = met + 1;
      end
    end
    $display("arbitration: subbands %0d and %0d had two pivot elements meet at %0d of %0d delays", first, second, met,
             arbitration_delays);
    if (met == 0)
      fail($sformatf("bench: no delay made the pivot elements of subbands %0d and %0d meet", first, second));
  endtask

  // Values near the top of the range, so that products and sums saturate, and then passes through the results.
  task automatic phase_range();
    int saved_idle;
    saved_idle = idle_percent;
    idle_percent = 0;
    value_low = 118;
    value_high = 127;
    angle_high = 66;
    fork
      run_pass(0, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
      run_pass(5, MODE_UPDATE, 1, 0, 0, 1'b0, 1'b0);
    join
    run_pass(0, MODE_UPDATE, 1, 0, 0, 1'b0, 1'b0);
    run_pass(0, MODE_STEER, 0, 0, cell_number, 1'b0, 1'b0);
    run_pass(0, MODE_UNIT, 0, 3, 0, 1'b0, 1'b0);
    run_pass(5, MODE_UNIT, 0, 0, 0, 1'b0, 1'b0);
    value_low = 52;
    value_high = 62;
    angle_high = 62;
    idle_percent = saved_idle;
    $display("range: %0d R writes saturated", saturated_writes);
    if (saturated_writes == 0)
      fail("bench: no R write saturated in the range test");
  endtask

  // One subband of the sustained run: updates back to back, with the next snapshot written into the other
  // working set while the present update runs, as the top's scheduler keeps every subband.
  task automatic sustained_script(input int s, input int updates);
    int set;
    int epoch;
    epoch = reset_epoch;
    set = 0;
    load_elems(s, set, MODE_UPDATE);
    for (int n = 0; n < updates && epoch == reset_epoch; n++) begin
      wait_elems(s, epoch);
      wait_until_cycle(last_elem_cycle[s] + 1);
      for (int i = 0; i < 16 && epoch == reset_epoch; i++) begin
        run_row(s, MODE_UPDATE, set, i, 0, i == 0, 1'b0);
        if (i == 0 && n + 1 < updates)
          load_elems(s, 1 - set, MODE_UPDATE);
      end
      set = 1 - set;
      sustained_updates[s] = sustained_updates[s] + 1;
      sustained_mark(updates);
    end
  endtask

  // The window opens when every subband has finished its first update and closes when the first subband has
  // finished its last, so all eight compete for the multipliers throughout.
  function automatic void sustained_mark(input int updates);
    int fewest;
    int most;
    fewest = updates;
    most = 0;
    foreach (sustained_updates[s]) begin
      if (sustained_updates[s] < fewest)
        fewest = sustained_updates[s];
      if (sustained_updates[s] > most)
        most = sustained_updates[s];
    end
    if (fewest >= 1 && sustained_from_cycle < 0) begin
      sustained_from_cycle = cycle;
      sustained_from_ns = $realtime;
      sustained_writes = 0;
      sustained_window = 1'b1;
    end
    if (most == updates && sustained_window) begin
      sustained_to_cycle = cycle;
      sustained_to_ns = $realtime;
      sustained_window = 1'b0;
    end
  endfunction

  // Every subband updated back to back. Each element writes one R word, so the R writes in the window count the
  // elements. The specification's round of eight updates in 900 cycles, or 1,800 at three multipliers, sets the
  // least rate of this cell.
  task automatic phase_sustained(input int updates);
    int  entries;
    int  cycles;
    real rate;
    real least_rate;
    real round_cycles;
    idle_percent = 0;
    // This run gives the partition's power, so its idle buses hold their last beat as the top's bus registers
    // do. Random bits there would switch the input registers in every cycle.
    hold_idle_inputs = 1'b1;
    sustained_from_cycle = -1;
    sustained_to_cycle = -1;
    sustained_window = 1'b0;
    scripts_running = SUBBANDS;
    for (int s = 0; s < SUBBANDS; s++) begin
      sustained_updates[s] = 0;
      fork
        automatic int subband = s;
        begin
          sustained_script(subband, updates);
          scripts_running = scripts_running - 1;
        end
      join_none
    end
    while (scripts_running > 0)
      @(posedge clk);

    entries = SUBBANDS * entry_count();
    cycles = sustained_to_cycle - sustained_from_cycle;
    if (sustained_from_cycle < 0 || sustained_to_cycle < 0 || cycles < 2 * ROUND_LIMIT) begin
      fail($sformatf("bench: sustained window from cycle %0d to %0d is under two rounds", sustained_from_cycle,
                     sustained_to_cycle));
      return;
    end
    rate = real'(sustained_writes) / real'(cycles);
    least_rate = real'(entries) / real'(ROUND_LIMIT);
    round_cycles = real'(entries) / rate;
    $display("sustained: %0d elements in %0d cycles (%0.0f to %0.0f ns), %0.4f per cycle, one every %0.3f cycles",
             sustained_writes, cycles, sustained_from_ns, sustained_to_ns, rate, 1.0 / rate);
    $display("sustained: %0d elements a round at this rate take %0.1f cycles, at most %0d (%0.4f per cycle)",
             entries, round_cycles, ROUND_LIMIT, least_rate);
    $display("FIGURE round_cycles %0d", $rtoi(round_cycles + 0.5));
    $display("FIGURE sustained_from_ns %0d", $rtoi(sustained_from_ns));
    $display("FIGURE sustained_to_ns %0d", $rtoi(sustained_to_ns));
    if (rate < least_rate)
      fail($sformatf("sustained rate %0.4f elements per cycle, below the %0.4f of a %0d-cycle round", rate,
                     least_rate, ROUND_LIMIT));
  endtask

  task automatic phase_arbitration();
    if (cell_number != 1) begin
      fail("bench: the arbitration test needs +cell=1, the owner of the pivot element of row 0");
      return;
    end
    idle_percent = 0;
    // pairs of subbands in both orders of their numbers
    foreach (arbitration_first[n])
      arbitrate(arbitration_first[n], arbitration_second[n]);
  endtask

  // Beat 2 of every row comes late. The x' half of an element needs beat 0 and the r' half beat 1, and only the
  // beam column needs beat 2 as well, so each row's beat 2 is held back until the channel columns have written
  // back. A steer pass for another cell's beam leaves a row with channel columns alone, whose done must come before
  // beat 2 too. Nothing of the beam column may leave before it.
  function automatic int working_address(input int s, input int set, input int q);
    return WORKING_BASE + (2 * s + set) * 5 + q;
  endfunction

  function automatic void forget_working(input int s, input int set);
    for (int q = 0; q < 5; q++) begin
      working_seen[0][working_address(s, set, q)] = 1'b0;
      working_seen[1][working_address(s, set, q)] = 1'b0;
    end
  endfunction

  // Write-backs of the row's channel columns not yet seen
  function automatic string channels_missing(input int s, input int mode, input int set, input int i);
    string missing;
    int    address;
    missing = "";
    for (int j = i + 1; j < 16; j++) begin
      if (!owned(j))
        continue;
      address = working_address(s, set, j / 4);
      if (!working_seen[0][address] || !working_seen[1][address])
        missing = {missing, $sformatf(" x'%0d", j)};
      address = entry_address(s, i, j);
      if (mode == MODE_UPDATE && (!expect_re_seen[address] || !expect_im_seen[address]))
        missing = {missing, $sformatf(" r'%0d", j)};
    end
    return missing;
  endfunction

  function automatic void check_channels(input int s, input int set, input int i);
    int address;
    for (int j = i + 1; j < 16; j++) begin
      if (!owned(j))
        continue;
      address = working_address(s, set, j / 4);
      if (!working_seen[0][address] || !working_seen[1][address])
        continue;
      if (working_value[0][address] !== x_re[s][set][j] || working_value[1][address] !== x_im[s][set][j])
        fail($sformatf("row tag %h: x' of column %0d written as %h %h, expected %h %h", row_tag[s], j,
                       working_value[1][address], working_value[0][address], x_im[s][set][j], x_re[s][set][j]));
    end
  endfunction

  // The cell's first element of the row is a channel element other than the pivot element
  function automatic logic first_not_pivot(input int i);
    for (int j = i + 1; j < 16; j++)
      if (owned(j))
        return j != i + 1;
    return 1'b0;
  endfunction

  task automatic late_row(input int s, input int mode, input int set, input int i, input int beam, input logic entry);
    int    epoch;
    int    waited;
    int    address;
    logic  beam_element;
    string missing;
    epoch = reset_epoch;
    beam_element = mode != MODE_STEER || beam == cell_number;
    // a row done without beat 2 may still have it queued, and it goes before the next row
    while (angle_queue[s].size() > 0)
      @(posedge clk);
    forget_working(s, set);
    beat2_held[s] = 1'b1;
    beat1_cycle[s] = -1;
    start_row(s, mode, set, i, beam, entry, 1'b0);
    while (beat1_cycle[s] < 0 && epoch == reset_epoch)
      @(posedge clk);
    if (epoch != reset_epoch)
      return;

    missing = channels_missing(s, mode, set, i);
    while ((missing != "" || (!beam_element && !done_seen[s])) && cycle - beat1_cycle[s] <= LATE_LIMIT) begin
      @(posedge clk);
      missing = channels_missing(s, mode, set, i);
    end
    waited = cycle - beat1_cycle[s];
    late_rows = late_rows + 1;
    if (missing != "")
      fail($sformatf("row tag %h: write-backs%s not out %0d cycles after beat 1, with beat 2 held back", row_tag[s],
                     missing, waited));
    else if (!beam_element && !done_seen[s])
      fail($sformatf("row tag %h has channel columns alone, but no done %0d cycles after beat 1, with beat 2 held back",
                     row_tag[s], waited));
    else begin
      if (waited > late_wait_max)
        late_wait_max = waited;
      if (!beam_element) begin
        late_rows_done = late_rows_done + 1;
        if (first_not_pivot(i))
          late_rows_first = late_rows_first + 1;
      end
    end

    wait_cycles($urandom_range(4));
    if (beam_element) begin
      address = working_address(s, set, 4);
      if (working_seen[0][address] || working_seen[1][address])
        fail($sformatf("row tag %h: x' of the beam column written before beat 2", row_tag[s]));
      address = entry_address(s, i, 16 + cell_number);
      if (mode != MODE_UNIT && (expect_re_seen[address] || expect_im_seen[address]))
        fail($sformatf("row tag %h: r' of the beam column written before beat 2", row_tag[s]));
      if (done_seen[s])
        fail($sformatf("row tag %h: done before beat 2, with the beam column still to run", row_tag[s]));
    end
    check_channels(s, set, i);
    beat2_held[s] = 1'b0;
    finish_row(s, epoch);
  endtask

  task automatic late_pass(input int s, input int mode, input int set, input int first_row, input int beam);
    int   epoch;
    int   start;
    int   address;
    logic landed;
    epoch = reset_epoch;
    if (mode == MODE_UPDATE || mode == MODE_STEER) begin
      forget_working(s, set);
      load_elems(s, set, mode);
      wait_elems(s, epoch);
      // every elem word is in the working set before the pass starts, so that none is taken for a write-back
      start = cycle;
      landed = 1'b0;
      while (!landed && epoch == reset_epoch) begin
        @(posedge clk);
        landed = 1'b1;
        for (int q = 0; q < 4; q++) begin
          address = working_address(s, set, q);
          landed = landed && working_seen[0][address] && working_seen[1][address];
        end
        if (cycle - start > LATE_LIMIT) begin
          fail($sformatf("elem words of subband %0d, set %0d not written after %0d cycles", s, set, LATE_LIMIT));
          finish_run();
        end
      end
      for (int q = 0; q < 4; q++) begin
        address = working_address(s, set, q);
        if (working_value[0][address] !== x_re[s][set][4 * q + cell_number]
            || working_value[1][address] !== x_im[s][set][4 * q + cell_number])
          fail($sformatf("elem word %0d of subband %0d, set %0d written as %h %h", q, s, set,
                         working_value[1][address], working_value[0][address]));
      end
      wait_until_cycle(last_elem_cycle[s] + 1 + $urandom_range(6));
    end
    for (int i = first_row; i < 16 && epoch == reset_epoch; i++)
      late_row(s, mode, set, i, beam, i == first_row);
    if (epoch == reset_epoch)
      expected_entry[s] = mode == MODE_UNIT ? (first_row + 1) % 16 : 0;
  endtask

  task automatic late_script(input int s);
    int set;
    int other_beam;
    set = s % 2;
    other_beam = (cell_number + 1 + s % 3) % 4;
    wait_cycles($urandom_range(40));
    late_pass(s, MODE_UPDATE, set, 0, 0);
    late_pass(s, MODE_STEER, set, 0, other_beam);
    late_pass(s, MODE_UNIT, set, s % 5, 0);
    late_pass(s, MODE_STEER, set, 0, cell_number);
    late_pass(s, MODE_UPDATE, 1 - set, 0, 0);
  endtask

  task automatic phase_late_beat();
    late_rows = 0;
    late_rows_done = 0;
    late_rows_first = 0;
    late_wait_max = 0;
    scripts_running = SUBBANDS;
    for (int s = 0; s < SUBBANDS; s++) begin
      fork
        automatic int subband = s;
        begin
          late_script(subband);
          scripts_running = scripts_running - 1;
        end
      join_none
    end
    while (scripts_running > 0)
      @(posedge clk);
    $display("late beat 2: %0d rows, channel write-backs out by %0d cycles after beat 1", late_rows, late_wait_max);
    $display("late beat 2: %0d rows of channel columns alone done before beat 2, %0d of them with a first element %s",
             late_rows_done, late_rows_first, "other than the pivot element");
    if (late_rows_first == 0)
      fail("bench: no row of channel columns alone had a first element other than the pivot element");
  endtask

  // A point between clock edges, never on one, where the bench's checks would race the cell's reset
  task automatic reset_offset();
    #(period_ns * (0.1 + 0.1 * $urandom_range(3) + 0.5 * $urandom_range(1)));
  endtask

  // Outputs of the cell after a reset that asserts between clock edges, and the bench's own state cleared with it.
  task automatic reset_cell(input int hold, input string why);
    rst_n = 1'b0;
    reset_asserted_here = 1'b1;
    reset_epoch = reset_epoch + 1;
    $display("reset asserted %s, cycle %0d", why, cycle);
    #(period_ns / 8.0);
    check_reset_outputs($sformatf("reset asserted %s", why));
    for (int s = 0; s < SUBBANDS; s++) begin
      angle_queue[s].delete();
      row_addresses[s].delete();
      row_active[s] = 1'b0;
      restart_active[s] = 1'b0;
      elem_pending[s] = 0;
      expected_entry[s] = -1;
      latency_check[s] = 1'b0;
      contention_check[s] = 1'b0;
    end
    for (int a = 0; a < 512; a++) begin
      expect_re_valid[a] = 1'b0;
      expect_im_valid[a] = 1'b0;
    end
    elem_queue.delete();
    command_queue.delete();
    pivot_log.delete();
    inject_pending[0] = 0;
    inject_pending[1] = 0;
    repeat (hold) @(posedge clk);
    // the top's synchronizer releases the reset just after a clock edge
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reset_asserted_here = 1'b0;
    resets_done = resets_done + 1;
  endtask

  // After a reset every subband is restarted, the first restart command in the first cycle out of reset, and
  // a few passes show the cell working again.
  task automatic recover(input int s);
    restart_together();
    fork
      begin
        run_pass(s, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
        run_pass(s, MODE_STEER, 1, 0, cell_number, 1'b0, 1'b0);
        run_pass(s, MODE_UNIT, 1, 14, 0, 1'b0, 1'b0);
      end
      run_pass((s + 3) % SUBBANDS, MODE_UPDATE, 1, 0, 0, 1'b0, 1'b0);
    join
  endtask

  // Resets in mid-traffic: on an uncorrectable-error pulse, at a random point of updates on four subbands, and
  // while restarts are writing.
  task automatic phase_reset();
    int address;
    int bit_one;
    int bit_two;
    int start;
    logic pulse;

    // double errors in subband 5, used as read
    for (int i = 0; i < 8; i++) begin
      bit_one = $urandom_range(23);
      bit_two = (bit_one + 1 + $urandom_range(28)) % 30;
      address = entry_address(5, i, 16 + cell_number);
      if (i % 2 == 0) begin
        u_ram_re.flip(address, (32'd1 << bit_one) | (32'd1 << bit_two), 2);
        r_re[5][i][16 + cell_number] = u_ram_re.value(address);
      end else begin
        u_ram_im.flip(address, (32'd1 << bit_one) | (32'd1 << bit_two), 2);
        r_im[5][i][16 + cell_number] = u_ram_im.value(address);
      end
    end
    fork
      run_pass(5, MODE_UPDATE, 0, 0, 0, 1'b0, 1'b0);
    join_none
    start = cycle;
    pulse = 1'b0;
    while (!pulse) begin
      @(posedge clk);
      #(period_ns / 4.0);
      pulse = ecc_uncorr != 2'b00;
      if (cycle - start > WAIT_LIMIT) begin
        fail("bench: no uncorrectable-error pulse to reset on");
        finish_run();
      end
    end
    reset_cell(5, "during an uncorrectable-error pulse");
    recover(5);

    // updates of four subbands, reset at a random point
    for (int s = 0; s < 4; s++) begin
      fork
        automatic int subband = 2 * s;
        run_pass(subband, MODE_UPDATE, s % 2, 0, 0, 1'b0, 1'b0);
      join_none
    end
    wait_cycles(20 + $urandom_range(200));
    reset_offset();
    reset_cell(8, "during updates");
    recover(1);

    // restarts writing
    for (int s = 0; s < SUBBANDS; s++)
      send_restart(s);
    wait_cycles(5 + $urandom_range(150));
    reset_offset();
    reset_cell(5, "during restarts");
    recover(6);
    if (resets_done != 3)
      fail($sformatf("bench: %0d of 3 resets made", resets_done));
  endtask

  task automatic finish_run();
    $display("reads of unwritten words: re %0d im %0d; read and write of one word in a cycle: re %0d im %0d",
             u_ram_re.unwritten_reads, u_ram_im.unwritten_reads, u_ram_re.collisions, u_ram_im.collisions);
    if (u_ram_re.collisions + u_ram_im.collisions != 0)
      fail("a read met a write of the same SRAM word in one cycle");
    if (latency_count > 0) begin
      $display("pivot latency checked on %0d pivots alone and %0d under contention", latency_count,
               contention_count);
      $display("FIGURE pivot_latency %0d", latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("cell=%d", cell_number))
      cell_number = 3;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("idle=%d", idle_percent))
      idle_percent = 20;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    timeout_us = 2000;
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    latency_max = 0;
    latency_count = 0;
    contention_count = 0;
    last_elem_any = -2;
    reset_epoch = 0;
    value_low = 52;
    value_high = 62;
    angle_high = 62;
    saturated_writes = 0;
    arbitration_delays = 8;
    arbitration_first = '{2, 7, 4};
    arbitration_second = '{6, 0, 3};
    resets_done = 0;
    hold_idle_inputs = 1'b0;
    sustained_window = 1'b0;
    sustained_writes = 0;
    reset_edges = 0;
    reset_asserted_here = 1'b0;
    for (int s = 0; s < SUBBANDS; s++) begin
      row_active[s] = 1'b0;
      restart_active[s] = 1'b0;
      elem_pending[s] = 0;
      last_elem_cycle[s] = 0;
      expected_entry[s] = -1;
      last_order[0][s] = -1;
      last_order[1][s] = -1;
      latency_check[s] = 1'b0;
      contention_check[s] = 1'b0;
      done_cycle[s] = 0;
      pivot_cycle[s] = 0;
      beat0_cycle[s] = 0;
      row_start_cycle[s] = 0;
      entry_beat0_cycle[s] = 0;
      entry_pivot_cycle[s] = 0;
      beat2_held[s] = 1'b0;
      beat1_cycle[s] = 0;
    end
    for (int a = 0; a < 512; a++) begin
      expect_re_valid[a] = 1'b0;
      expect_im_valid[a] = 1'b0;
      expect_re_seen[a] = 1'b0;
      expect_im_seen[a] = 1'b0;
      working_seen[0][a] = 1'b0;
      working_seen[1][a] = 1'b0;
    end
    inject_pending[0] = 0;
    inject_pending[1] = 0;
    ecc_corr_count[0] = 0;
    ecc_corr_count[1] = 0;
    ecc_uncorr_count[0] = 0;
    ecc_uncorr_count[1] = 0;
    u_ram_re.clear(seed * 3 + 1);
    u_ram_im.clear(seed * 5 + 2);

    clk = 1'b0;
    rst_n = 1'b0;
    rst_n_before = 1'b0;
    cell_index = 2'(cell_number);
    angle_valid = 1'b0;
    angle_beat = 2'd0;
    angle_tag = 13'd0;
    angle_data = 72'd0;
    elem_valid = 1'b0;
    elem_tag = 7'd0;
    elem_data = 48'd0;
    cmd_valid = 1'b0;
    cmd_op = 2'd0;
    cmd_arg = 3'd0;
    scan_in = 4'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 20; j++)
        if (owned(j)) begin
          entry_rows.push_back(i);
          entry_columns.push_back(j);
        end
    if (entry_rows.size() != entry_count())
      fail($sformatf("bench: %0d R entries for cell %0d", entry_rows.size(), cell_number));

    if (!check_arithmetic())
      finish_run();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", timeout_us));
        finish_run();
      end
    join_none

    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    $display("cell %0d, %0d multipliers, test %s, seed %0d", cell_number, MULTIPLIERS, test, seed);
    if (MULTIPLIERS < 3 || MULTIPLIERS > 6)
      fail($sformatf("bench: %0d multipliers, outside the accepted 3 to 6", MULTIPLIERS));
`ifndef ROTATE_CELL_MULTIPLIERS
    if (MULTIPLIERS != 6)
      fail($sformatf("bench: figures for %0d multipliers, but the cell is built with 6", MULTIPLIERS));
`endif
    restart_all();
    if (test == "all" || test == "latency")
      phase_latency();
    if (test == "all" || test == "mixed")
      phase_mixed(6);
    if (test == "all" || test == "ecc")
      phase_ecc();
    if (test == "arbitration")
      phase_arbitration();
    if (test == "all" || test == "range")
      phase_range();
    if (test == "all" || test == "reset")
      phase_reset();
    if (test == "sustained")
      phase_sustained(10);
    if (test == "late_beat")
      phase_late_beat();
    wait_cycles(20);
    $display("cycles %0d, SRAM writes re %0d im %0d", cycle, u_ram_re.writes, u_ram_im.writes);
    finish_run();
  end

  // OWN ARITHMETIC AGAINST THE REFERENCE MODEL
  logic [99:0] operator_cases [8000];

  function automatic logic check_arithmetic();
    logic [23:0] result;
    int wrong;
    for (int n = 0; n < 8000; n++)
      operator_cases[n] = 100'd0;
    $readmemh("tests/cases/rotate/fp24_ops.hex", operator_cases);
    wrong = 0;
    for (int n = 0; n < 8000; n++) begin
      if (operator_cases[n][99:96] == 4'd1)
        result = mul(operator_cases[n][95:72], operator_cases[n][71:48]);
      else if (operator_cases[n][99:96] == 4'd2)
        result = sum3(operator_cases[n][95:72], operator_cases[n][71:48], operator_cases[n][47:24]);
      else begin
        fail($sformatf("operator case %0d missing from tests/cases/rotate/fp24_ops.hex", n));
        return 1'b0;
      end
      if (result !== operator_cases[n][23:0])
        wrong = wrong + 1;
    end
    if (wrong != 0)
      fail($sformatf("bench arithmetic differs from the reference model in %0d of 8000 cases", wrong));
    return wrong == 0;
  endfunction

endmodule
