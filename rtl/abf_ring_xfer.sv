// Ring-to-core transfers of settings and commands, and the core counts and status copied back to the ring.
module abf_ring_xfer (
  // ring side
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_core_rst_n,
  input  logic [23:0]  ring_lambda,
  input  logic [23:0]  ring_lambda_inv,
  input  logic [23:0]  ring_delta,
  input  logic [15:0]  ring_flush_period,
  input  logic [3:0]   ring_setting_written,
  input  logic         ring_command_valid,
  input  logic         ring_command_flush,
  input  logic [7:0]   ring_command_restart,
  input  logic         ring_steer_valid,
  input  logic [8:0]   ring_steer_addr,
  input  logic [23:0]  ring_steer_data,
  output logic         ring_steer_ready,
  output logic         ring_steer_refused,    // an accepted word lost to a core reset
  input  logic         ring_inject_valid,
  input  logic [3:0]   ring_inject_mem,
  input  logic         ring_inject_double,
  input  logic [9:0]   ring_ecc_clear,
  output logic [159:0] ring_ecc_count,
  output logic         ring_core_ready,
  output logic         ring_flush_active,
  output logic         ring_restart_pending,

  // core side
  input  logic         core_clk,
  input  logic         core_ring_rst_n,
  output logic [23:0]  lambda,
  output logic [23:0]  lambda_inv,
  output logic [23:0]  delta,
  output logic [15:0]  flush_period,
  output logic         settings_valid,
  output logic         flush_now,
  output logic [7:0]   restart_mask,
  output logic         steer_wr_valid,
  output logic [8:0]   steer_wr_addr,
  output logic [23:0]  steer_wr_data,
  output logic         inject_valid,
  output logic [3:0]   inject_mem,
  output logic         inject_double,
  output logic [9:0]   ecc_clear,
  input  logic         core_ready,
  input  logic         flush_active,
  input  logic         restart_pending,
  input  logic [159:0] ecc_count,
  input  logic         steer_written          // the steering SRAM writes the word taken last at this edge
);

  localparam logic [2:0] KIND_LAMBDA = 3'd0;
  localparam logic [2:0] KIND_LAMBDA_INV = 3'd1;
  localparam logic [2:0] KIND_DELTA = 3'd2;
  localparam logic [2:0] KIND_FLUSH_PERIOD = 3'd3;
  localparam logic [2:0] KIND_STEER = 3'd4;
  localparam logic [2:0] KIND_COMMAND = 3'd5;
  localparam logic [2:0] KIND_INJECT = 3'd6;
  localparam logic [2:0] KIND_CLEAR = 3'd7;
  localparam int STATUS_WIDTH = 163;

  // ring side
  logic                    ring_side_rst_n;
  logic [3:0]              setting_dirty;
  logic                    steer_pending;
  logic [8:0]              steer_addr_held;
  logic [23:0]             steer_data_held;
  logic                    command_flush_held;
  logic [7:0]              command_restart_held;
  logic                    command_pending;
  logic                    inject_pending;
  logic [3:0]              inject_mem_held;
  logic                    inject_double_held;
  logic [9:0]              clear_held;
  logic                    settings_sent;
  logic                    request;
  logic                    acknowledge_ring;
  logic                    ring_idle;
  logic [7:0]              launch;          // one-hot by kind
  logic [2:0]              launch_kind;
  logic [32:0]             launch_payload;
  logic [2:0]              message_kind;
  logic [32:0]             message_payload;
  logic                    status_request_ring;
  logic                    status_acknowledge;
  logic                    steer_in_flight;
  logic [1:0]              steer_unacknowledged;

  // core side
  logic                    core_side_rst_n;
  logic                    request_core;
  logic                    acknowledge;
  logic                    take;
  logic                    steer_wait;
  logic [3:0]              received;
  logic [32:0]             event_payload;
  logic                    status_request;
  logic                    status_acknowledge_core;
  logic [STATUS_WIDTH-1:0] status_snapshot;

  // RING SIDE RESET
  // ring_core_rst_n is also cleared by the ring's own reset, so it alone holds
  // this side in reset while either domain is.
  assign ring_side_rst_n = ring_core_rst_n;

  // PENDING WORK
  // Every setting is marked to be sent when the crossing leaves reset. A write
  // that meets the launch of its own kind is kept for the next transfer.
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      setting_dirty <= 4'b1111;
      steer_pending <= 1'b0;
      command_flush_held <= 1'b0;
      command_restart_held <= 8'd0;
      inject_pending <= 1'b0;
      clear_held <= 10'd0;
    end else begin
      setting_dirty <= (setting_dirty & ~launch[3:0]) | ring_setting_written;
      steer_pending <= (steer_pending && !launch[KIND_STEER]) || ring_steer_valid;
      inject_pending <= (inject_pending && !launch[KIND_INJECT]) || ring_inject_valid;
      if (launch[KIND_COMMAND]) begin
        command_flush_held <= ring_command_valid && ring_command_flush;
        command_restart_held <= ring_command_valid ? ring_command_restart : 8'd0;
      end else if (ring_command_valid) begin
        command_flush_held <= command_flush_held || ring_command_flush;
        command_restart_held <= command_restart_held | ring_command_restart;
      end
      clear_held <= (launch[KIND_CLEAR] ? 10'd0 : clear_held) | ring_ecc_clear;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_steer_valid) begin
      steer_addr_held <= ring_steer_addr;
      steer_data_held <= ring_steer_data;
    end
    if (ring_inject_valid) begin
      inject_mem_held <= ring_inject_mem;
      inject_double_held <= ring_inject_double;
    end
  end

  assign command_pending = command_flush_held || command_restart_held != 8'd0;
  assign ring_steer_ready = settings_sent && !steer_pending;

  // LAUNCH
  // Settings go first, then steering words, then commands, so that a command
  // acts with every setting and steering word written before it.
  assign ring_idle = request == acknowledge_ring;

  always_comb begin
    launch = 8'd0;
    launch_kind = KIND_LAMBDA;
    launch_payload = {9'd0, ring_lambda};
    if (setting_dirty[0]) begin
      launch[KIND_LAMBDA] = ring_idle;
    end else if (setting_dirty[1]) begin
      launch[KIND_LAMBDA_INV] = ring_idle;
      launch_kind = KIND_LAMBDA_INV;
      launch_payload = {9'd0, ring_lambda_inv};
    end else if (setting_dirty[2]) begin
      launch[KIND_DELTA] = ring_idle;
      launch_kind = KIND_DELTA;
      launch_payload = {9'd0, ring_delta};
    end else if (setting_dirty[3]) begin
      launch[KIND_FLUSH_PERIOD] = ring_idle;
      launch_kind = KIND_FLUSH_PERIOD;
      launch_payload = {17'd0, ring_flush_period};
    end else if (steer_pending) begin
      launch[KIND_STEER] = ring_idle;
      launch_kind = KIND_STEER;
      launch_payload = {steer_addr_held, steer_data_held};
    end else if (command_pending) begin
      launch[KIND_COMMAND] = ring_idle;
      launch_kind = KIND_COMMAND;
      launch_payload = {24'd0, command_restart_held, command_flush_held};
    end else if (inject_pending) begin
      launch[KIND_INJECT] = ring_idle;
      launch_kind = KIND_INJECT;
      launch_payload = {28'd0, inject_double_held, inject_mem_held};
    end else if (clear_held != 10'd0) begin
      launch[KIND_CLEAR] = ring_idle;
      launch_kind = KIND_CLEAR;
      launch_payload = {23'd0, clear_held};
    end
  end

  // RING REQUEST
  // The message registers hold still from the launch until the acknowledge
  // returns, so the core side samples them without synchronizers.
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      request <= 1'b0;
      settings_sent <= 1'b0;
    end else begin
      if (launch != 8'd0) begin
        request <= !request;
      end
      if (ring_idle && setting_dirty == 4'd0) begin
        settings_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch != 8'd0) begin
      message_kind <= launch_kind;
      message_payload <= launch_payload;
    end
  end

  abf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // STEERING WORDS LOST TO A CORE RESET
  // The core acknowledges a steering word once the SRAM has written it. It can
  // enter reset up to two ring_clk cycles before this side sees it, and its
  // reset clears its acknowledge, which this side can see as the acknowledge
  // of a word in flight up to a cycle before it sees the reset. A word
  // accepted, and not acknowledged two ring_clk cycles before this side
  // sees the reset, is reported as refused for one cycle.
  // steer_unacknowledged is cleared only by the ring's own reset, so it
  // survives this side's reset.
  assign steer_in_flight = !ring_idle && message_kind == KIND_STEER;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      steer_unacknowledged <= 2'd0;
    end else if (!ring_side_rst_n) begin
      steer_unacknowledged <= 2'd0;
    end else begin
      steer_unacknowledged <= {steer_unacknowledged[0], ring_steer_valid || steer_pending || steer_in_flight};
    end
  end

  assign ring_steer_refused = (steer_unacknowledged != 2'd0) && !ring_side_rst_n;

  // CORE SIDE RESET
  assign core_side_rst_n = core_ring_rst_n;

  // CORE ACKNOWLEDGE
  abf_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // A steering word is acknowledged at the edge at which the SRAM writes it,
  // so that a core reset before that edge leaves it unacknowledged.
  assign take = (request_core != acknowledge) && !steer_wait;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      acknowledge <= 1'b0;
      steer_wait <= 1'b0;
    end else if (take && message_kind == KIND_STEER) begin
      steer_wait <= 1'b1;
    end else if (take || (steer_wait && steer_written)) begin
      acknowledge <= !acknowledge;
      steer_wait <= 1'b0;
    end
  end

  // CORE SETTINGS
  // The core copies read 0 until settings_valid, so that a use before the
  // settings have arrived shows in simulation.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      lambda <= 24'd0;
      lambda_inv <= 24'd0;
      delta <= 24'd0;
      flush_period <= 16'd0;
      received <= 4'd0;
      settings_valid <= 1'b0;
    end else begin
      if (take && message_kind == KIND_LAMBDA) begin
        lambda <= message_payload[23:0];
      end
      if (take && message_kind == KIND_LAMBDA_INV) begin
        lambda_inv <= message_payload[23:0];
      end
      if (take && message_kind == KIND_DELTA) begin
        delta <= message_payload[23:0];
      end
      if (take && message_kind == KIND_FLUSH_PERIOD) begin
        flush_period <= message_payload[15:0];
      end
      if (take && message_kind[2] == 1'b0) begin
        received[message_kind[1:0]] <= 1'b1;
      end
      settings_valid <= received == 4'b1111;
    end
  end

  // CORE PULSES
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      flush_now <= 1'b0;
      restart_mask <= 8'd0;
      steer_wr_valid <= 1'b0;
      inject_valid <= 1'b0;
      ecc_clear <= 10'd0;
    end else begin
      flush_now <= take && message_kind == KIND_COMMAND && message_payload[0];
      restart_mask <= (take && message_kind == KIND_COMMAND) ? message_payload[8:1] : 8'd0;
      steer_wr_valid <= take && message_kind == KIND_STEER;
      inject_valid <= take && message_kind == KIND_INJECT;
      ecc_clear <= (take && message_kind == KIND_CLEAR) ? message_payload[9:0] : 10'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && (message_kind == KIND_STEER || message_kind == KIND_INJECT)) begin
      event_payload <= message_payload;
    end
  end

  assign steer_wr_addr = event_payload[32:24];
  assign steer_wr_data = event_payload[23:0];
  assign inject_mem = event_payload[3:0];
  assign inject_double = event_payload[4];

  // CORE STATUS SNAPSHOT
  // A new snapshot is taken only after the ring side has copied the last one.
  abf_sync u_status_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      status_request <= 1'b0;
    end else if (status_request == status_acknowledge_core) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_request == status_acknowledge_core) begin
      status_snapshot <= {restart_pending, flush_active, core_ready, ecc_count};
    end
  end

  // RING SHADOWS
  abf_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      status_acknowledge <= 1'b0;
      ring_ecc_count <= 160'd0;
      ring_core_ready <= 1'b0;
      ring_flush_active <= 1'b0;
      ring_restart_pending <= 1'b0;
    end else if (status_request_ring != status_acknowledge) begin
      status_acknowledge <= !status_acknowledge;
      {ring_restart_pending, ring_flush_active, ring_core_ready, ring_ecc_count} <= status_snapshot;
    end
  end

endmodule
