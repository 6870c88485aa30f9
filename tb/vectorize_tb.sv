`timescale 1ns/1ps
module vectorize_tb;

  localparam int SUBBANDS = 8;
  localparam int CELLS = 4;
  localparam int BOUND = 28;
  localparam int ANGLE_AFTER_PIVOT = 12;  // pivot at the port to angle register: input register and 11 stages
  localparam int READ_CYCLES = 6;         // an element's SRAM read, as a first element without its operands
  localparam int WRITE_CYCLES = 9;        // multiplier slot to write-back, taken as long as beat 0 to pivot
  localparam int WHEEL = 4096;
  localparam logic [23:0] LAMBDA = 24'h3EFAE1;      // 0.99
  localparam logic [23:0] LAMBDA_INV = 24'h3F0296;  // 1/0.99
  localparam logic [23:0] DELTA = 24'h3F0000;       // 1.0
  localparam logic [47:0] PIVOT = {24'h3D0000, 24'h3E0000};

  // RUN SETTINGS
  real   period_ns;
  string test;
  int    active;
  int    updates;
  int    gap;
  int    pivot_latency;
  int    timeout_us;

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
  int completions [$];
  int pivots_meeting;
  logic round_shown;

  // RETURN SCHEDULE
  logic        pivot_due [CELLS][WHEEL];
  logic [12:0] pivot_due_tag [CELLS][WHEEL];
  logic        done_due [CELLS][WHEEL];
  logic [12:0] done_due_tag [CELLS][WHEEL];

  // ENTRIES
  int   entry_queue [$];
  int   deltas_done;
  logic started;

  // ANGLE BUS
  task automatic observe_angle(input int now);
    int s;
    int row;
    int owner;
    int slot;
    int wait_cycles;
    int recurrence;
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

    if (angle_beat != 2'd0) begin
      if (int'(angle_beat) != beats_seen[s] || angle_tag != row_tag[s])
        fail($sformatf("beat %0d of subband %0d row %0d out of order (%0d beats of row %0d seen)", angle_beat, s,
                       row, beats_seen[s], row_tag[s][5:2]));
      beats_seen[s] = beats_seen[s] + 1;
      if (angle_beat == 2'd2) begin
        beat2_cycle[s] = now;
        row_open[s] = 1'b1;
      end
      return;
    end

    // beat 0 of a new row
    if (beats_seen[s] != 3 && beats_seen[s] != 0)
      fail($sformatf("beat 0 of subband %0d row %0d after %0d beats of the row before", s, row, beats_seen[s]));
    if (angle_tag[10]) begin
      if (row != 0)
        fail($sformatf("entry angle of subband %0d at row %0d", s, row));
    end else begin
      if (row != int'(row_tag[s][5:2]) + 1 || complete_cycle[s] < 0 || complete_cycle[s] >= now) begin
        fail($sformatf("angle of subband %0d row %0d before row %0d completed", s, row, row_tag[s][5:2]));
      end else begin
        wait_cycles = max2(0, complete_cycle[s] + 1 - (pivot_cycle[s] + ANGLE_AFTER_PIVOT));
        recurrence = now - beat0_cycle[s] - wait_cycles;
        recurrence_count[s] = recurrence_count[s] + 1;
        if (recurrence > recurrence_worst[s])
          recurrence_worst[s] = recurrence;
        if (recurrence < recurrence_least[s])
          recurrence_least[s] = recurrence;
        if (recurrence > BOUND) begin
          recurrence_over = recurrence_over + 1;
          fail($sformatf("recurrence of subband %0d row %0d is %0d cycles (%0d from beat 0 of row %0d, %0d waiting)", s,
                         row, recurrence, recurrence + wait_cycles, row - 1, wait_cycles));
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
      slot = now + 1 + pivot_latency;
      while (pivot_due[owner][slot % WHEEL])
        slot = slot + 1;
      pivot_due[owner][slot % WHEEL] = 1'b1;
      pivot_due_tag[owner][slot % WHEEL] = angle_tag;
      pivot_cycle[s] = slot;
    end
  endtask

  // DONE SCHEDULE
  // Every running subband has one row out. The earliest done of each cell follows its multiplier, one half per
  // cycle, in the order of the angles. The row of the i-th angle completes at first + offset(i), its closing done
  // from cell i mod 4 and the other three no later, at most one done per cell and cycle.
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
        finish[s] = (test == "burst") ? first + attempt + i / CELLS : first + attempt + i * gap;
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
        entry_valid <= 1'b0;
      end else if (!entry_valid && started && entry_queue.size() > 0) begin
        entry_valid <= 1'b1;
        entry_tag <= {2'd0, 1'b1, 1'(passes_done[entry_queue[0]] % 2), 3'(entry_queue[0]), 4'd0, 2'd0};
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
      if (any_running && all_open)
        plan_round(now);

      if ($countones({pivot_due[0][slot], pivot_due[1][slot], pivot_due[2][slot], pivot_due[3][slot]}) > 1)
        pivots_meeting = pivots_meeting + 1;
      for (int k = 0; k < CELLS; k++) begin
        pivot_valid[k] <= pivot_due[k][slot];
        pivot_tag[13*k +: 13] <= pivot_due_tag[k][slot];
        done_valid[k] <= done_due[k][slot];
        done_tag[13*k +: 13] <= done_due_tag[k][slot];
        pivot_due[k][slot] = 1'b0;
        done_due[k][slot] = 1'b0;
      end
    end
  end

  // SUMMARY
  task automatic finish_run();
    int most;
    int nearby;
    int total;
    int worst;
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
    $display("%0d row completions, at most %0d of them within two cycles; %0d recurrences over %0d cycles",
             completions.size(), most, recurrence_over, BOUND);
    $display("cycles with pivots of two cells at the vectorize cell: %0d", pivots_meeting);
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
      gap = 4;
    if (!$value$plusargs("pivot_latency=%d", pivot_latency))
      pivot_latency = 9;
    timeout_us = 500;

    errors = 0;
    cycle = 0;
    recurrence_over = 0;
    pivots_meeting = 0;
    round_shown = 1'b0;
    deltas_done = 0;
    started = 1'b0;
    for (int k = 0; k < CELLS; k++) begin
      multiplier_free[k] = 0;
      for (int n = 0; n < WHEEL; n++) begin
        pivot_due[k][n] = 1'b0;
        pivot_due_tag[k][n] = 13'd0;
        done_due[k][n] = 1'b0;
        done_due_tag[k][n] = 13'd0;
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
    end
    if (test != "burst" && test != "spread") begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    if (active < 1 || active > SUBBANDS || updates < 1 || gap < 1 || pivot_latency < 9) begin
      fail("bench: subbands 1 to 8, updates and gap at least 1, pivot latency at least 9");
      finish_run();
    end

    clk = 1'b0;
    rst_n = 1'b0;
    pivot_valid = 4'd0;
    pivot_tag = '0;
    pivot_data = {CELLS{PIVOT}};
    done_valid = 4'd0;
    done_tag = '0;
    entry_valid = 1'b0;
    entry_tag = 13'd0;
    entry_data = PIVOT;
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
    $display("test %s, %0d subbands, %0d updates each, pivot %0d cycles after beat 0 at the cell%s", test, active,
             updates, pivot_latency, (test == "spread") ? $sformatf(", completions %0d cycles apart", gap) : "");

    // DELTA into every diagonal word, as a restart does
    @(negedge clk);
    delta_request = 8'hFF;
    @(negedge clk);
    delta_request = 8'h00;
    while (deltas_done < SUBBANDS)
      @(posedge clk);

    for (int s = 0; s < active; s++) begin
      running[s] = 1'b1;
      updates_left[s] = updates;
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
