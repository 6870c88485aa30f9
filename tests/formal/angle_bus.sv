module angle_bus #(
  parameter int WRITE_GAP = 21      // least cycles from a beat 0 to the next angle write of its subband
) (
  input logic             clk,
  input logic             rst_n,
  input logic             angle_write,
  input logic [2:0]       angle_write_subband,
  input logic [12:0]      angle_write_tag,
  input logic             angle_write_tzero,
  input logic [23:0]      angle_write_y,
  input logic [47:0]      angle_write_p,
  input logic [47:0]      angle_write_lp,
  input logic [47:0]      angle_write_linvp,
  input logic [7:0][23:0] prefetch_lr,
  input logic [7:0][23:0] prefetch_llr,
  input logic [7:0][23:0] prefetch_r,
  input logic [3:0]       done_valid,
  input logic [4*13-1:0]  done_tag
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HELD = 3'd1;
  localparam logic [2:0] DUE  = 3'd2;
  localparam logic [2:0] BEAT1 = 3'd3;
  localparam logic [2:0] BEAT2 = 3'd4;

  abf_vec_angle u_angle (
    .clk                 (clk),
    .rst_n               (rst_n),
    .angle_write         (angle_write),
    .angle_write_subband (angle_write_subband),
    .angle_write_tag     (angle_write_tag),
    .angle_write_tzero   (angle_write_tzero),
    .angle_write_y       (angle_write_y),
    .angle_write_p       (angle_write_p),
    .angle_write_lp      (angle_write_lp),
    .angle_write_linvp   (angle_write_linvp),
    .prefetch_lr         (prefetch_lr),
    .prefetch_llr        (prefetch_llr),
    .prefetch_r          (prefetch_r),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .pass_done           (),
    .angle_valid         (),
    .angle_beat          (),
    .angle_tag           (),
    .angle_data          ()
  );

  // RESET
  // Reset is held in the first cycle only. A later reset returns every register that the checks read to
  // the state of the first cycle, so it adds no state to explore. The order checks take any state instead.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifndef ANY_STATE
  always_comb begin
    assume (rst_n == started);
  end
`endif

  // MONITORS
  // since_first counts the cycles from the last beat 0 of each subband and stops at WRITE_GAP, which
  // also stands for no beat 0 yet. waited counts the cycles that a due beat 0 has gone without a grant.
  logic [7:0]      write_to;
  logic [7:0]      first_grant;
  logic [7:0]      due;
  logic [7:0][4:0] since_first;
  logic [7:0][2:0] waited;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_to[s] = angle_write && (angle_write_subband == 3'(s));
      first_grant[s] = u_angle.grant_select[s] && (u_angle.beat_next[s] == 2'd0);
      due[s] = u_angle.hold_valid[s] && (u_angle.beat_next[s] == 2'd0) && u_angle.released[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= {8{5'(WRITE_GAP)}};
      waited <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (first_grant[s]) begin
          since_first[s] <= 5'd1;
        end else if (since_first[s] < 5'(WRITE_GAP)) begin
          since_first[s] <= since_first[s] + 5'd1;
        end
        if (due[s] && !u_angle.grant_select[s]) begin
          waited[s] <= (waited[s] == 3'd7) ? waited[s] : waited[s] + 3'd1;
        end else begin
          waited[s] <= 3'd0;
        end
      end
    end
  end

  // ENVIRONMENT
  // An angle of a subband is written WRITE_GAP cycles after the beat 0 of the angle before it at the
  // earliest, and never while the held angle still waits for its beat 0, since the next pivot of the
  // subband comes from that beat. A cell reports each row of a subband done once. Tags, the moments of
  // the dones and all data are free.
`ifndef ANY_STATE
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (write_to[s]) begin
        assume (since_first[s] >= 5'(WRITE_GAP));
        assume (!(u_angle.hold_valid[s] && u_angle.beat_next[s] == 2'd0));
      end
      assume ((u_angle.done_arrive[s] & u_angle.done_seen[s]) == 4'd0);
    end
  end
`endif

  // ORDER
  // In every cycle with an eligible beat exactly one eligible beat is granted, and none has a higher
  // urgency. This holds in any register state, so the order task checks it in one cycle from a free state.
  logic order_ok;

  always_comb begin
    order_ok = ((u_angle.grant_select & ~u_angle.eligible) == 8'd0)
               && ((u_angle.grant_select & (u_angle.grant_select - 8'd1)) == 8'd0)
               && ((u_angle.grant_select != 8'd0) == (u_angle.eligible != 8'd0));
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        if (u_angle.grant_select[s] && u_angle.eligible[t] && u_angle.urgency[t] > u_angle.urgency[s]) begin
          order_ok = 1'b0;
        end
      end
    end
  end

`ifdef ANY_STATE
  always_comb begin
    if (rst_n) begin
      assert (order_ok);
    end
  end
`else

  // ABSTRACT STATE
  // Each subband maps to one state of angle_bus_model.cpp: idle or beat 1 or beat 2 pending with the
  // cycles since its beat 0, held for row completion, or due with the cycles waited.
  logic [7:0][2:0] phase;
  logic [7:0][4:0] count;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (!u_angle.hold_valid[s]) begin
        phase[s] = IDLE;
        count[s] = since_first[s];
      end else if (u_angle.beat_next[s] == 2'd0 && !u_angle.released[s]) begin
        phase[s] = HELD;
        count[s] = 5'd0;
      end else if (u_angle.beat_next[s] == 2'd0) begin
        phase[s] = DUE;
        count[s] = 5'(waited[s]);
      end else if (u_angle.beat_next[s] == 2'd1) begin
        phase[s] = BEAT1;
        count[s] = since_first[s];
      end else begin
        phase[s] = BEAT2;
        count[s] = since_first[s];
      end
    end
  end

  // The model stops at the first cycle in which an angle could be overwritten or a beat 0 waits its
  // seventh cycle. failed marks the cycles after such a cycle, where the checks below no longer apply.
  logic exposed;
  logic failed;

  always_comb begin
    exposed = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if ((phase[s] == BEAT1 || phase[s] == BEAT2) && since_first[s] >= 5'(WRITE_GAP)
          && !(u_angle.grant_select[s] && phase[s] == BEAT2)) begin
        exposed = 1'b1;
      end
      if (phase[s] == DUE && waited[s] >= 3'd6 && !u_angle.grant_select[s]) begin
        exposed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else if (exposed) begin
      failed <= 1'b1;
    end
  end

  // Held angles whose row completes in this cycle
  logic [7:0] release_next;
  logic [3:0] release_count;

  always_comb begin
    release_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      release_next[s] = (phase[s] == HELD) && ((u_angle.done_seen[s] | u_angle.done_arrive[s]) == 4'hF);
      release_count = release_count + 4'(release_next[s]);
    end
  end

  // Previous cycle of each subband
  logic            previous_valid;
  logic [7:0][2:0] previous_phase;
  logic [7:0][4:0] previous_count;
  logic [7:0]      previous_grant;
  logic [7:0]      previous_write;
  logic [7:0]      previous_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_phase <= '0;
      previous_count <= '0;
      previous_grant <= '0;
      previous_write <= '0;
      previous_release <= '0;
    end else begin
      previous_valid <= 1'b1;
      previous_phase <= phase;
      previous_count <= count;
      previous_grant <= u_angle.grant_select;
      previous_write <= write_to;
      previous_release <= release_next;
    end
  end

  // CHECKS
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      assert (since_first[s] >= 5'd1 && since_first[s] <= 5'(WRITE_GAP));
    end
    if (rst_n && !failed) begin
      for (int s = 0; s < 8; s++) begin

        // urgency as the model reads it
        assert (!(u_angle.hold_valid[s] && u_angle.beat_next[s] == 2'd3));
        case (phase[s])
          DUE:     assert (u_angle.urgency[s] == 6'd15 + 6'(waited[s]));
          BEAT1:   assert (u_angle.urgency[s] == 6'(since_first[s]) + 6'd1);
          BEAT2:   assert (u_angle.urgency[s] == 6'(since_first[s]));
          default: assert (u_angle.urgency[s] == 6'd15 && waited[s] == 3'd0);
        endcase
        assert (u_angle.row_complete[s] == (u_angle.done_seen[s] == 4'hF));

        // steps of the model
        if (previous_valid) begin
          case (previous_phase[s])
            IDLE: begin
              if (previous_write[s]) begin
                assert (previous_count[s] == 5'(WRITE_GAP));
                assert (phase[s] == HELD || (phase[s] == DUE && waited[s] == 3'd0));
              end else begin
                assert (phase[s] == IDLE);
                assert (count[s] == ((previous_count[s] < 5'(WRITE_GAP)) ? previous_count[s] + 5'd1 : previous_count[s]));
              end
            end
            HELD: begin
              assert (!previous_write[s]);
              assert (phase[s] == (previous_release[s] ? DUE : HELD) && count[s] == 5'd0);
            end
            DUE: begin
              assert (!previous_write[s]);
              if (previous_grant[s]) begin
                assert (phase[s] == BEAT1 && count[s] == 5'd1);
              end else begin
                assert (phase[s] == DUE && count[s] == previous_count[s] + 5'd1);
              end
            end
            BEAT1: begin
              assert (!previous_write[s]);
              assert (phase[s] == (previous_grant[s] ? BEAT2 : BEAT1));
              assert (count[s] == previous_count[s] + 5'd1);
            end
            default: begin
              if (previous_write[s]) begin
                assert (previous_grant[s] && previous_count[s] == 5'(WRITE_GAP));
                assert (phase[s] == HELD || (phase[s] == DUE && waited[s] == 3'd0));
              end else if (previous_grant[s]) begin
                assert (phase[s] == IDLE);
                assert (count[s] == ((previous_count[s] < 5'(WRITE_GAP)) ? previous_count[s] + 5'd1 : previous_count[s]));
              end else begin
                assert (phase[s] == BEAT2 && count[s] == previous_count[s] + 5'd1);
              end
            end
          endcase
        end
      end

      // at most four held angles become due in one cycle
      assert (release_count <= 4'd4);
    end
  end
`endif

endmodule
