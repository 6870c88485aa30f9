// Per-subband angle registers, row completion tracking and the angle bus.
module abf_vec_angle (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             angle_write,
  input  logic [2:0]       angle_write_subband,
  input  logic [12:0]      angle_write_tag,
  input  logic             angle_write_tzero,
  input  logic [23:0]      angle_write_y,
  input  logic [47:0]      angle_write_p,
  input  logic [47:0]      angle_write_lp,
  input  logic [47:0]      angle_write_linvp,
  input  logic [7:0][23:0] prefetch_lr,
  input  logic [7:0][23:0] prefetch_llr,
  input  logic [7:0][23:0] prefetch_r,
  input  logic [3:0]       done_valid,
  input  logic [4*13-1:0]  done_tag,
  output logic [7:0]       pass_done,
  output logic             angle_valid,
  output logic [1:0]       angle_beat,
  output logic [12:0]      angle_tag,
  output logic [71:0]      angle_data
);

  localparam logic [23:0] ONE = 24'h3F0000;

  // ANGLE REGISTERS
  // Each holds y and the factors of the three beat products of one row, all written when y is ready.
  logic [12:0] hold_tag   [8];
  logic        hold_tzero [8];
  logic [23:0] hold_y     [8];
  logic [47:0] hold_p     [8];
  logic [47:0] hold_lp    [8];
  logic [47:0] hold_linvp [8];
  logic [23:0] hold_lr    [8];
  logic [23:0] hold_llr   [8];
  logic [23:0] hold_r     [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (angle_write && angle_write_subband == 3'(s)) begin
        hold_tag[s] <= angle_write_tag;
        hold_tzero[s] <= angle_write_tzero;
        hold_y[s] <= angle_write_y;
        hold_p[s] <= angle_write_p;
        hold_lp[s] <= angle_write_lp;
        hold_linvp[s] <= angle_write_linvp;
        hold_lr[s] <= prefetch_lr[s];
        hold_llr[s] <= prefetch_llr[s];
        hold_r[s] <= prefetch_r[s];
      end
    end
  end

  // ROW COMPLETION
  // Done bits gather from beat 0 of a row on; the next row of the subband is released once all four are in.
  // row_complete is a register of its own so that the bus arbiter reads one flop per subband.
  logic [7:0][3:0] done_seen;
  logic [7:0][3:0] done_arrive;
  logic [7:0]      row_complete;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        done_arrive[s][k] = done_valid[k] && (done_tag[13*k+11 +: 2] != 2'd3) && (done_tag[13*k+6 +: 3] == 3'(s));
      end
    end
  end

  // ARBITRATION
  // Earliest deadline first. A due beat 0 must go within 6 cycles of becoming due, and beats 1 and 2
  // within 20 and 21 cycles of their beat 0, since the next angle of the subband can be written 21 cycles
  // after it. urgency counts up to 21 at each deadline: 15 plus the cycles waited for a beat 0, the cycles
  // since beat 0 plus one for beat 1, and the cycles since beat 0 for beat 2. The most urgent beat goes,
  // beats 1 and 2 first on a tie, then the lower subband.
  logic [7:0]      hold_valid;
  logic [7:0][1:0] beat_next;
  logic [7:0]      released;
  logic [7:0]      eligible;
  logic [7:0]      later_beat;       // beat 1 or 2 is next
  logic [7:0][5:0] urgency;
  logic [7:0]      grant_select;     // one-hot form of grant_subband
  logic            grant;
  logic [2:0]      grant_subband;
  logic [1:0]      grant_beat;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      released[s] = hold_tag[s][10] || row_complete[s];
      eligible[s] = hold_valid[s] && (released[s] || beat_next[s] != 2'd0);
      later_beat[s] = beat_next[s] != 2'd0;
    end
    for (int s = 0; s < 8; s++) begin
      grant_select[s] = eligible[s];
      for (int t = 0; t < 8; t++) begin
        if (t != s && eligible[t]) begin
          if (urgency[t] > urgency[s]
              || (urgency[t] == urgency[s] && (later_beat[t] && !later_beat[s]
                                                || (later_beat[t] == later_beat[s] && t < s)))) begin
            grant_select[s] = 1'b0;
          end
        end
      end
    end
    grant = eligible != '0;
    grant_subband = 3'd0;
    grant_beat = '0;
    for (int s = 0; s < 8; s++) begin
      grant_subband |= grant_select[s] ? 3'(s) : 3'd0;
      grant_beat |= grant_select[s] ? beat_next[s] : 2'd0;
    end
  end

  // STATE
  logic [7:0] last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      beat_next <= '0;
      done_seen <= '0;
      row_complete <= '0;
      last_row <= '0;
      pass_done <= '0;
      urgency <= {8{6'd15}};
    end else begin
      for (int s = 0; s < 8; s++) begin
        pass_done[s] <= last_row[s] && row_complete[s];
        if (grant_select[s]) begin
          urgency[s] <= (beat_next[s] == 2'd0) ? 6'd2 : (beat_next[s] == 2'd1) ? urgency[s] : 6'd15;
        end else if (eligible[s]) begin
          urgency[s] <= (urgency[s] == 6'd63) ? urgency[s] : urgency[s] + 6'd1;
        end else begin
          urgency[s] <= 6'd15;
        end
        if (grant_select[s]) begin
          beat_next[s] <= beat_next[s] + 2'd1;
          if (beat_next[s] == 2'd2) begin
            hold_valid[s] <= 1'b0;
          end
        end
        if (angle_write && angle_write_subband == 3'(s)) begin
          hold_valid[s] <= 1'b1;
          beat_next[s] <= 2'd0;
        end
        if (grant_select[s] && beat_next[s] == 2'd0) begin
          done_seen[s] <= '0;
          row_complete[s] <= 1'b0;
          last_row[s] <= (hold_tag[s][5:2] == 4'd15);
        end else begin
          done_seen[s] <= done_seen[s] | done_arrive[s];
          row_complete[s] <= ((done_seen[s] | done_arrive[s]) == 4'hF);
          if (last_row[s] && row_complete[s]) begin
            last_row[s] <= 1'b0;
          end
        end
      end
    end
  end

  // BEAT OPERANDS
  // c = Lc = cinv = 1.0 in frozen passes and where t is zero, formed as 1.0 * 1.0. Each subband forms its
  // own factors from its own next beat, and the grant picks one set.
  logic [7:0]       subband_unit;
  logic [7:0][23:0] subband_real;
  logic [7:0][47:0] subband_complex;
  logic             grant_unit;
  logic [23:0]      real_factor;
  logic [47:0]      complex_factor;
  logic [23:0]      grant_y;
  logic [12:0]      grant_tag;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      subband_unit[s] = (hold_tag[s][12:11] != 2'd0) || hold_tzero[s];
      case (beat_next[s])
        2'd0: begin
          subband_real[s] = hold_lr[s];
          subband_complex[s] = (hold_tag[s][12:11] != 2'd0) ? hold_p[s] : hold_lp[s];
        end
        2'd1: begin
          subband_real[s] = hold_llr[s];
          subband_complex[s] = hold_p[s];
        end
        default: begin
          subband_real[s] = hold_r[s];
          subband_complex[s] = hold_linvp[s];
        end
      endcase
    end
    grant_unit = 1'b0;
    real_factor = '0;
    complex_factor = '0;
    grant_y = '0;
    grant_tag = '0;
    for (int s = 0; s < 8; s++) begin
      grant_unit |= grant_select[s] && subband_unit[s];
      real_factor |= grant_select[s] ? subband_real[s] : 24'd0;
      complex_factor |= grant_select[s] ? subband_complex[s] : 48'd0;
      grant_y |= grant_select[s] ? hold_y[s] : 24'd0;
      grant_tag |= grant_select[s] ? hold_tag[s] : 13'd0;
    end
  end

  logic [23:0] operand_real_a;
  logic [23:0] operand_real_b;
  logic [47:0] operand_complex;
  logic [23:0] operand_y;
  logic        bus_valid [1:2];
  logic [1:0]  bus_beat  [1:2];
  logic [12:0] bus_tag   [1:2];

  always_ff @(posedge clk) begin
    operand_real_a <= grant_unit ? ONE : real_factor;
    operand_real_b <= grant_unit ? ONE : grant_y;
    operand_complex <= complex_factor;
    operand_y <= grant_y;
    bus_beat[1] <= grant_beat;
    bus_tag[1] <= grant_tag;
    bus_beat[2] <= bus_beat[1];
    bus_tag[2] <= bus_tag[1];
    angle_beat <= bus_beat[2];
    angle_tag <= bus_tag[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid[1] <= 1'b0;
      bus_valid[2] <= 1'b0;
      angle_valid <= 1'b0;
    end else begin
      bus_valid[1] <= grant;
      bus_valid[2] <= bus_valid[1];
      angle_valid <= bus_valid[2];
    end
  end

  // BEAT PRODUCTS
  // The multipliers' output registers drive the bus.
  abf_fp24_mul u_mul_c (
    .clk     (clk),
    .a       (operand_real_a),
    .b       (operand_real_b),
    .product (angle_data[23:0])
  );

  abf_fp24_mul u_mul_s_re (
    .clk     (clk),
    .a       (operand_complex[23:0]),
    .b       (operand_y),
    .product (angle_data[47:24])
  );

  abf_fp24_mul u_mul_s_im (
    .clk     (clk),
    .a       (operand_complex[47:24]),
    .b       (operand_y),
    .product (angle_data[71:48])
  );

`ifndef SYNTHESIS
  // RECURRENCE CHECK
  // Cycles from one angle register write of a subband to the next, less those in which the first angle
  // waited for the row before it to complete.
  logic [7:0] waiting;
  int         recurrence [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      waiting[s] = hold_valid[s] && (beat_next[s] == 2'd0) && !released[s];
    end
  end

  // The deadlines of beats 1 and 2 rest on the next angle write coming 21 cycles after beat 0 at the
  // earliest.
  int since_first [8];

  always_ff @(posedge clk or negedge rst_n) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        since_first[s] <= 1000;
      end else if (grant_select[s] && beat_next[s] == 2'd0) begin
        since_first[s] <= 1;
      end else if (since_first[s] < 1000) begin
        since_first[s] <= since_first[s] + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (angle_write && angle_write_subband == 3'(s)) begin
        recurrence[s] <= 0;
      end else if (!waiting[s] && recurrence[s] < 1000) begin
        recurrence[s] <= recurrence[s] + 1;
      end
    end
  end

  // ARBITRATION CHECK
  // The deadlines read again from the beats' own state: cycles since a beat 0 became due, or since the
  // grant of beat 0 for beats 1 and 2, give each subband's urgency, and the grant must go to the highest,
  // beats 1 and 2 first on a tie, then the lower subband.
  logic [7:0] check_eligible;
  int         check_wait   [8];
  int         check_key    [8];
  logic [7:0] check_select;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      check_eligible[s] = hold_valid[s] && (hold_tag[s][10] || row_complete[s] || beat_next[s] != 2'd0);
      check_key[s] = (beat_next[s] == 2'd0) ? 15 + check_wait[s] : check_wait[s] + ((beat_next[s] == 2'd1) ? 1 : 0);
      if (check_key[s] > 63) begin
        check_key[s] = 63;
      end
    end
    for (int s = 0; s < 8; s++) begin
      check_select[s] = check_eligible[s];
      for (int t = 0; t < 8; t++) begin
        if (t != s && check_eligible[t]
            && (check_key[t] > check_key[s]
                || (check_key[t] == check_key[s]
                    && ((beat_next[t] != 2'd0) && (beat_next[s] == 2'd0)
                        || ((beat_next[t] != 2'd0) == (beat_next[s] != 2'd0) && t < s))))) begin
          check_select[s] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        check_wait[s] <= 0;
      end else if (check_select[s] && beat_next[s] == 2'd0) begin
        check_wait[s] <= 1;
      end else if (check_select[s] && beat_next[s] == 2'd2) begin
        check_wait[s] <= 0;
      end else if (check_eligible[s]) begin
        check_wait[s] <= check_wait[s] + 1;
      end else begin
        check_wait[s] <= 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (check_eligible[s] && int'(urgency[s]) != check_key[s]) begin
          $error("urgency of subband %0d is %0d, its deadline gives %0d", s, urgency[s], check_key[s]);
        end
      end
      if (grant_select != check_select) begin
        $error("angle bus grant %b, the deadlines give %b", grant_select, check_select);
      end
    end
  end

  // The bound on recurrence is checked in the vectorize cell, which knows whether the pivot came on time.
  for (genvar s = 0; s < 8; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (angle_write && angle_write_subband == 3'(s)) |-> (!hold_valid[s] || (grant && grant_subband == 3'(s) && grant_beat == 2'd2)))
      else $error("angle register of subband %0d overwritten", s);

    assert property (@(posedge clk) disable iff (!rst_n)
      (angle_write && angle_write_subband == 3'(s)) |-> (since_first[s] >= 21))
      else $error("angle of subband %0d written %0d cycles after its beat 0", s, since_first[s]);

    assert property (@(posedge clk) disable iff (!rst_n)
      (done_arrive[s] & done_seen[s]) == 4'd0)
      else $error("second done for one row of subband %0d", s);
  end
`endif

endmodule
