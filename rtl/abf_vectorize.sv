// Vectorize cell: angles of every row from its pivot and the diagonal, and the diagonal itself.
module abf_vectorize (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [23:0]     lambda,
  input  logic [23:0]     lambda_inv,
  input  logic [23:0]     delta,
  input  logic [3:0]      pivot_valid,
  input  logic [4*13-1:0] pivot_tag,
  input  logic [4*48-1:0] pivot_data,
  input  logic [3:0]      done_valid,
  input  logic [4*13-1:0] done_tag,
  input  logic            entry_valid,
  input  logic [12:0]     entry_tag,
  input  logic [47:0]     entry_data,
  output logic            entry_ready,
  input  logic [7:0]      delta_request,
  output logic [7:0]      delta_done,
  output logic [7:0]      pass_done,
  output logic            angle_valid,
  output logic [1:0]      angle_beat,
  output logic [12:0]     angle_tag,
  output logic [71:0]     angle_data,
  output logic            diag_rd_en,
  output logic [7:0]      diag_rd_addr,
  input  logic [31:0]     diag_rd_data,
  output logic            diag_wr_en,
  output logic [7:0]      diag_wr_addr,
  output logic [31:0]     diag_wr_data,
  input  logic            inject_valid,
  input  logic            inject_double,
  output logic            ecc_corr,
  output logic            ecc_uncorr
);

  localparam logic [23:0] ONE = 24'h3F0000;

  // PIVOT QUEUES
  logic [3:0]       queue_pop;
  logic [3:0]       queue_pop_tail;
  logic [3:0]       head_valid;
  logic [3:0][60:0] head_data;
  logic [3:0]       tail_valid;
  logic [3:0][60:0] tail_data;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    abf_vec_pivot_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (pivot_valid[k]),
      .push_data  ({pivot_tag[13*k +: 13], pivot_data[48*k +: 48]}),
      .pop        (queue_pop[k]),
      .pop_tail   (queue_pop_tail[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .tail_valid (tail_valid[k]),
      .tail_data  (tail_data[k])
    );
  end

  // PIPELINE REGISTERS
  // Stage n holds the row whose pivot was selected n cycles before.
  localparam int LAST = 10;

  logic [LAST:0] stage_valid;        // packed, so that every RTL reader numbers its bits by stage
  logic [12:0] stage_tag   [0:LAST];
  logic [47:0] stage_p     [0:8];      // the pivot, to the angle register write at stage 8

  // PIVOT DUE
  // A pivot that is on time is in its queue 9 cycles after its beat 0 leaves on the angle bus. The delay
  // line names the subband whose pivot is due in each cycle, so that a late pivot, from an entry row that
  // a cell read without its operands, never holds back one that is on time.
  localparam int DUE_CYCLES = 9;

  logic [DUE_CYCLES:1] due_valid;
  logic [2:0]          due_subband [1:DUE_CYCLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_valid <= '0;
    end else begin
      due_valid <= {due_valid[DUE_CYCLES-1:1], angle_valid && (angle_beat == 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    due_subband[1] <= angle_tag[8:6];
    for (int n = 2; n <= DUE_CYCLES; n++) begin
      due_subband[n] <= due_subband[n-1];
    end
  end

  // SELECTION
  // A pivot goes ahead only once the prefetch of its row is in. The pivot due in this cycle goes first,
  // from the head or the tail of its queue, then the other cell pivots in turn; a pass entry takes a cycle
  // that no cell pivot wants.
  logic [7:0]  prefetch_ready;
  logic [3:0]  due_head;
  logic [3:0]  due_tail;
  logic [3:0]  candidate;
  logic [1:0]  queue_pointer;
  logic [7:0]  rotated;
  logic [1:0]  offset;
  logic        take_due;
  logic        take_queue;
  logic [1:0]  take_index;
  logic        entry_prefetched;
  logic        take_entry;
  logic        select_valid;
  logic [12:0] select_tag;
  logic [47:0] select_p;
  logic [60:0] head;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      due_head[k] = due_valid[DUE_CYCLES] && head_valid[k] && (head_data[k][54 +: 3] == due_subband[DUE_CYCLES])
                    && prefetch_ready[head_data[k][54 +: 3]];
      due_tail[k] = due_valid[DUE_CYCLES] && tail_valid[k] && (tail_data[k][54 +: 3] == due_subband[DUE_CYCLES])
                    && prefetch_ready[tail_data[k][54 +: 3]];
      candidate[k] = head_valid[k] && prefetch_ready[head_data[k][54 +: 3]];
    end
    take_due = (due_head | due_tail) != '0;
    rotated = {candidate, candidate} >> queue_pointer;
    offset = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (rotated[n]) begin
        offset = 2'(n);
      end
    end
    take_queue = (candidate != '0) || take_due;
    take_index = queue_pointer + offset;
    for (int k = 0; k < 4; k++) begin
      if (due_head[k] || due_tail[k]) begin
        take_index = 2'(k);
      end
    end
    take_entry = !take_queue && entry_prefetched && prefetch_ready[entry_tag[8:6]];
    select_valid = take_queue || take_entry;
    head = (due_tail != '0) ? tail_data[take_index] : head_data[take_index];
    if (take_queue) begin
      // Row i + 1 of the same pass, not an entry row; a pivot comes from rows 0 to 14 only
      select_tag = (head[60:48] & ~13'h0400) + 13'h0004;
      select_p = head[47:0];
    end else begin
      select_tag = entry_tag;
      select_p = entry_data;
    end
    queue_pop = (take_queue && due_tail == '0) ? (4'd1 << take_index) : 4'd0;
    queue_pop_tail = due_tail;
  end

  assign entry_ready = take_entry;

  // ENTRY PREFETCH
  // The pipeline's own next-row request at stage 5 has the prefetch port first.
  logic        next_issue;
  logic        entry_issue;
  logic        issue_valid;
  logic [2:0]  issue_subband;
  logic [3:0]  issue_row;
  logic        issue_frozen;

  assign next_issue = stage_valid[5] && (stage_tag[5][5:2] != 4'd15);
  assign entry_issue = entry_valid && !entry_prefetched && !next_issue;
  assign issue_valid = next_issue || entry_issue;
  assign issue_subband = next_issue ? stage_tag[5][8:6] : entry_tag[8:6];
  assign issue_row = next_issue ? stage_tag[5][5:2] + 4'd1 : entry_tag[5:2];
  assign issue_frozen = next_issue ? (stage_tag[5][12:11] != 2'd0) : (entry_tag[12:11] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_prefetched <= 1'b0;
      queue_pointer <= 2'd0;
    end else begin
      if (entry_issue) begin
        entry_prefetched <= 1'b1;
      end else if (take_entry) begin
        entry_prefetched <= 1'b0;
      end
      if (take_queue && !take_due) begin
        queue_pointer <= take_index + 2'd1;
      end
    end
  end

  logic [7:0][23:0] prefetch_q;
  logic [7:0][23:0] prefetch_lr;
  logic [7:0][23:0] prefetch_llr;
  logic [7:0][23:0] prefetch_r;

  abf_vec_prefetch u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .lambda          (lambda),
    .issue_valid     (issue_valid),
    .issue_subband   (issue_subband),
    .issue_row       (issue_row),
    .issue_frozen    (issue_frozen),
    .consume_valid   (select_valid),
    .consume_subband (select_tag[8:6]),
    .ready           (prefetch_ready),
    .q_all           (prefetch_q),
    .lr_all          (prefetch_lr),
    .llr_all         (prefetch_llr),
    .r_all           (prefetch_r),
    .rd_en           (diag_rd_en),
    .rd_addr         (diag_rd_addr),
    .rd_data         (diag_rd_data),
    .ecc_corr        (ecc_corr),
    .ecc_uncorr      (ecc_uncorr)
  );

  // STAGE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= LAST; n++) begin
        stage_valid[n] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= select_valid;
      for (int n = 1; n <= LAST; n++) begin
        stage_valid[n] <= stage_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= select_tag;
    stage_p[0] <= select_p;
    for (int n = 1; n <= LAST; n++) begin
      stage_tag[n] <= stage_tag[n-1];
    end
    for (int n = 1; n <= 8; n++) begin
      stage_p[n] <= stage_p[n-1];
    end
  end

  // STAGE 0: SQUARES
  // A frozen pass leaves the pivot out of t; a zero exponent makes the square +0.
  logic        frozen_0;
  logic [23:0] square_re_operand;
  logic [23:0] square_im_operand;
  logic [23:0] square_re;
  logic [23:0] square_im;

  assign frozen_0 = (stage_tag[0][12:11] != 2'd0);
  assign square_re_operand = {stage_p[0][23], stage_p[0][22:16] & {7{!frozen_0}}, stage_p[0][15:0]};
  assign square_im_operand = {stage_p[0][47], stage_p[0][46:40] & {7{!frozen_0}}, stage_p[0][39:24]};

  abf_fp24_mul u_mul_square_re (
    .clk     (clk),
    .a       (square_re_operand),
    .b       (square_re_operand),
    .product (square_re)
  );

  abf_fp24_mul u_mul_square_im (
    .clk     (clk),
    .a       (square_im_operand),
    .b       (square_im_operand),
    .product (square_im)
  );

  // STAGE 2: T
  logic [23:0] q_selected;
  logic [23:0] t;

  always_ff @(posedge clk) begin
    q_selected <= prefetch_q[stage_tag[1][8:6]];
  end

  abf_fp24_sum3 u_sum_t (
    .clk (clk),
    .a   (q_selected),
    .b   (square_re),
    .c   (square_im),
    .sum (t)
  );

  // STAGE 5: RECIPROCAL SQUARE ROOT
  logic [23:0] y;
  logic [23:0] t_delay     [6:8];
  logic        tzero_delay [6:8];

  abf_rsqrt #(.STAGES(3)) u_rsqrt (
    .clk (clk),
    .t   (t),
    .y   (y)
  );

  always_ff @(posedge clk) begin
    t_delay[6] <= t;
    tzero_delay[6] <= (t[22:16] == 7'd0);
    for (int n = 7; n <= 8; n++) begin
      t_delay[n] <= t_delay[n-1];
      tzero_delay[n] <= tzero_delay[n-1];
    end
  end

  // STAGE 6: LAMBDA P AND LAMBDA_INV P
  // mul(1.0, p) is exactly p, so a frozen pass gets p itself for its third beat.
  logic [23:0] linv_factor;
  logic [47:0] lp;
  logic [47:0] linvp;

  always_ff @(posedge clk) begin
    linv_factor <= (stage_tag[5][12:11] != 2'd0) ? ONE : lambda_inv;
  end

  abf_fp24_mul u_mul_lp_re (
    .clk     (clk),
    .a       (lambda),
    .b       (stage_p[6][23:0]),
    .product (lp[23:0])
  );

  abf_fp24_mul u_mul_lp_im (
    .clk     (clk),
    .a       (lambda),
    .b       (stage_p[6][47:24]),
    .product (lp[47:24])
  );

  abf_fp24_mul u_mul_linvp_re (
    .clk     (clk),
    .a       (linv_factor),
    .b       (stage_p[6][23:0]),
    .product (linvp[23:0])
  );

  abf_fp24_mul u_mul_linvp_im (
    .clk     (clk),
    .a       (linv_factor),
    .b       (stage_p[6][47:24]),
    .product (linvp[47:24])
  );

  // STAGE 8: RHO
  logic [23:0] rho;

  abf_fp24_mul u_mul_rho (
    .clk     (clk),
    .a       (t_delay[8]),
    .b       (y),
    .product (rho)
  );

  abf_vec_diag_write u_diag_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .delta         (delta),
    .rho_valid     (stage_valid[LAST] && (stage_tag[LAST][12:11] == 2'd0)),
    .rho_subband   (stage_tag[LAST][8:6]),
    .rho_row       (stage_tag[LAST][5:2]),
    .rho           (rho),
    .delta_request (delta_request),
    .delta_done    (delta_done),
    .inject_valid  (inject_valid),
    .inject_double (inject_double),
    .wr_en         (diag_wr_en),
    .wr_addr       (diag_wr_addr),
    .wr_data       (diag_wr_data)
  );

  // ANGLE REGISTERS AND BUS
  abf_vec_angle u_angle (
    .clk                 (clk),
    .rst_n               (rst_n),
    .angle_write         (stage_valid[8]),
    .angle_write_subband (stage_tag[8][8:6]),
    .angle_write_tag     (stage_tag[8]),
    .angle_write_tzero   (tzero_delay[8]),
    .angle_write_y       (y),
    .angle_write_p       (stage_p[8]),
    .angle_write_lp      (lp),
    .angle_write_linvp   (linvp),
    .prefetch_lr         (prefetch_lr),
    .prefetch_llr        (prefetch_llr),
    .prefetch_r          (prefetch_r),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .pass_done           (pass_done),
    .angle_valid         (angle_valid),
    .angle_beat          (angle_beat),
    .angle_tag           (angle_tag),
    .angle_data          (angle_data)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) entry_prefetched |-> entry_valid)
    else $error("pass entry withdrawn before it was taken");

  // RECURRENCE CHECK
  // A pivot is late when it is not in its queue in the cycle in which it is due. The next rows of entry
  // rows whose pivot came late are outside the bound of 28 cycles, every other row must keep it.
  logic       due_present;
  logic [7:0] pivot_late;
  logic       stage_late [0:8];

  always_comb begin
    due_present = 1'b0;
    for (int k = 0; k < 4; k++) begin
      due_present |= head_valid[k] && (head_data[k][54 +: 3] == due_subband[DUE_CYCLES]);
      due_present |= tail_valid[k] && (tail_data[k][54 +: 3] == due_subband[DUE_CYCLES]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_late <= '0;
      for (int n = 0; n <= 8; n++) begin
        stage_late[n] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (take_queue && head[56:54] == 3'(s)) begin
          pivot_late[s] <= 1'b0;
        end else if (due_valid[DUE_CYCLES] && due_subband[DUE_CYCLES] == 3'(s) && !due_present) begin
          pivot_late[s] <= 1'b1;
        end
      end
      stage_late[0] <= take_queue && pivot_late[head[56:54]] && head[58];
      for (int n = 1; n <= 8; n++) begin
        stage_late[n] <= stage_late[n-1];
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_recurrence
    assert property (@(posedge clk) disable iff (!rst_n)
      (stage_valid[8] && stage_tag[8][8:6] == 3'(s) && !stage_tag[8][10] && !stage_late[8])
      |-> (u_angle.recurrence[s] < 28))
      else $error("recurrence of subband %0d row %0d is %0d cycles", s, stage_tag[8][5:2], u_angle.recurrence[s] + 1);
  end
`endif

endmodule
