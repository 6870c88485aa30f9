`timescale 1ns/1ps
module vectorize_tb;
  import bench_fp24_pkg::*;

  localparam int SUBBANDS = 8;
  localparam int CELLS = 4;
  localparam int BOUND = 28;
  localparam int PIVOT_LATENCY = 7;       // beat 0 in the cell's input register to its pivot on the port
  localparam int VECTORIZE_CYCLES = 10;   // pivot input register to angle register
  localparam int ANGLE_AFTER_PIVOT = 1 + VECTORIZE_CYCLES;  // pivot at the port to angle register
  localparam int READ_CYCLES = 6;         // an element's SRAM read, as a first element without its operands
  localparam int WRITE_CYCLES = PIVOT_LATENCY;  // multiplier slot to write-back, as for the pivot element
  localparam int WHEEL = 4096;
  localparam logic [23:0] LAMBDA = 24'h3EFAE1;      // 0.99
  localparam logic [23:0] LAMBDA_INV = 24'h3F0296;  // 1/0.99
  localparam logic [23:0] DELTA = 24'h3F0000;       // 1.0
  localparam real RSQRT_ERROR_LIMIT = 0.555;        // units in the last place, 0.55 as the specification rounds it

  // RSQRT TABLE
  localparam logic [22:0] RSQRT_C0 [64] = '{
    23'h40000F, 23'h3F05E8, 23'h3E16E0, 23'h3D3229, 23'h3C570B, 23'h3B84DF, 23'h3ABB0D, 23'h39F90B,
    23'h393E5C, 23'h388A8B, 23'h37DD31, 23'h3735EC, 23'h369463, 23'h35F844, 23'h356144, 23'h34CF1C,
    23'h34418B, 23'h33B856, 23'h333344, 23'h32B220, 23'h3234BB, 23'h31BAE7, 23'h314479, 23'h30D14A,
    23'h306134, 23'h2FF415, 23'h2F89CB, 23'h2F2238, 23'h2EBD3F, 23'h2E5AC4, 23'h2DFAAD, 23'h2D9CE3,
    23'h2D414D, 23'h2C906A, 23'h2BE765, 23'h2B45AB, 23'h2AAABB, 23'h2A161D, 23'h298768, 23'h28FE39,
    23'h287A37, 23'h27FB11, 23'h27807D, 23'h270A36, 23'h2697FD, 23'h262998, 23'h25BED2, 23'h255779,
    23'h24F35F, 23'h249259, 23'h243441, 23'h23D8F0, 23'h238046, 23'h232A20, 23'h22D662, 23'h2284F0,
    23'h2235AE, 23'h21E885, 23'h219D5D, 23'h215420, 23'h210CBA, 23'h20C717, 23'h208325, 23'h2040D3
  };
  localparam logic [15:0] RSQRT_C1 [64] = '{
    16'hFFEA, 16'hF460, 16'hE9AE, 16'hDFBD, 16'hD67C, 16'hCDDA, 16'hC5C8, 16'hBE3A,
    16'hB724, 16'hB07B, 16'hAA38, 16'hA451, 16'h9EC0, 16'h997D, 16'h9483, 16'h8FCC,
    16'h8B54, 16'h8716, 16'h830E, 16'h7F38, 16'h7B91, 16'h7816, 16'h74C5, 16'h7199,
    16'h6E92, 16'h6BAC, 16'h68E7, 16'h663F, 16'h63B3, 16'h6142, 16'h5EEA, 16'h5CAA,
    16'hB4F6, 16'hACCD, 16'hA53C, 16'h9E35, 16'h97AA, 16'h918F, 16'h8BDA, 16'h8683,
    16'h8180, 16'h7CCB, 16'h785D, 16'h7431, 16'h7041, 16'h6C88, 16'h6903, 16'h65AE,
    16'h6285, 16'h5F85, 16'h5CAB, 16'h59F5, 16'h5760, 16'h54EA, 16'h5291, 16'h5053,
    16'h4E2F, 16'h4C23, 16'h4A2D, 16'h484C, 16'h4680, 16'h44C6, 16'h431E, 16'h4186
  };
  localparam logic [10:0] RSQRT_C2 [64] = '{
    11'h5C6, 11'h55A, 11'h4F9, 11'h4A1, 11'h452, 11'h409, 11'h3C8, 11'h38B,
    11'h354, 11'h322, 11'h2F4, 11'h2C9, 11'h2A2, 11'h27D, 11'h25B, 11'h23C,
    11'h21F, 11'h204, 11'h1EB, 11'h1D3, 11'h1BE, 11'h1A9, 11'h196, 11'h184,
    11'h173, 11'h163, 11'h154, 11'h146, 11'h139, 11'h12C, 11'h120, 11'h115,
    11'h415, 11'h3C9, 11'h384, 11'h346, 11'h30E, 11'h2DB, 11'h2AC, 11'h282,
    11'h25B, 11'h237, 11'h216, 11'h1F8, 11'h1DC, 11'h1C3, 11'h1AB, 11'h195,
    11'h180, 11'h16D, 11'h15B, 11'h14B, 11'h13B, 11'h12D, 11'h11F, 11'h112,
    11'h106, 11'h0FB, 11'h0F0, 11'h0E6, 11'h0DD, 11'h0D4, 11'h0CC, 11'h0C4
  };

  // RUN SETTINGS
  real   period_ns;
  string test;
  int    active;
  int    updates;
  int    gap;
  int    pivot_latency;
  int    seed;
  int    timeout_us;
  int    burst;          // overtake: subbands in the burst of completions
  int    offset;         // overtake: shift of the out-of-phase completion
  int    on_time_cell;   // late_entry: owner of the pivot that meets the late one
  int    held_row;       // late_entry: row whose beat 0 closes the burst

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  int   cycle;

  // DUT PORTS
  logic [3:0]      pivot_valid;
  logic [4*13-1:0] pivot_tag;
  logic [4*48-1:0] pivot_data;
  logic [3:0]      done_valid;
  logic [4*13-1:0] done_tag;
  logic            entry_valid;
  logic [12:0]     entry_tag;
  logic [47:0]     entry_data;
  logic            entry_ready;
  logic [7:0]      delta_request;
  logic [7:0]      delta_done;
  logic [7:0]      pass_done;
  logic            angle_valid;
  logic [1:0]      angle_beat;
  logic [12:0]     angle_tag;
  logic [71:0]     angle_data;
  logic            diag_rd_en;
  logic [7:0]      diag_rd_addr;
  logic [31:0]     diag_rd_data;
  logic            diag_wr_en;
  logic [7:0]      diag_wr_addr;
  logic [31:0]     diag_wr_data;
  logic            ecc_corr;
  logic            ecc_uncorr;

  abf_vectorize dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lambda        (LAMBDA),
    .lambda_inv    (LAMBDA_INV),
    .delta         (DELTA),
    .pivot_valid   (pivot_valid),
    .pivot_tag     (pivot_tag),
    .pivot_data    (pivot_data),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .entry_valid   (entry_valid),
    .entry_tag     (entry_tag),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready),
    .delta_request (delta_request),
    .delta_done    (delta_done),
    .pass_done     (pass_done),
    .angle_valid   (angle_valid),
    .angle_beat    (angle_beat),
    .angle_tag     (angle_tag),
    .angle_data    (angle_data),
    .diag_rd_en    (diag_rd_en),
    .diag_rd_addr  (diag_rd_addr),
    .diag_rd_data  (diag_rd_data),
    .diag_wr_en    (diag_wr_en),
    .diag_wr_addr  (diag_wr_addr),
    .diag_wr_data  (diag_wr_data),
    .inject_valid  (1'b0),
    .inject_double (1'b0),
    .ecc_corr      (ecc_corr),
    .ecc_uncorr    (ecc_uncorr)
  );

  abf_sram_256x32 u_ram_diag (
    .clk     (clk),
    .wr_en   (diag_wr_en),
    .wr_addr (diag_wr_addr),
    .wr_data (diag_wr_data),
    .rd_en   (diag_rd_en),
    .rd_addr (diag_rd_addr),
    .rd_data (diag_rd_data)
  );

  // CHECK RESULTS
  int errors;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Elements of cell k in row i: the columns i+1 to 15 that it owns and its beam column
  function automatic int elements(input int row, input int k);
    int count;
    count = 1;
    for (int j = row + 1; j < 16; j++)
      if (j % CELLS == k)
        count = count + 1;
    return count;
  endfunction

  // ANGLE MODEL
  function automatic logic [23:0] rsqrt(input logic [23:0] t);
    int     e;
    int     j;
    longint u;
    longint q;
    longint total;
    longint r;
    int     exponent;
    e = int'(t[22:16]);
    if (e == 0)
      return FP_ZERO;
    j = ((e % 2 == 0) ? 32 : 0) + int'(t[15:11]);
    u = longint'(t[10:0]);
    q = (u * u) >>> 10;
    total = (longint'(RSQRT_C0[j]) <<< 12) - 2 * longint'(RSQRT_C1[j]) * u + longint'(RSQRT_C2[j]) * q;
    r = total >>> 12;
    exponent = (188 - e) >>> 1;
    if (r[22])
      return {1'b0, 7'(exponent + 1), 16'd0};
    return {1'b0, 7'(exponent), r[20:5]};
  endfunction

  function automatic logic [47:0] scale(input logic [23:0] factor, input logic [47:0] value);
    return {mul(factor, value[47:24]), mul(factor, value[23:0])};
  endfunction

  logic [23:0] diagonal [SUBBANDS][16];
  logic [71:0] beat_expected [SUBBANDS][16][3];
  logic        angle_expected [SUBBANDS][16];
  logic [23:0] rho_expected [SUBBANDS*16][$];
  int          beats_checked;
  int          rho_checked;
  int          delta_writes;

  // The angle of row i from its pivot p and the model's r_ii, and rho in place of r_ii
  function automatic void model_row(input int s, input int row, input logic [47:0] p);
    logic [23:0] r;
    logic [23:0] lr;
    logic [23:0] llr;
    logic [23:0] t;
    logic [23:0] y;
    logic [23:0] rho;
    logic [23:0] c;
    logic [23:0] lc;
    logic [23:0] cinv;
    logic [47:0] sine;
    logic [47:0] ls;
    logic [47:0] sinv;
    if (angle_expected[s][row])
      fail($sformatf("bench: pivot of subband %0d row %0d before the last angle of that row left", s, row));
    r = diagonal[s][row];
    lr = mul(LAMBDA, r);
    llr = mul(LAMBDA, lr);
    t = sum3(mul(lr, lr), mul(p[23:0], p[23:0]), mul(p[47:24], p[47:24]));
    if (is_zero(t)) begin
      c = FP_ONE;
      lc = FP_ONE;
      cinv = FP_ONE;
      sine = '0;
      ls = '0;
      sinv = '0;
      rho = FP_ZERO;
    end else begin
      y = rsqrt(t);
      rho = mul(t, y);
      c = mul(lr, y);
      lc = mul(llr, y);
      cinv = mul(r, y);
      sine = scale(y, p);
      ls = scale(y, scale(LAMBDA, p));
      sinv = scale(y, scale(LAMBDA_INV, p));
    end
    beat_expected[s][row][0] = {ls, c};
    beat_expected[s][row][1] = {sine, lc};
    beat_expected[s][row][2] = {sinv, cinv};
    angle_expected[s][row] = 1'b1;
    diagonal[s][row] = rho;
    rho_expected[16 * s + row].push_back(rho);
  endfunction

  function automatic logic [23:0] random_part();
    if ($urandom_range(99) < 3)
      return FP_ZERO;
    return {1'($urandom), 7'($urandom_range(63, 56)), 16'($urandom)};
  endfunction

  function automatic logic [47:0] random_pivot();
    return {random_part(), random_part()};
  endfunction

  // ROW STATE
  // Cycles are those in which a signal is at the vectorize cell's port.
  logic        running [SUBBANDS];
  logic        row_open [SUBBANDS];     // every beat of the row is out and its dones are not yet planned
  logic [12:0] row_tag [SUBBANDS];
  int          beats_seen [SUBBANDS];
  int          beat0_cycle [SUBBANDS];
  int          beat2_cycle [SUBBANDS];
  int          pivot_cycle [SUBBANDS];
  int          complete_cycle [SUBBANDS];
  int          updates_left [SUBBANDS];
  int          passes_done [SUBBANDS];
  int          multiplier_free [CELLS];

  // RECURRENCE RESULTS
  int recurrence_worst [SUBBANDS];
  int recurrence_least [SUBBANDS];
  int recurrence_count [SUBBANDS];
  int recurrence_over;
  string recurrence_misses [$];
  int completions [$];
  int pivots_meeting;
  int pivots_at [int];
  int order_checked;
  int out_of_order;
  logic round_shown;

  // RETURN SCHEDULE
  logic        pivot_due [CELLS][WHEEL];
  logic [12:0] pivot_due_tag [CELLS][WHEEL];
  logic [47:0] pivot_due_data [CELLS][WHEEL];
  logic        done_due [CELLS][WHEEL];
  logic [12:0] done_due_tag [CELLS][WHEEL];
  logic        pivot_due_late [CELLS][WHEEL];

  // SCRIPTED CASES
  // The overtake and late_entry tests plan the dones of each row on its own once it has sent beat 2, except for
  // the rows that the case holds back and completes at cycles of its choosing.
  logic  scripted;
  int    case_phase;
  int    outlier;                     // overtake: the subband out of phase with the burst
  int    outlier_due;
  int    burst_beat0;                 // overtake: first beat 0 of the burst's rows 1 on the bus
  int    overtaking;
  logic  outlier_sent;
  int    late_subband;                // late_entry: its entry row is read without operands
  int    late_recurrence;
  int    entry_latency;               // entry accepted to its beat 0 due, the least seen
  int    entry_accept [SUBBANDS];
  int    row_earliest [SUBBANDS][CELLS];
  logic  row_held [SUBBANDS];
  int    last_other_done [SUBBANDS];
  int    pivot_port [SUBBANDS][16];   // port cycle of the pivot of each row
  logic  pivot_late [SUBBANDS][16];
  int    bus_wait [SUBBANDS][16];     // beat 0 from due to grant, -1 where its due is not known
  int    on_time_at [int];
  int    rho_subband [$];
  int    rho_row [$];
  int    rho_offset [$];
  logic  rho_crowded [$];
  logic  rho_late [$];
  string meeting_lines [$];
  int    meeting_subband;
  int    meeting_row;

  // ENTRIES
  int   entry_queue [$];
  int   deltas_done;
  logic started;

  // ANGLE BUS
  task automatic check_beat(input int s, input int row);
    beats_checked = beats_checked + 1;
    if (!angle_expected[s][row]) begin
      fail($sformatf("beat %0d of subband %0d row %0d, whose pivot was not sent", angle_beat, s, row));
      return;
    end
    if (angle_data !== beat_expected[s][row][angle_beat])
      fail($sformatf("beat %0d of subband %0d row %0d: %h %h %h, expected %h %h %h", angle_beat, s, row,
                     angle_data[71:48], angle_data[47:24], angle_data[23:0], beat_expected[s][row][angle_beat][71:48],
                     beat_expected[s][row][angle_beat][47:24], beat_expected[s][row][angle_beat][23:0]));
    if (angle_beat == 2'd2)
      angle_expected[s][row] = 1'b0;
  endtask

  // Pivots of two cells in one cycle wait in the queues, so the pivots of the next few cycles may be late too
  function automatic logic pivot_crowded(input int slot);
    for (int c = slot - CELLS * 2; c <= slot; c++)
      if (pivots_at.exists(c) && pivots_at[c] > 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // In the scripted cases an on-time pivot never waits behind a late one, so only on-time pivots crowd
  function automatic logic on_time_crowded(input int slot);
    for (int c = slot - CELLS * 2; c <= slot; c++)
      if (on_time_at.exists(c) && on_time_at[c] > 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // The cycle in which beat 0 of the next row becomes due: its angle in the register and the row complete.
  // -1 where there is none, or where its pivot may have waited in a queue.
  function automatic int due_cycle(input int s);
    if (!running[s] || complete_cycle[s] < 0 || pivot_cycle[s] < 0)
      return -1;
    if (scripted) begin
      if (pivot_late[s][int'(row_tag[s][5:2]) + 1] || on_time_crowded(pivot_cycle[s]))
        return -1;
    end else if (pivot_crowded(pivot_cycle[s])) begin
      return -1;
    end
    return max2(pivot_cycle[s] + ANGLE_AFTER_PIVOT, complete_cycle[s] + 1);
  endfunction

  // Beats 0 go oldest first, the lower subband first among those due in the same cycle. The arbiter grants
  // a beat 3 cycles before it is on the bus.
  function automatic void check_beat0_order(input int s, input int now);
    int    due;
    int    other;
    string passed;
    due = due_cycle(s);
    if (due < 0)
      return;
    order_checked = order_checked + 1;
    passed = "";
    for (int t = 0; t < SUBBANDS; t++) begin
      if (t == s)
        continue;
      other = due_cycle(t);
      if (other >= 0 && other <= now - 3 && (other < due || (other == due && t < s)))
        passed = {passed, $sformatf(" %0d (due in %0d)", t, other)};
    end
    if (passed != "") begin
      out_of_order = out_of_order + 1;
      fail($sformatf("beat 0 of subband %0d, due in cycle %0d, went ahead of those of subbands%s", s, due, passed));
    end
  endfunction

  task automatic observe_angle(input int now);
    int s;
    int row;
    int owner;
    int slot;
    int wait_cycles;
    int recurrence;
    int latency;
    int due;
    logic late;
    logic [47:0] pivot;
    s = int'(angle_tag[8:6]);
    row = int'(angle_tag[5:2]);
    if (!running[s]) begin
      fail($sformatf("angle beat %0d of subband %0d, which has no pass", angle_beat, s));
      return;
    end
    if (angle_tag[12:11] != 2'd0) begin
      fail($sformatf("angle of subband %0d in mode %0d", s, angle_tag[12:11]));
      return;
    end
    if (angle_beat == 2'd3) begin
      fail($sformatf("beat 3 of subband %0d", s));
      return;
    end
    check_beat(s, row);

    if (angle_beat != 2'd0) begin
      if (int'(angle_beat) != beats_seen[s] || angle_tag != row_tag[s])
        fail($sformatf("beat %0d of subband %0d row %0d out of order (%0d beats of row %0d seen)", angle_beat, s,
                       row, beats_seen[s], row_tag[s][5:2]));
      beats_seen[s] = beats_seen[s] + 1;
      if (scripted && test == "overtake" && case_phase == 2 && s != outlier && !outlier_sent &&
          now - 3 >= outlier_due)
        overtaking = overtaking + 1;
      if (angle_beat == 2'd2) begin
        beat2_cycle[s] = now;
        row_open[s] = 1'b1;
        if (scripted)
          open_row(s, now);
      end
      return;
    end

    // beat 0 of a new row
    if (beats_seen[s] != 3 && beats_seen[s] != 0)
      fail($sformatf("beat 0 of subband %0d row %0d after %0d beats of the row before", s, row, beats_seen[s]));
    if (angle_tag[10]) begin
      if (row != 0)
        fail($sformatf("entry angle of subband %0d at row %0d", s, row));
      if (scripted && entry_accept[s] >= 0 && (entry_latency < 0 || now - 3 - entry_accept[s] < entry_latency))
        entry_latency = now - 3 - entry_accept[s];
    end else begin
      if (row != int'(row_tag[s][5:2]) + 1 || complete_cycle[s] < 0 || complete_cycle[s] >= now) begin
        fail($sformatf("angle of subband %0d row %0d before row %0d completed", s, row, row_tag[s][5:2]));
      end else begin
        check_beat0_order(s, now);
        wait_cycles = max2(0, complete_cycle[s] + 1 - (pivot_cycle[s] + ANGLE_AFTER_PIVOT));
        recurrence = now - beat0_cycle[s] - wait_cycles;
        recurrence_count[s] = recurrence_count[s] + 1;
        if (scripted) begin
          due = due_cycle(s);
          bus_wait[s][row] = (due >= 0) ? now - 3 - due : -1;
        end
        // The row after an entry row read without operands is outside the bound, because its pivot is late.
        // The script counts the RTL's recurrence assertions on the row named here apart from the others, and
        // only the others fail the run.
        if (scripted && pivot_late[s][row]) begin
          late_recurrence = recurrence;
          $display("late row: subband %0d row %0d, beat 0 in cycle %0d, recurrence %0d cycles (%0d waiting)", s,
                   row, now, recurrence, wait_cycles);
        end else begin
          if (recurrence > recurrence_worst[s])
            recurrence_worst[s] = recurrence;
          if (recurrence < recurrence_least[s])
            recurrence_least[s] = recurrence;
          if (recurrence > BOUND) begin
            recurrence_over = recurrence_over + 1;
            recurrence_misses.push_back($sformatf("cycle %0d: subband %0d row %0d, %0d cycles", now, s, row,
                                                  recurrence));
            fail($sformatf("recurrence of subband %0d row %0d is %0d cycles (%0d from beat 0 of row %0d, %0d waiting)",
                           s, row, recurrence, recurrence + wait_cycles, row - 1, wait_cycles));
          end
        end
      end
    end
    row_tag[s] = angle_tag;
    beats_seen[s] = 1;
    beat0_cycle[s] = now;
    complete_cycle[s] = -1;
    row_open[s] = 1'b0;

    // pivot of the next row from the owner of column row+1, a cycle later behind another pivot of that cell
    pivot_cycle[s] = -1;
    if (row < 15) begin
      owner = (row + 1) % CELLS;
      late = scripted && angle_tag[10] && s == late_subband && passes_done[s] == 0;
      latency = late ? pivot_latency + READ_CYCLES : pivot_latency;
      slot = now + 1 + latency;
      while (pivot_due[owner][slot % WHEEL])
        slot = slot + 1;
      pivot = random_pivot();
      model_row(s, row + 1, pivot);
      if (scripted)
        note_meeting(owner, slot, s, row + 1, late);
      pivot_due[owner][slot % WHEEL] = 1'b1;
      pivot_due_tag[owner][slot % WHEEL] = angle_tag;
      pivot_due_data[owner][slot % WHEEL] = pivot;
      pivot_due_late[owner][slot % WHEEL] = late;
      pivot_cycle[s] = slot;
      pivots_at[slot] = pivots_at.exists(slot) ? pivots_at[slot] + 1 : 1;
      if (scripted) begin
        pivot_port[s][row + 1] = slot;
        pivot_late[s][row + 1] = late;
        if (!late)
          on_time_at[slot] = on_time_at.exists(slot) ? on_time_at[slot] + 1 : 1;
      end
    end
    if (scripted && test == "overtake" && row == 1 && s != outlier && burst_beat0 < 0)
      burst_beat0 = now;
    if (scripted && test == "overtake" && row == 2 && s == outlier && case_phase == 2)
      outlier_sent = 1'b1;
  endtask

  // DIAGONAL WRITES
  // DELTA while the subbands restart, then each row's rho in the order of its updates
  task automatic observe_diagonal_write(input int now);
    int address;
    int row;
    logic [23:0] wanted;
    address = int'(diag_wr_addr);
    if (diag_wr_data[31:30] != 2'b00)
      fail($sformatf("diagonal write of word %0d has bits [31:30] = %b", address, diag_wr_data[31:30]));
    if (!started) begin
      delta_writes = delta_writes + 1;
      if (diag_wr_data[23:0] !== DELTA)
        fail($sformatf("restart write of diagonal word %0d: %h, expected %h", address, diag_wr_data[23:0], DELTA));
      return;
    end
    if (rho_expected[address].size() == 0) begin
      fail($sformatf("diagonal write of word %0d, data %h, with no row of it computed", address, diag_wr_data[23:0]));
      return;
    end
    wanted = rho_expected[address].pop_front();
    rho_checked = rho_checked + 1;

    // rho leaves the end of the pipeline, so its write times the pivot's start there
    row = address % 16;
    if (scripted && row > 0 && pivot_port[address / 16][row] >= 0) begin
      rho_subband.push_back(address / 16);
      rho_row.push_back(row);
      rho_offset.push_back(now - pivot_port[address / 16][row]);
      rho_crowded.push_back(on_time_crowded(pivot_port[address / 16][row]));
      rho_late.push_back(pivot_late[address / 16][row]);
    end
    if (diag_wr_data[23:0] !== wanted)
      fail($sformatf("rho of subband %0d row %0d written as %h, expected %h", address / 16, address % 16,
                     diag_wr_data[23:0], wanted));
  endtask

  // DONE SCHEDULE
  // Every running subband has one row out. The earliest done of each cell follows its multiplier, one half per
  // cycle, in the order of the angles. The row of the i-th angle completes at first + offset(i), its closing done
  // from cell i mod 4 and the other three no later, at most one done per cell and cycle.
  // In an uneven burst each completion follows the one before by 0 to 2 cycles at random, at most four a cycle.
  int offsets [SUBBANDS];

  function automatic void draw_offsets(input int count);
    int together;
    together = 1;
    offsets[0] = 0;
    for (int i = 1; i < count; i++) begin
      if (test == "uneven")
        offsets[i] = offsets[i-1] + ((together == CELLS) ? 1 + $urandom_range(1) : $urandom_range(2));
      else if (gap == 0)
        offsets[i] = i / CELLS;
      else
        offsets[i] = i * gap;
      together = (offsets[i] == offsets[i-1]) ? together + 1 : 1;
    end
  endfunction

  task automatic plan_round(input int now);
    int   order [$];
    int   earliest [SUBBANDS][CELLS];
    int   finish [SUBBANDS];
    int   slot_cycle [CELLS][$];
    int   slot_subband [CELLS][$];
    logic pending [SUBBANDS];
    logic taken;
    logic fits;
    int   first;
    int   last;
    int   deadline;
    int   start;
    int   picked;
    int   s;

    for (int n = 0; n < SUBBANDS; n++) begin
      if (!running[n])
        continue;
      start = 0;
      while (start < order.size() && beat0_cycle[order[start]] < beat0_cycle[n])
        start = start + 1;
      order.insert(start, n);
    end

    first = now + 2;
    foreach (order[i]) begin
      s = order[i];
      for (int k = 0; k < CELLS; k++) begin
        start = max2(multiplier_free[k], max2(beat0_cycle[s] + 1 + READ_CYCLES, beat2_cycle[s] + 1));
        multiplier_free[k] = start + 2 * elements(int'(row_tag[s][5:2]), k);
        earliest[s][k] = multiplier_free[k] - 1 + WRITE_CYCLES;
        first = max2(first, earliest[s][k]);
      end
      // the next angle is in its register when the row completes
      if (pivot_cycle[s] >= 0)
        first = max2(first, pivot_cycle[s] + ANGLE_AFTER_PIVOT - 1);
    end

    draw_offsets(order.size());
    fits = 1'b0;
    for (int attempt = 0; attempt < 1000 && !fits; attempt++) begin
      fits = 1'b1;
      last = 0;
      for (int k = 0; k < CELLS; k++) begin
        slot_cycle[k].delete();
        slot_subband[k].delete();
      end
      foreach (order[i]) begin
        s = order[i];
        finish[s] = first + attempt + offsets[i];
        last = max2(last, finish[s]);
        slot_cycle[i % CELLS].push_back(finish[s]);
        slot_subband[i % CELLS].push_back(s);
      end

      // the other dones, nearest deadline first
      for (int k = 0; k < CELLS; k++) begin
        foreach (order[i])
          pending[order[i]] = (i % CELLS) != k;
        for (int c = now + 1; c <= last; c++) begin
          taken = 1'b0;
          foreach (slot_cycle[k][n])
            if (slot_cycle[k][n] == c)
              taken = 1'b1;
          if (taken)
            continue;
          picked = -1;
          deadline = 0;
          foreach (order[i]) begin
            s = order[i];
            if (pending[s] && earliest[s][k] <= c && (picked < 0 || finish[s] < deadline)) begin
              picked = s;
              deadline = finish[s];
            end
          end
          if (picked >= 0) begin
            pending[picked] = 1'b0;
            slot_cycle[k].push_back(c);
            slot_subband[k].push_back(picked);
            if (c > finish[picked])
              fits = 1'b0;
          end
        end
        foreach (order[i])
          if (pending[order[i]])
            fits = 1'b0;
      end
    end
    if (!fits) begin
      fail("bench: no done schedule found");
      return;
    end

    for (int k = 0; k < CELLS; k++)
      foreach (slot_cycle[k][n]) begin
        if (done_due[k][slot_cycle[k][n] % WHEEL])
          fail($sformatf("bench: two dones of cell %0d in cycle %0d", k, slot_cycle[k][n]));
        done_due[k][slot_cycle[k][n] % WHEEL] = 1'b1;
        done_due_tag[k][slot_cycle[k][n] % WHEEL] = row_tag[slot_subband[k][n]];
      end
    if (!round_shown && row_tag[order[0]][5:2] != 4'd0) begin
      string line;
      line = "";
      foreach (order[i])
        line = {line, $sformatf(" %0d:%0d", order[i], finish[order[i]] - beat0_cycle[order[0]])};
      $display("rows %0d complete (subband:cycle after the first beat 0 of the round)%s", row_tag[order[0]][5:2],
               line);
      round_shown = 1'b1;
    end
    foreach (order[i]) begin
      s = order[i];
      complete_cycle[s] = finish[s];
      completions.push_back(finish[s]);
      row_open[s] = 1'b0;
    end
  endtask

  // ROW BY ROW
  // The multipliers take the rows in the order in which they send beat 2, as in plan_round.
  function automatic logic holds_row(input int s, input int row);
    if (test == "overtake")
      return (case_phase == 0 && row == 0) || (case_phase <= 1 && s == outlier && row == 1);
    return case_phase == 0 && s != late_subband && row == held_row - 1;
  endfunction

  function automatic void schedule_done(input int k, input int at, input int s);
    done_due[k][at % WHEEL] = 1'b1;
    done_due_tag[k][at % WHEEL] = row_tag[s];
  endfunction

  function automatic void mark_complete(input int s, input int at);
    complete_cycle[s] = at;
    completions.push_back(at);
    row_open[s] = 1'b0;
    row_held[s] = 1'b0;
  endfunction

  // The closing done in the cycle of completion, from the given cell or else the one that finishes last, and
  // each other cell's done in the latest free cycle before it. Returns the cycle of completion.
  function automatic int plan_row(input int s, input int target, input int closing, input int now);
    int   finish;
    int   closer;
    int   slot [CELLS];
    logic placed;
    finish = max2(target, now + 1);
    for (int k = 0; k < CELLS; k++)
      finish = max2(finish, row_earliest[s][k]);
    closer = closing;
    if (closer < 0) begin
      closer = 0;
      for (int k = 1; k < CELLS; k++)
        if (row_earliest[s][k] >= row_earliest[s][closer])
          closer = k;
    end
    placed = 1'b0;
    for (int attempt = 0; attempt < 1000 && !placed; attempt++) begin
      placed = !done_due[closer][finish % WHEEL];
      slot[closer] = finish;
      for (int k = 0; k < CELLS; k++) begin
        if (k == closer)
          continue;
        slot[k] = -1;
        for (int c = finish - 1; c >= max2(row_earliest[s][k], now + 1) && slot[k] < 0; c--)
          if (!done_due[k][c % WHEEL])
            slot[k] = c;
        if (slot[k] < 0)
          placed = 1'b0;
      end
      if (!placed)
        finish = finish + 1;
    end
    if (!placed) begin
      fail($sformatf("bench: no done schedule found for subband %0d row %0d", s, row_tag[s][5:2]));
      return -1;
    end
    for (int k = 0; k < CELLS; k++)
      schedule_done(k, slot[k], s);
    mark_complete(s, finish);
    return finish;
  endfunction

  task automatic open_row(input int s, input int now);
    int row;
    int start;
    row = int'(row_tag[s][5:2]);
    for (int k = 0; k < CELLS; k++) begin
      start = max2(multiplier_free[k], max2(beat0_cycle[s] + 1 + READ_CYCLES, beat2_cycle[s] + 1));
      multiplier_free[k] = start + 2 * elements(row, k);
      row_earliest[s][k] = multiplier_free[k] - 1 + WRITE_CYCLES;
    end
    if (holds_row(s, row))
      row_held[s] = 1'b1;
    else
      void'(plan_row(s, now + 1, -1, now));
  endtask

  // A late pivot and an on-time pivot of another cell at the port in one cycle
  function automatic void note_meeting(input int owner, input int slot, input int s, input int row, input logic late);
    int other;
    int other_row;
    string late_part;
    string on_time_part;
    for (int k = 0; k < CELLS; k++) begin
      if (k == owner || !pivot_due[k][slot % WHEEL] || pivot_due_late[k][slot % WHEEL] == late)
        continue;
      other = int'(pivot_due_tag[k][slot % WHEEL][8:6]);
      other_row = int'(pivot_due_tag[k][slot % WHEEL][5:2]) + 1;
      meeting_subband = late ? other : s;
      meeting_row = late ? other_row : row;
      late_part = late ? $sformatf("subband %0d row %0d (cell %0d)", s, row, owner) :
                         $sformatf("subband %0d row %0d (cell %0d)", other, other_row, k);
      on_time_part = late ? $sformatf("subband %0d row %0d (cell %0d)", other, other_row, k) :
                            $sformatf("subband %0d row %0d (cell %0d)", s, row, owner);
      meeting_lines.push_back($sformatf("late pivot of %s and on-time pivot of %s at the port in cycle %0d", late_part,
                                        on_time_part, slot));
    end
  endfunction

  // OVERTAKE
  // Subband 7 enters first and its row 0 completes 18 cycles before the other rows 0. Of those, the burst
  // completes four a cycle with the closing dones from cells 0 to 3, and the rest follow gap cycles apart. Row 1 of
  // subband 7 completes 9 + offset cycles after the first beat 0 of the other rows 1 is on the bus, while their
  // beats 1 and 2 still wait behind those beats 0.
  task automatic advance_overtake(input int now);
    int target;
    int at;
    int finish;
    int outlier_target;
    if (case_phase == 0) begin
      for (int s = 0; s < active; s++)
        if (!row_held[s] || row_tag[s][5:2] != 4'd0)
          return;
      // cycles past the last earliest done leave room for every cell's other dones
      target = now + 19;
      for (int k = 0; k < CELLS; k++) begin
        target = max2(target, row_earliest[outlier][k] + 18);
        for (int s = 0; s < outlier; s++)
          target = max2(target, row_earliest[s][k] + outlier);
      end
      finish = plan_row(outlier, target - 18, 3, now);
      if (finish != target - 18)
        fail($sformatf("bench: row 0 of subband %0d completes in cycle %0d, planned for %0d", outlier, finish,
                       target - 18));
      for (int s = 0; s < outlier; s++) begin
        at = (s < burst) ? target + s / CELLS : target + (burst - 1) / CELLS + (s - burst + 1) * gap;
        finish = plan_row(s, at, s % CELLS, now);
        if (finish != at)
          fail($sformatf("bench: row 0 of subband %0d completes in cycle %0d, planned for %0d", s, finish, at));
      end
      $display("rows 0 complete: subband %0d in cycle %0d, subbands 0 to %0d in cycles %0d and %0d, the rest %0d apart",
               outlier, target - 18, burst - 1, target, target + (burst - 1) / CELLS, gap);
      case_phase = 1;
    end else if (case_phase == 1 && burst_beat0 >= 0 && row_held[outlier]) begin
      outlier_target = burst_beat0 + 9 + offset;
      finish = plan_row(outlier, outlier_target, 3, now);
      if (finish != outlier_target)
        fail($sformatf("bench: row 1 of subband %0d completes in cycle %0d, planned for %0d", outlier, finish,
                       outlier_target));
      outlier_due = finish + 1;
      $display("first beat 0 of the burst's rows 1 in cycle %0d; row 1 of subband %0d completes in cycle %0d",
               burst_beat0, outlier, finish);
      case_phase = 2;
    end
  endtask

  // LATE ENTRY
  // The other seven subbands are held at row held_row - 1 with the angles of row held_row in their registers.
  // Their dones go out but for the closing ones, and the late subband's entry is offered. Once it is taken, the
  // closing dones make the first four rows due with the entry's beat 0 and the other three a cycle later, so
  // beats 0 are granted in subband order with the entry second and subband 7 last, six cycles apart. The
  // entry's late pivot then meets the on-time pivot of subband 7 at the port.
  int burst_order [$];

  task automatic advance_late_entry(input int now);
    if (case_phase != 0 || entry_latency < 0)
      return;
    for (int s = 0; s < SUBBANDS; s++) begin
      if (s == late_subband)
        continue;
      if (!row_held[s] || pivot_port[s][held_row] < 0 || pivot_port[s][held_row] + ANGLE_AFTER_PIVOT > now)
        return;
    end
    burst_order.delete();
    for (int s = 0; s < SUBBANDS; s++)
      if (s != late_subband)
        burst_order.push_back(s);
    foreach (burst_order[i]) begin
      last_other_done[burst_order[i]] = -1;
      for (int k = 0; k < CELLS; k++) begin
        int at;
        if (k == i % CELLS)
          continue;
        at = max2(now + 1, row_earliest[burst_order[i]][k]);
        while (done_due[k][at % WHEEL])
          at = at + 1;
        schedule_done(k, at, burst_order[i]);
        last_other_done[burst_order[i]] = max2(last_other_done[burst_order[i]], at);
      end
    end
    entry_queue.push_back(late_subband);
    case_phase = 1;
  endtask

  task automatic release_burst(input int now);
    int s;
    int at;
    int burst_due;
    burst_due = now + entry_latency;
    foreach (burst_order[i]) begin
      s = burst_order[i];
      at = burst_due - 1 + i / CELLS;
      if (at < now + 1 || at <= last_other_done[s] || done_due[i % CELLS][at % WHEEL]) begin
        fail($sformatf("bench: row %0d of subband %0d cannot complete in cycle %0d", row_tag[s][5:2], s, at));
        continue;
      end
      schedule_done(i % CELLS, at, s);
      mark_complete(s, at);
    end
    $display("entry of subband %0d taken in cycle %0d, due in %0d; rows %0d complete in cycles %0d and %0d",
             late_subband, now, burst_due, held_row - 1, burst_due - 1, burst_due);
    case_phase = 2;
  endtask

  // CHECKS AT THE EDGE
  // At each edge the bench sees the outputs of the cycle that ends there and sets its inputs for the next one.
  always @(posedge clk) begin
    int   now;
    int   slot;
    logic all_open;
    logic any_running;
    now = cycle;
    cycle = cycle + 1;
    slot = (now + 1) % WHEEL;

    if (rst_n) begin
      for (int s = 0; s < SUBBANDS; s++)
        if (delta_done[s])
          deltas_done = deltas_done + 1;

      if (ecc_corr || ecc_uncorr)
        fail($sformatf("ECC event (corrected %b, uncorrectable %b) with no error injected", ecc_corr, ecc_uncorr));

      if (diag_wr_en)
        observe_diagonal_write(now);

      if (angle_valid)
        observe_angle(now);

      for (int s = 0; s < SUBBANDS; s++) begin
        if (!pass_done[s])
          continue;
        if (!running[s] || row_tag[s][5:2] != 4'd15 || complete_cycle[s] < 0 || complete_cycle[s] >= now) begin
          fail($sformatf("pass_done of subband %0d before its row 15 completed", s));
          continue;
        end
        passes_done[s] = passes_done[s] + 1;
        updates_left[s] = updates_left[s] - 1;
        complete_cycle[s] = -1;
        if (updates_left[s] > 0)
          entry_queue.push_back(s);
        else
          running[s] = 1'b0;
      end

      // entries one at a time, with a free cycle after each, as the scheduler offers them
      if (entry_valid && entry_ready) begin
        entry_accept[int'(entry_tag[8:6])] = now;
        if (scripted && test == "late_entry" && case_phase == 1 && int'(entry_tag[8:6]) == late_subband)
          release_burst(now);
        model_row(int'(entry_tag[8:6]), 0, entry_data);
        entry_valid <= 1'b0;
      end else if (!entry_valid && started && entry_queue.size() > 0) begin
        entry_valid <= 1'b1;
        entry_tag <= {2'd0, 1'b1, 1'(passes_done[entry_queue[0]] % 2), 3'(entry_queue[0]), 4'd0, 2'd0};
        entry_data <= random_pivot();
        void'(entry_queue.pop_front());
      end

      all_open = 1'b1;
      any_running = 1'b0;
      for (int s = 0; s < SUBBANDS; s++)
        if (running[s]) begin
          any_running = 1'b1;
          if (!row_open[s])
            all_open = 1'b0;
        end
      if (!scripted && any_running && all_open)
        plan_round(now);
      if (scripted && started && test == "overtake")
        advance_overtake(now);
      if (scripted && started && test == "late_entry")
        advance_late_entry(now);

      if ($countones({pivot_due[0][slot], pivot_due[1][slot], pivot_due[2][slot], pivot_due[3][slot]}) > 1)
        pivots_meeting = pivots_meeting + 1;
      // idle return ports carry random bits, which the cell must ignore
      for (int k = 0; k < CELLS; k++) begin
        pivot_valid[k] <= pivot_due[k][slot];
        pivot_tag[13*k +: 13] <= pivot_due[k][slot] ? pivot_due_tag[k][slot] : 13'($urandom);
        pivot_data[48*k +: 48] <= pivot_due[k][slot] ? pivot_due_data[k][slot] : {$urandom, 16'($urandom)};
        done_valid[k] <= done_due[k][slot];
        done_tag[13*k +: 13] <= done_due[k][slot] ? done_due_tag[k][slot] : 13'($urandom);
        pivot_due[k][slot] = 1'b0;
        pivot_due_late[k][slot] = 1'b0;
        done_due[k][slot] = 1'b0;
      end
    end
  end

  // OWN ARITHMETIC
  // mul and sum3 against the reference model's cases, rsqrt over every fraction of an odd and an even exponent
  // against the specification's error bound
  logic [99:0] operator_cases [8000];

  function automatic logic check_arithmetic();
    logic [23:0] result;
    logic [23:0] t;
    real exact;
    real unit;
    real error;
    real worst;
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

    worst = 0.0;
    for (int e = 63; e <= 64; e++)
      for (int f = 0; f < 65536; f++) begin
        t = {1'b0, 7'(e), 16'(f)};
        exact = 1.0 / $sqrt(to_real(t));
        unit = 1.0 / 65536.0;
        while (exact < unit * 65536.0)
          unit = unit / 2.0;
        error = (to_real(rsqrt(t)) - exact) / unit;
        if (error < 0.0)
          error = -error;
        if (error > worst)
          worst = error;
      end
    $display("bench rsqrt: largest error %0.4f units in the last place", worst);
    if (worst > RSQRT_ERROR_LIMIT) begin
      fail($sformatf("bench rsqrt is %0.4f units in the last place off, above %0.3f", worst, RSQRT_ERROR_LIMIT));
      wrong = wrong + 1;
    end
    return wrong == 0;
  endfunction

  // SUMMARY
  // An on-time pivot must start down the pipeline in the cycle after it is at the port. The least time from
  // the port to the rho write among on-time pivots that met no other on-time pivot is taken as the pipeline's,
  // and a longer one is a pivot held at the input.
  task automatic finish_case();
    int nominal;
    int held;
    string detail;
    nominal = -1;
    held = 0;
    foreach (rho_offset[n])
      if (!rho_late[n] && !rho_crowded[n] && (nominal < 0 || rho_offset[n] < nominal))
        nominal = rho_offset[n];
    if (nominal < 0)
      fail("bench: no rho write-back timed against an on-time pivot");
    foreach (rho_offset[n]) begin
      if (rho_late[n]) begin
        $display("FIGURE late_pivot_input_wait %0d", rho_offset[n] - nominal);
      end else if (!rho_crowded[n] && rho_offset[n] != nominal) begin
        held = held + 1;
        detail = $sformatf("rho written %0d cycles after the pivot was at the port, %0d for the other on-time pivots",
                           rho_offset[n], nominal);
        fail($sformatf("on-time pivot of subband %0d row %0d held %0d cycles at the vectorize input (%s)",
                       rho_subband[n], rho_row[n], rho_offset[n] - nominal, detail));
      end
    end
    $display("%0d rho write-backs timed, %0d on-time pivots held at the vectorize input", rho_offset.size(), held);
    $display("FIGURE rho_after_pivot %0d", nominal);

    if (test == "overtake") begin
      if (outlier_due < 0) begin
        fail($sformatf("bench: row 1 of subband %0d was never completed by the case", outlier));
      end else begin
        $display("FIGURE outlier_due_after_burst %0d", outlier_due - burst_beat0);
        $display("FIGURE overtaking_beats %0d", overtaking);
        $display("FIGURE outlier_bus_wait %0d", bus_wait[outlier][2]);
      end
    end

    if (test == "late_entry") begin
      foreach (meeting_lines[n])
        $display("pivots meeting: %s", meeting_lines[n]);
      if (meeting_lines.size() == 0)
        fail($sformatf("bench: the late pivot of subband %0d met no on-time pivot of another cell", late_subband));
      else
        $display("FIGURE on_time_row_bus_wait %0d", bus_wait[meeting_subband][meeting_row - 1]);
      if (late_recurrence < 0)
        fail($sformatf("bench: row 1 of subband %0d sent no beat 0", late_subband));
      else
        $display("FIGURE late_row_recurrence %0d", late_recurrence);
    end
  endtask

  task automatic finish_run();
    int most;
    int nearby;
    int total;
    int worst;
    int left;
    most = 0;
    foreach (completions[i]) begin
      nearby = 0;
      foreach (completions[n])
        if (completions[n] == completions[i] || completions[n] == completions[i] + 1)
          nearby = nearby + 1;
      most = max2(most, nearby);
    end
    total = 0;
    worst = 0;
    $display("subband  loops  least  worst");
    for (int s = 0; s < active; s++) begin
      $display("%7d  %5d  %5d  %5d", s, recurrence_count[s], recurrence_least[s], recurrence_worst[s]);
      total = total + recurrence_count[s];
      worst = max2(worst, recurrence_worst[s]);
      if (passes_done[s] != updates)
        fail($sformatf("subband %0d finished %0d of %0d updates", s, passes_done[s], updates));
    end
    if (total != active * updates * 15)
      fail($sformatf("bench: %0d recurrences measured, %0d expected", total, active * updates * 15));
    left = 0;
    for (int a = 0; a < SUBBANDS * 16; a++)
      left = left + rho_expected[a].size();
    $display("%0d beats and %0d rho write-backs checked against the model, %0d rho write-backs missing", beats_checked,
             rho_checked, left);
    if (left != 0)
      fail($sformatf("%0d rows computed by the model never wrote their rho", left));
    if (beats_checked != 3 * 16 * active * updates)
      fail($sformatf("bench: %0d beats checked, %0d expected", beats_checked, 3 * 16 * active * updates));
    if (delta_writes != 16 * SUBBANDS)
      fail($sformatf("%0d restart writes of the diagonal, expected %0d", delta_writes, 16 * SUBBANDS));
    $display("beats 0 out of order on the bus: %0d of %0d", out_of_order, order_checked);
    $display("%0d row completions, at most %0d of them within two cycles; %0d recurrences over %0d cycles",
             completions.size(), most, recurrence_over, BOUND);
    $display("cycles with pivots of two cells at the vectorize cell: %0d", pivots_meeting);
    foreach (recurrence_misses[n])
      if (n < 20)
        $display("recurrence over the bound at %s", recurrence_misses[n]);
    if (scripted)
      finish_case();
    $display("FIGURE recurrence_worst %0d", worst);
    $display("FIGURE completions_in_two_cycles %0d", most);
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
    if (!$value$plusargs("test=%s", test))
      test = "burst";
    if (!$value$plusargs("subbands=%d", active))
      active = 6;
    if (!$value$plusargs("updates=%d", updates))
      updates = 3;
    if (!$value$plusargs("gap=%d", gap))
      gap = (test == "spread") ? 4 : (test == "overtake") ? 1 : 0;
    if (!$value$plusargs("pivot_latency=%d", pivot_latency))
      pivot_latency = PIVOT_LATENCY;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("burst=%d", burst))
      burst = 7;
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("cell=%d", on_time_cell))
      on_time_cell = 0;
    if (!$value$plusargs("row=%d", held_row))
      held_row = (on_time_cell == 0) ? 7 : (on_time_cell == 2) ? 5 : 6;
    scripted = (test == "overtake" || test == "late_entry");
    if (scripted)
      active = SUBBANDS;
    timeout_us = 500;
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    recurrence_over = 0;
    pivots_meeting = 0;
    order_checked = 0;
    out_of_order = 0;
    round_shown = 1'b0;
    deltas_done = 0;
    delta_writes = 0;
    beats_checked = 0;
    rho_checked = 0;
    started = 1'b0;
    for (int k = 0; k < CELLS; k++) begin
      multiplier_free[k] = 0;
      for (int n = 0; n < WHEEL; n++) begin
        pivot_due[k][n] = 1'b0;
        pivot_due_tag[k][n] = 13'd0;
        pivot_due_data[k][n] = 48'd0;
        done_due[k][n] = 1'b0;
        done_due_tag[k][n] = 13'd0;
      end
    end
    case_phase = 0;
    outlier = SUBBANDS - 1;
    outlier_due = -1;
    outlier_sent = 1'b0;
    burst_beat0 = -1;
    overtaking = 0;
    late_subband = (test == "late_entry") ? 1 : -1;
    late_recurrence = -1;
    entry_latency = -1;
    meeting_subband = 0;
    meeting_row = 1;
    for (int k = 0; k < CELLS; k++)
      for (int n = 0; n < WHEEL; n++)
        pivot_due_late[k][n] = 1'b0;
    for (int s = 0; s < SUBBANDS; s++) begin
      entry_accept[s] = -1;
      row_held[s] = 1'b0;
      last_other_done[s] = -1;
      for (int k = 0; k < CELLS; k++)
        row_earliest[s][k] = 0;
      for (int i = 0; i < 16; i++) begin
        pivot_port[s][i] = -1;
        pivot_late[s][i] = 1'b0;
        bus_wait[s][i] = -1;
      end
    end
    for (int s = 0; s < SUBBANDS; s++) begin
      running[s] = 1'b0;
      row_open[s] = 1'b0;
      row_tag[s] = 13'd0;
      beats_seen[s] = 0;
      beat0_cycle[s] = 0;
      beat2_cycle[s] = 0;
      pivot_cycle[s] = -1;
      complete_cycle[s] = -1;
      updates_left[s] = 0;
      passes_done[s] = 0;
      recurrence_worst[s] = 0;
      recurrence_least[s] = 1000;
      recurrence_count[s] = 0;
      for (int i = 0; i < 16; i++) begin
        diagonal[s][i] = DELTA;
        angle_expected[s][i] = 1'b0;
      end
    end
    if (test == "burst" && (gap < 0 || gap > 2)) begin
      fail("bench: a burst has its completions 0 to 2 cycles apart");
      finish_run();
    end
    if (test == "spread" && gap < 3) begin
      fail("bench: a spread has its completions at least 3 cycles apart");
      finish_run();
    end
    if (test != "burst" && test != "spread" && test != "uneven" && !scripted) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    if (test == "overtake" && (burst < 4 || burst > 7 || offset < -8 || offset > 8 || gap < 1 || gap > 3)) begin
      fail("bench: an overtake has a burst of 4 to 7 subbands, an offset of -8 to 8 cycles and a gap of 1 to 3");
      finish_run();
    end
    if (test == "late_entry" && (on_time_cell == 1 || on_time_cell < 0 || on_time_cell >= CELLS ||
                                 held_row < 1 || held_row > 14 || (held_row + 1) % CELLS != on_time_cell)) begin
      fail("bench: a late entry meets the pivot of cell 0, 2 or 3, from a row of 1 to 14 whose next row it owns");
      finish_run();
    end
    if (scripted && pivot_latency != PIVOT_LATENCY) begin
      fail($sformatf("bench: the %s test takes every on-time pivot at %0d cycles", test, PIVOT_LATENCY));
      finish_run();
    end
    if (active < 1 || active > SUBBANDS || updates < 1 || pivot_latency < PIVOT_LATENCY) begin
      fail($sformatf("bench: subbands 1 to 8, updates at least 1, pivot latency at least %0d", PIVOT_LATENCY));
      finish_run();
    end
    if (!check_arithmetic())
      finish_run();

    clk = 1'b0;
    rst_n = 1'b0;
    pivot_valid = 4'd0;
    pivot_tag = '0;
    pivot_data = '0;
    done_valid = 4'd0;
    done_tag = '0;
    entry_valid = 1'b0;
    entry_tag = 13'd0;
    entry_data = 48'd0;
    delta_request = 8'd0;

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
    $display("test %s, %0d subbands, %0d updates each, completions %s, pivot %0d cycles after beat 0 at the cell", test,
             active, updates, scripted ? "placed by the case" : (test == "uneven") ? "0 to 2 cycles apart" :
             (gap == 0) ? "four a cycle" : $sformatf("%0d cycles apart", gap), pivot_latency);

    // DELTA into every diagonal word, as a restart does
    @(negedge clk);
    delta_request = 8'hFF;
    @(negedge clk);
    delta_request = 8'h00;
    while (deltas_done < SUBBANDS)
      @(posedge clk);

    // the out-of-phase subband enters first, and the late entry waits for its case
    if (test == "overtake") begin
      $display("case: burst of %0d, the rest %0d cycles apart, offset %0d", burst, gap, offset);
      entry_queue.push_back(outlier);
    end
    if (test == "late_entry")
      $display("case: on-time pivot from cell %0d after row %0d", on_time_cell, held_row);
    for (int s = 0; s < active; s++) begin
      running[s] = 1'b1;
      updates_left[s] = updates;
      if (!(test == "overtake" && s == outlier) && s != late_subband)
        entry_queue.push_back(s);
    end
    started = 1'b1;

    while (1) begin
      logic any_running;
      @(posedge clk);
      any_running = 1'b0;
      for (int s = 0; s < SUBBANDS; s++)
        if (running[s])
          any_running = 1'b1;
      if (!any_running)
        break;
    end
    repeat (20) @(posedge clk);
    $display("cycles %0d", cycle);
    finish_run();
  end

endmodule
