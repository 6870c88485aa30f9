// Snapshot input stage, snapshot FIFO and the core-side read port of eight 64-bit beats in 32-bit halves.
module abf_snap_port (
  input  logic         scan_en,

  // SAMPLE SIDE
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         sample_core_rst_n,
  input  logic         snap_hold,
  input  logic [511:0] snap_data,
  input  logic [2:0]   snap_subband,
  input  logic         snap_valid,
  output logic         snap_ready,
  output logic         core_ready_sample,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_sample_rst_n,
  input  logic         core_ready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_data,
  output logic [2:0]   beat_index,
  output logic [2:0]   beat_subband,
  output logic         beat_abort
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 515;

  // FIFO
  logic                    write_clear;
  logic                    write_enable;
  logic [WIDTH-1:0]        write_word;
  logic                    write_full;
  logic [$clog2(DEPTH):0]  write_level;
  logic                    write_open;
  logic                    read_clear;
  logic                    read_enable;
  logic [WIDTH-1:0]        read_word;
  logic                    read_empty;

  // The hold register leads the core reset, so the write side stops before the read pointer is cleared
  assign write_clear = !sample_core_rst_n || snap_hold;
  assign read_clear = !core_sample_rst_n;

  abf_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .scan_en(scan_en),
    .wr_clk(sample_clk),
    .wr_rst_n(sample_rst_n),
    .wr_clear(write_clear),
    .wr_en(write_enable),
    .wr_data(write_word),
    .wr_full(write_full),
    .wr_level(write_level),
    .wr_open(write_open),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(read_clear),
    .rd_en(read_enable),
    .rd_data(read_word),
    .rd_empty(read_empty)
  );

  // CORE READINESS
  abf_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .d(core_ready),
    .q(core_ready_sample)
  );

  // INPUT REGISTER
  logic accept;
  logic input_clk;
  logic input_valid;
  logic [2:0] committed;

  assign accept = snap_valid && snap_ready;

  abf_clock_gate u_input_gate (
    .clk(sample_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_word <= {snap_subband, snap_data};
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      input_valid <= 1'b0;
    end else if (write_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  assign write_enable = input_valid;

  // READY
  logic ready_register;

  // Entries after this edge, counted high: the FIFO level lags reads by the pointer synchronizer
  assign committed = write_level + {2'b00, input_valid} + {2'b00, accept};

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= !write_clear && write_open && core_ready_sample && (committed < 3'(DEPTH));
    end
  end

  // snap_hold rises at the edge that puts the core in reset, so it masks the register in that same cycle
  assign snap_ready = ready_register && !snap_hold;

  // READ PORT
  // The row is copied into an unload register beside the storage, whose 64-bit segments shift towards beat 0.
  // Each beat leaves it as two 32-bit halves, low half first, and two stages carry the halves to the port
  // registers beside the feed, where the low half waits for the high one. beat_ready reaches back through every
  // stage in the same cycle.
  logic        unload_valid;
  logic [2:0]  unload_index;
  logic        unload_half;
  logic [2:0]  unload_subband;
  logic [63:0] unload_data [8];
  logic        unload_load;
  logic        unload_take;
  logic        unload_shift;

  localparam int STAGES = 2;
  localparam int LAST = STAGES - 1;

  logic        stage_valid [STAGES];
  logic [2:0]  stage_index [STAGES];
  logic        stage_half [STAGES];
  logic [2:0]  stage_subband [STAGES];
  logic [31:0] stage_data [STAGES];
  logic        stage_take [STAGES];
  logic        source_valid [STAGES];
  logic [2:0]  source_index [STAGES];
  logic        source_half [STAGES];
  logic [2:0]  source_subband [STAGES];
  logic [31:0] source_data [STAGES];

  logic        transfer;
  logic        advance;
  logic        low_load;
  logic        load;
  logic        partial;
  logic        port_sent;

  assign transfer = beat_valid && beat_ready;
  assign advance = !beat_valid || beat_ready;
  assign low_load = stage_valid[LAST] && !stage_half[LAST];
  assign load = advance && stage_valid[LAST] && stage_half[LAST];
  assign partial = transfer ? (beat_index != 3'd7) : port_sent;

  // UNLOAD REGISTER
  // The entry is popped as the high half of beat 7 leaves, so a snapshot whose beat 0 waits at the port keeps its
  // FIFO entry
  assign unload_load = !unload_valid && !read_empty;
  assign unload_take = unload_valid && stage_take[0];
  assign unload_shift = unload_take && unload_half;
  assign read_enable = unload_shift && (unload_index == 3'd7);

  for (genvar segment = 0; segment < 8; segment++) begin : g_unload
    logic        segment_clk;
    logic        segment_enable;
    logic [63:0] segment_next;
    logic [63:0] segment_data;

    if (segment == 7) begin : g_end
      assign segment_enable = unload_load;
      assign segment_next = read_word[64 * segment +: 64];
    end else begin : g_shift
      assign segment_enable = unload_load || unload_shift;
      assign segment_next = unload_load ? read_word[64 * segment +: 64] : unload_data[segment + 1];
    end

    abf_clock_gate u_gate (
      .clk(core_clk),
      .enable(segment_enable),
      .test_enable(scan_en),
      .gated_clk(segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_data <= segment_next;
    end

    assign unload_data[segment] = segment_data;
  end

  always_ff @(posedge core_clk) begin
    if (unload_load) begin
      unload_subband <= read_word[514:512];
    end
  end

  // HALF-BEAT CHAIN
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic        stage_clk;
    logic [2:0]  held_subband;
    logic [31:0] held_data;

    if (stage == 0) begin : g_first
      assign source_valid[stage] = unload_valid;
      assign source_index[stage] = unload_index;
      assign source_half[stage] = unload_half;
      assign source_subband[stage] = unload_subband;
      assign source_data[stage] = unload_half ? unload_data[0][63:32] : unload_data[0][31:0];
    end else begin : g_next
      assign source_valid[stage] = stage_valid[stage - 1];
      assign source_index[stage] = stage_index[stage - 1];
      assign source_half[stage] = stage_half[stage - 1];
      assign source_subband[stage] = stage_subband[stage - 1];
      assign source_data[stage] = stage_data[stage - 1];
    end

    // A low half always moves on into the port's low register
    if (stage == LAST) begin : g_last
      assign stage_take[stage] = !stage_valid[stage] || !stage_half[stage] || advance;
    end else begin : g_inner
      assign stage_take[stage] = !stage_valid[stage] || stage_take[stage + 1];
    end

    abf_clock_gate u_gate (
      .clk(core_clk),
      .enable(stage_take[stage] && source_valid[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held_subband <= source_subband[stage];
      held_data <= source_data[stage];
    end

    assign stage_subband[stage] = held_subband;
    assign stage_data[stage] = held_data;
  end

  // CONTROL REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unload_valid <= 1'b0;
      unload_index <= 3'd0;
      unload_half <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_index[stage] <= 3'd0;
        stage_half[stage] <= 1'b0;
      end
      beat_valid <= 1'b0;
      beat_index <= 3'd0;
      beat_subband <= 3'd0;
      port_sent <= 1'b0;
      beat_abort <= 1'b0;
    end else if (read_clear) begin
      unload_valid <= 1'b0;
      unload_index <= 3'd0;
      unload_half <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_index[stage] <= 3'd0;
        stage_half[stage] <= 1'b0;
      end
      beat_valid <= 1'b0;
      beat_index <= 3'd0;
      port_sent <= 1'b0;
      beat_abort <= partial;
    end else begin
      port_sent <= partial;
      beat_abort <= 1'b0;
      if (unload_load) begin
        unload_valid <= 1'b1;
        unload_index <= 3'd0;
        unload_half <= 1'b0;
      end else if (unload_take) begin
        unload_valid <= !(unload_half && (unload_index == 3'd7));
        unload_index <= unload_index + {2'd0, unload_half};
        unload_half <= !unload_half;
      end
      for (int stage = 0; stage < STAGES; stage++) begin
        if (stage_take[stage]) begin
          stage_valid[stage] <= source_valid[stage];
          stage_index[stage] <= source_index[stage];
          stage_half[stage] <= source_half[stage];
        end
      end
      if (load) begin
        beat_valid <= 1'b1;
        beat_index <= stage_index[LAST];
        beat_subband <= stage_subband[LAST];
      end else if (advance) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // PORT REGISTERS
  // These registers sit beside the feed, so that only half a beat crosses the partition row
  logic        port_low_clk;
  logic [31:0] port_low;
  logic        port_clk;

  abf_clock_gate u_port_low_gate (
    .clk(core_clk),
    .enable(low_load),
    .test_enable(scan_en),
    .gated_clk(port_low_clk)
  );

  always_ff @(posedge port_low_clk) begin
    port_low <= stage_data[LAST];
  end

  abf_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= {stage_data[LAST], port_low};
  end

  // CHECKS
  snapshot_fifo_overflow: assert property (
    @(posedge sample_clk) disable iff (write_clear)
    write_enable |-> !write_full
  );

endmodule
