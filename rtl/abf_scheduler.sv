// Scheduler: pass starts, restarts, flushes and the cells' commands.
module abf_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            settings_valid,
  input  logic [15:0]     flush_period,
  input  logic            flush_now,
  input  logic [7:0]      restart_mask,
  input  logic            inject_valid,
  input  logic [3:0]      inject_mem,
  input  logic            inject_double,
  input  logic [3:0]      done_valid,
  input  logic [4*13-1:0] done_tag,
  output logic [3:0]      cmd_valid,
  output logic [4*2-1:0]  cmd_op,
  output logic [4*3-1:0]  cmd_arg,
  input  logic            admit_valid,
  input  logic [2:0]      admit_subband,
  output logic            admit_grant,
  output logic            admit_set,
  input  logic            commit_valid,
  input  logic [2:0]      commit_subband,
  input  logic            commit_set,
  input  logic            discard_valid,
  input  logic [2:0]      discard_subband,
  input  logic            discard_set,
  output logic            steer_valid,
  input  logic            steer_ready,
  output logic [2:0]      steer_subband,
  output logic [1:0]      steer_beam,
  output logic            steer_set,
  input  logic            steer_done,
  output logic [2:0]      pivot_subband,
  input  logic [47:0]     update_pivot,
  input  logic [47:0]     steer_pivot,
  output logic            entry_valid,
  output logic [12:0]     entry_tag,
  output logic [47:0]     entry_data,
  input  logic            entry_ready,
  output logic [7:0]      delta_request,
  input  logic [7:0]      delta_done,
  input  logic [7:0]      pass_done,
  input  logic            pass_ready,
  output logic            pass_start,
  output logic            core_ready,
  output logic            flush_active,
  output logic            restart_pending
);

  localparam logic [47:0] ONE = {24'd0, 24'h3F0000};

  // FLUSH_PERIOD values under the floor act as the floor
  localparam logic [15:0] FLUSH_FLOOR = 16'd128;

  // SUBBANDS
  logic [7:0]       admit_ok;
  logic [7:0]       admit_set_of;
  logic [7:0]       restart_request;
  logic [7:0]       restart_busy;
  logic [7:0]       wants_restart;
  logic [7:0]       restart_grant;
  logic [7:0]       restart_complete;
  logic [7:0]       wants_steer;
  logic [7:0][1:0]  beam;
  logic [7:0]       pass_set;
  logic [7:0]       steer_grant;
  logic [7:0]       steer_loaded;
  logic [7:0]       wants_entry;
  logic [7:0][12:0] request_tag;
  logic [7:0]       entry_accept;
  logic [7:0]       unit_start;
  logic [7:0]       unit_done;
  logic [7:0]       flush_finished;
  logic [7:0]       steer_release;
  logic [2:0]       flush_subband;
  logic [3:0]       unit_channel;

  for (genvar s = 0; s < 8; s++) begin : g_subband
    abf_sched_subband #(
      .SUBBAND (3'(s))
    ) u_subband (
      .clk              (clk),
      .rst_n            (rst_n),
      .settings_valid   (settings_valid),
      .restart_mark     (restart_mask[s]),
      .flush_target     (flush_active && flush_subband == 3'(s)),
      .admit_ok         (admit_ok[s]),
      .admit_set        (admit_set_of[s]),
      .admit_take       (admit_valid && admit_grant && admit_subband == 3'(s)),
      .commit           (commit_valid && commit_subband == 3'(s)),
      .commit_set       (commit_set),
      .discard          (discard_valid && discard_subband == 3'(s)),
      .discard_set      (discard_set),
      .restart_request  (restart_request[s]),
      .restart_busy     (restart_busy[s]),
      .wants_restart    (wants_restart[s]),
      .restart_grant    (restart_grant[s]),
      .restart_complete (restart_complete[s]),
      .wants_steer      (wants_steer[s]),
      .beam             (beam[s]),
      .pass_set         (pass_set[s]),
      .steer_grant      (steer_grant[s]),
      .steer_loaded     (steer_loaded[s]),
      .wants_entry      (wants_entry[s]),
      .entry_tag        (request_tag[s]),
      .entry_accept     (entry_accept[s]),
      .pass_done        (pass_done[s]),
      .unit_channel     (unit_channel),
      .pass_ready       (pass_ready),
      .unit_start       (unit_start[s]),
      .unit_done        (unit_done[s]),
      .flush_finished   (flush_finished[s]),
      .steer_release    (steer_release[s])
    );
  end

  assign admit_grant = admit_ok[admit_subband];
  assign admit_set = admit_set_of[admit_subband];
  assign pass_start = (unit_start != '0);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      core_ready <= settings_valid && (restart_request == '0) && (restart_busy == '0);
      restart_pending <= (restart_request != '0) || (restart_busy != '0);
    end
  end

  // PASS ENTRIES
  // One entry is offered at a time and held until the vectorize takes it; subbands take turns.
  logic [2:0]  entry_owner;
  logic [2:0]  entry_pointer;
  logic [15:0] entry_rotated;
  logic [2:0]  entry_offset;
  logic [2:0]  entry_pick;

  always_comb begin
    entry_rotated = {wants_entry, wants_entry} >> entry_pointer;
    entry_offset = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (entry_rotated[n]) begin
        entry_offset = 3'(n);
      end
    end
    entry_pick = entry_pointer + entry_offset;
    entry_accept = (entry_valid && entry_ready) ? (8'd1 << entry_owner) : 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_owner <= 3'd0;
      entry_pointer <= 3'd0;
      entry_tag <= 13'd0;
    end else if (entry_valid) begin
      if (entry_ready) begin
        entry_valid <= 1'b0;
      end
    end else if (wants_entry != '0) begin
      entry_valid <= 1'b1;
      entry_owner <= entry_pick;
      entry_pointer <= entry_pick + 3'd1;
      entry_tag <= request_tag[entry_pick];
    end
  end

  // Mode 0 takes the snapshot's channel 0, mode 2 the steering value of channel 0, mode 1 the value 1.0
  assign pivot_subband = entry_owner;

  always_comb begin
    case (entry_tag[12:11])
      2'd0: entry_data = update_pivot;
      2'd2: entry_data = steer_pivot;
      default: entry_data = ONE;
    endcase
  end

  // STEER PASSES
  // One steer pass runs at a time. The first steer pass of a subband, of a restart or of a flush, keeps the
  // steer passes for it until it releases them, after its steer pass 3 or, where it is the flush target,
  // after its last unit pass, because the weight unit keeps the latest norm of each beam for the unit
  // passes that follow. steer_owner names the subband of the last grant, so it is also the holder.
  logic       steer_owned;
  logic [2:0] steer_owner;
  logic       steer_held;
  logic [7:0] steer_allowed;
  logic [2:0] steer_pick;

  always_comb begin
    steer_allowed = steer_held ? (wants_steer & (8'd1 << steer_owner)) : wants_steer;
    steer_pick = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (steer_allowed[s]) begin
        steer_pick = 3'(s);
      end
    end
  end

  assign steer_valid = !steer_owned && (steer_allowed != '0);
  assign steer_subband = steer_pick;
  assign steer_beam = beam[steer_pick];
  assign steer_set = pass_set[steer_pick];
  assign steer_grant = (steer_valid && steer_ready) ? (8'd1 << steer_pick) : 8'd0;
  assign steer_loaded = steer_done ? (8'd1 << steer_owner) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_owned <= 1'b0;
      steer_owner <= 3'd0;
      steer_held <= 1'b0;
    end else begin
      if (steer_valid && steer_ready) begin
        steer_owned <= 1'b1;
        steer_owner <= steer_pick;
        steer_held <= 1'b1;
      end else begin
        if (pass_done[steer_owner]) begin
          steer_owned <= 1'b0;
        end
        if (steer_release[steer_owner]) begin
          steer_held <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    (steer_valid && steer_ready && steer_held) |-> (steer_pick == steer_owner))
    else $error("steer pass of subband %0d granted while subband %0d holds the steer passes", steer_pick, steer_owner);

  assert property (@(posedge clk) disable iff (!rst_n)
    (steer_valid && steer_ready && !steer_held) |-> (beam[steer_pick] == 2'd0))
    else $error("subband %0d takes the steer passes at beam %0d", steer_pick, beam[steer_pick]);
`endif

  // RESTARTS AND COMMANDS
  // One restart is in the cells at a time. An injection waiting for the command port goes first.
  logic       inject_pending;
  logic [1:0] inject_cell;
  logic       inject_im;
  logic       inject_pending_double;
  logic       restart_owned;
  logic [2:0] restart_owner;
  logic [3:0] restart_cells;
  logic       restart_diagonal;
  logic       restart_issue;
  logic [2:0] restart_pick;

  always_comb begin
    restart_pick = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (wants_restart[s]) begin
        restart_pick = 3'(s);
      end
    end
    restart_issue = !restart_owned && !inject_pending && (wants_restart != '0);
    restart_grant = restart_issue ? (8'd1 << restart_pick) : 8'd0;
    restart_complete = (restart_owned && (restart_cells == 4'hF) && restart_diagonal) ? (8'd1 << restart_owner) : 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_cell <= 2'd0;
      inject_im <= 1'b0;
      inject_pending_double <= 1'b0;
      restart_owned <= 1'b0;
      restart_owner <= 3'd0;
      restart_cells <= 4'd0;
      restart_diagonal <= 1'b0;
      cmd_valid <= 4'd0;
      cmd_op <= '0;
      cmd_arg <= '0;
      delta_request <= '0;
    end else begin
      cmd_valid <= 4'd0;
      delta_request <= '0;
      if (inject_valid && !inject_mem[3]) begin
        inject_pending <= 1'b1;
        inject_cell <= inject_mem[2:1];
        inject_im <= inject_mem[0];
        inject_pending_double <= inject_double;
      end else if (inject_pending) begin
        inject_pending <= 1'b0;
      end
      if (inject_pending) begin
        // A constant part-select a cell: the variable one was read as 0 for
        // cells 1 to 3 after a netlist rewrite
        for (int k = 0; k < 4; k++) begin
          if (inject_cell == 2'(k)) begin
            cmd_valid[k] <= 1'b1;
            cmd_op[2*k +: 2] <= inject_pending_double ? 2'd3 : 2'd2;
            cmd_arg[3*k +: 3] <= {2'd0, inject_im};
          end
        end
      end else if (restart_issue) begin
        cmd_valid <= 4'hF;
        cmd_op <= {4{2'd1}};
        cmd_arg <= {4{restart_pick}};
        delta_request[restart_pick] <= 1'b1;
        restart_owned <= 1'b1;
        restart_owner <= restart_pick;
        restart_cells <= 4'd0;
        restart_diagonal <= 1'b0;
      end
      if (restart_owned) begin
        for (int k = 0; k < 4; k++) begin
          if (done_valid[k] && done_tag[13*k+11 +: 2] == 2'd3 && done_tag[13*k+6 +: 3] == restart_owner) begin
            restart_cells[k] <= 1'b1;
          end
        end
        if (delta_done[restart_owner]) begin
          restart_diagonal <= 1'b1;
        end
        if (restart_complete != '0) begin
          restart_owned <= 1'b0;
        end
      end
    end
  end

  // FLUSH
  // A flush asked for while one runs starts when it ends; requests do not add up beyond one.
  logic [9:0]  flush_tick;
  logic [15:0] flush_units;
  logic [15:0] flush_limit;
  logic        flush_expire;
  logic        flush_request;
  logic        flush_pending;

  assign flush_limit = (flush_period < FLUSH_FLOOR) ? FLUSH_FLOOR : flush_period;
  assign flush_expire = (flush_period != 16'd0) && (flush_tick == 10'h3FF) && (flush_units + 16'd1 >= flush_limit);
  assign flush_request = flush_now || flush_expire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_tick <= 10'd0;
      flush_units <= 16'd0;
      flush_active <= 1'b0;
      flush_pending <= 1'b0;
      flush_subband <= 3'd0;
      unit_channel <= 4'd0;
    end else begin
      if (flush_period == 16'd0) begin
        flush_tick <= 10'd0;
        flush_units <= 16'd0;
      end else begin
        flush_tick <= flush_tick + 10'd1;
        if (flush_tick == 10'h3FF) begin
          flush_units <= flush_expire ? 16'd0 : flush_units + 16'd1;
        end
      end
      if (unit_done != '0) begin
        unit_channel <= unit_channel + 4'd1;
      end
      if (!flush_active) begin
        if (flush_request || flush_pending) begin
          flush_active <= 1'b1;
          flush_subband <= 3'd0;
          flush_pending <= 1'b0;
        end
      end else begin
        if (flush_request) begin
          flush_pending <= 1'b1;
        end
        if (flush_finished != '0) begin
          if (flush_subband == 3'd7) begin
            flush_active <= 1'b0;
          end else begin
            flush_subband <= flush_subband + 3'd1;
          end
        end
      end
    end
  end

endmodule
