// Schedule of one subband: working sets, updates, restart, steer and unit passes.
module abf_sched_subband #(
  parameter logic [2:0] SUBBAND = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_valid,
  input  logic        restart_mark,
  input  logic        flush_target,
  output logic        admit_ok,
  output logic        admit_set,
  input  logic        admit_take,
  input  logic        commit,
  input  logic        commit_set,
  input  logic        discard,
  input  logic        discard_set,
  output logic        restart_request,
  output logic        restart_busy,
  output logic        wants_restart,
  input  logic        restart_grant,
  input  logic        restart_complete,
  output logic        wants_steer,
  output logic [1:0]  beam,
  output logic        pass_set,
  input  logic        steer_grant,
  input  logic        steer_loaded,
  output logic        wants_entry,
  output logic [12:0] entry_tag,
  input  logic        entry_accept,
  input  logic        pass_done,
  input  logic [3:0]  unit_channel,
  input  logic        pass_ready,
  output logic        unit_start,
  output logic        unit_done,
  output logic        flush_finished,
  output logic        steer_release
);

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    READY,
    PARKED,
    UPDATE,
    PASS
  } set_state_t;

  typedef enum logic [3:0] {
    RUN,
    DRAIN,
    RESTART,
    RESTART_WAIT,
    STEER_LOAD,
    STEER_LOADING,
    STEER_ENTRY,
    STEER_WAIT,
    UNIT_READY,
    UNIT_ENTRY,
    UNIT_WAIT
  } phase_t;

  phase_t     phase;
  set_state_t set_state [2];

  // SET STATUS
  logic [1:0] is_free;
  logic [1:0] is_ready;
  logic [1:0] is_update;
  logic       holds_snapshot;
  logic       ready_set;
  logic       drained;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      is_free[n] = (set_state[n] == FREE);
      is_ready[n] = (set_state[n] == READY);
      is_update[n] = (set_state[n] == UPDATE);
    end
    holds_snapshot = 1'b0;
    for (int n = 0; n < 2; n++) begin
      if (set_state[n] == LOADING || set_state[n] == READY || set_state[n] == PARKED) begin
        holds_snapshot = 1'b1;
      end
    end
    ready_set = is_ready[1];
    drained = (is_ready == 2'b00) && (is_update == 2'b00);
  end

  logic freeze;

  // ADMISSION
  // One snapshot at a time is loading, loaded or parked, because the feed keeps one row-0 pivot per subband.
  // Outside RUN the snapshot is parked, and set 1 is taken first so that the passes can keep set 0.
  assign admit_ok = !holds_snapshot && (is_free != 2'b00) && !freeze;
  assign admit_set = (phase == RUN) ? !is_free[0] : is_free[1];

  // REQUESTS
  always_comb begin
    wants_restart = (phase == RESTART);
    wants_steer = (phase == STEER_LOAD);
    wants_entry = 1'b0;
    entry_tag = 13'd0;
    case (phase)
      RUN, DRAIN: begin
        wants_entry = (is_ready != 2'b00) && (is_update == 2'b00);
        entry_tag = {2'd0, 1'b1, ready_set, SUBBAND, 4'd0, 2'd0};
      end
      STEER_ENTRY: begin
        wants_entry = 1'b1;
        entry_tag = {2'd2, 1'b1, pass_set, SUBBAND, 4'd0, beam};
      end
      UNIT_ENTRY: begin
        wants_entry = 1'b1;
        entry_tag = {2'd1, 1'b1, pass_set, SUBBAND, unit_channel, 2'd0};
      end
      default: begin
        wants_entry = 1'b0;
      end
    endcase
  end

  // PHASE
  // The subband freezes once its update in flight and its loaded snapshot are done; a restart also waits
  // for the settings, since it writes DELTA.
  logic last_unit;
  logic leave;

  assign freeze = (phase == DRAIN) && drained && (!restart_request || settings_valid);

  // The flush moves to the next subband in the same edge at which this one leaves, so that it is no
  // longer the flush target once it runs again
  assign unit_done = (phase == UNIT_WAIT) && pass_done;
  assign flush_finished = unit_done && last_unit;

  // The credit is taken in the cycle that sees it, because a sample reset can withdraw it in the next one
  assign unit_start = (phase == UNIT_READY) && pass_ready;

  assign last_unit = (unit_channel == 4'd15);
  assign leave = ((phase == STEER_WAIT) && pass_done && (beam == 2'd3) && !flush_target)
              || ((phase == UNIT_WAIT) && pass_done && last_unit);

  // The subband gives up the steer passes of the engine where its passes end: after steer pass 3, or
  // after its last unit pass where it is the flush target
  assign steer_release = leave;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RUN;
      beam <= 2'd0;
      pass_set <= 1'b0;
      restart_request <= 1'b1;
      restart_busy <= 1'b0;
    end else begin
      if (restart_mark) begin
        restart_request <= 1'b1;
      end else if (restart_grant) begin
        restart_request <= 1'b0;
      end
      case (phase)
        RUN: begin
          if (restart_request || flush_target) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (freeze) begin
            pass_set <= !is_free[0];
            beam <= 2'd0;
            phase <= restart_request ? RESTART : STEER_LOAD;
          end
        end
        RESTART: begin
          if (restart_grant) begin
            restart_busy <= 1'b1;
            phase <= RESTART_WAIT;
          end
        end
        RESTART_WAIT: begin
          if (restart_complete) begin
            phase <= STEER_LOAD;
          end
        end
        STEER_LOAD: begin
          if (steer_grant) begin
            phase <= STEER_LOADING;
          end
        end
        STEER_LOADING: begin
          if (steer_loaded) begin
            phase <= STEER_ENTRY;
          end
        end
        STEER_ENTRY: begin
          if (entry_accept) begin
            phase <= STEER_WAIT;
          end
        end
        STEER_WAIT: begin
          if (pass_done) begin
            if (beam != 2'd3) begin
              beam <= beam + 2'd1;
              phase <= STEER_LOAD;
            end else begin
              restart_busy <= 1'b0;
              phase <= flush_target ? UNIT_READY : RUN;
            end
          end
        end
        UNIT_READY: begin
          if (unit_start) begin
            phase <= UNIT_ENTRY;
          end
        end
        UNIT_ENTRY: begin
          if (entry_accept) begin
            phase <= UNIT_WAIT;
          end
        end
        UNIT_WAIT: begin
          if (pass_done) begin
            if (last_unit) begin
              phase <= RUN;
            end else begin
              phase <= UNIT_READY;
            end
          end
        end
        default: begin
          phase <= RUN;
        end
      endcase
    end
  end

  // WORKING SETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state[0] <= FREE;
      set_state[1] <= FREE;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (admit_take && admit_set == 1'(n)) begin
          set_state[n] <= LOADING;
        end else if (discard && discard_set == 1'(n) && set_state[n] == LOADING) begin
          set_state[n] <= FREE;
        end else if (commit && commit_set == 1'(n) && set_state[n] == LOADING) begin
          set_state[n] <= (phase == RUN || leave) ? READY : PARKED;
        end else if ((phase == RUN || phase == DRAIN) && entry_accept && ready_set == 1'(n)) begin
          set_state[n] <= UPDATE;
        end else if ((phase == RUN || phase == DRAIN) && pass_done && set_state[n] == UPDATE) begin
          set_state[n] <= FREE;
        end else if (freeze && (is_free[0] ? (n == 0) : (n == 1))) begin
          set_state[n] <= PASS;
        end else if (leave && set_state[n] == PASS) begin
          set_state[n] <= FREE;
        end else if (leave && set_state[n] == PARKED) begin
          set_state[n] <= READY;
        end
      end
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) flush_finished |=> !flush_target)
    else $error("subband %0d is still the flush target after its last unit pass", SUBBAND);
`endif

endmodule
