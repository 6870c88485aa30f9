`timescale 1ns/1ps
module celadon_abf_tb;

  localparam real REF_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 16.0;
  localparam real RING_PERIOD = 40.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real CORE_PERIOD = 10.0;
  localparam int  SUBBANDS = 8;
  localparam int  CHANNELS = 16;
  localparam int  FLUSH_BEATS = SUBBANDS * CHANNELS;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PLL_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_LAMBDA = 8'h03;
  localparam logic [7:0] REG_LAMBDA_INV = 8'h04;
  localparam logic [7:0] REG_DELTA = 8'h05;
  localparam logic [7:0] REG_FLUSH_PERIOD = 8'h06;
  localparam logic [7:0] REG_COMMAND = 8'h07;
  localparam logic [7:0] REG_STEER_ADDR = 8'h08;
  localparam logic [7:0] REG_STEER_DATA = 8'h09;
  localparam logic [7:0] REG_ECC_INJECT = 8'h0A;
  localparam logic [7:0] REG_ECC_COUNT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h0ABF0001;
  localparam logic [31:0] PLL_RUN = 32'h10;       // fb_div 4, out of reset
  localparam logic [31:0] PLL_HOLD = 32'h11;      // fb_div 4, held in reset
  localparam int STATUS_LOCK = 0;
  localparam int STATUS_CORE_READY = 1;
  localparam int STATUS_STEER_REFUSED = 2;
  localparam int STATUS_FLUSH_ACTIVE = 4;
  localparam int STATUS_RESTART_PENDING = 5;
  localparam logic [1:0] TYPE_WRITE = 2'd0;
  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_ACKNOWLEDGE = 2'd3;
  localparam logic [5:0] NODE = 6'd1;

  // RESET LENGTHS OF THE SPECIFICATION
  localparam real CORE_RESET_MIN = 320.0;
  localparam real SAMPLE_RESET_MIN = 160.0;
  localparam real RING_RESET_MIN = 320.0;

  // RUN SETTINGS
  string test;
  real   period_ns;
  real   timeout_us;
  int    seed;

  // DUT PORTS
  logic [511:0] snap_data;
  logic [2:0]   snap_subband;
  logic         snap_valid;
  logic         snap_ready;
  logic         wgt_valid;
  logic [2:0]   wgt_subband;
  logic [3:0]   wgt_channel;
  logic [155:0] wgt_data;
  logic         sample_clk;
  logic         sample_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         core_rst_n;
  logic         ref_clk;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  celadon_abf dut (
    .snap_data      (snap_data),
    .snap_subband   (snap_subband),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .wgt_valid      (wgt_valid),
    .wgt_subband    (wgt_subband),
    .wgt_channel    (wgt_channel),
    .wgt_data       (wgt_data),
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (core_rst_n),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The four clocks start at unrelated phases, and a run can move the sample and ring phases.
  real sample_phase;
  real ring_phase;

  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    sample_clk = 1'b0;
    if (!$value$plusargs("sample_phase=%f", sample_phase))
      sample_phase = 5.3;
    #(sample_phase);
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_phase=%f", ring_phase))
      ring_phase = 13.1;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    #(21.7);
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  // CHECK RESULTS
  // The port checks are armed once the resets have acted, since a run may start from random state.
  int   errors;
  int   checks;
  logic checks_armed;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    checks = checks + 1;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int core_cycles(input real start_ns, input real end_ns);
    return int'((end_ns - start_ns) / CORE_PERIOD);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, simulated %0.1f us", checks, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // RING MASTER
  // Bytes are driven and sampled at the falling ring_clk edge, half a cycle from the node's registers.
  typedef struct {
    int         length;
    logic [7:0] bytes [6];
  } packet_t;

  packet_t    ring_received [$];
  packet_t    ring_current;

  // Bytes seen while the ring reset pin is low are not packets. A netlist
  // that starts with its flops at 1 can show ring_out_valid high at a
  // falling edge before its first rising one, since the simulator gives the
  // reset held low from time 0 no edge to clear it on.
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0 && checks_armed && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00))
      fail("ring_out_valid or ring_out_data not 0 during the ring reset");
    if (ring_rst_n !== 1'b1) begin
      ring_current.length = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_current.bytes[ring_current.length] = ring_out_data;
      ring_current.length = ring_current.length + 1;
      if (ring_current.length == 6) begin
        ring_received.push_back(ring_current);
        ring_current.length = 0;
      end
    end else if (ring_current.length > 0) begin
      ring_received.push_back(ring_current);
      ring_current.length = 0;
    end
  end

  real ring_last_byte_ns;

  // Drives the bytes on consecutive cycles; the last is sampled at the next rising edge.
  task automatic ring_drive(input logic [7:0] bytes [6], input int length, input logic gap);
    for (int n = 0; n < length; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
    end
    ring_last_byte_ns = $realtime + RING_PERIOD / 2.0;
    if (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic ring_wait_packet(output packet_t packet, output logic ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    while (ring_received.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (ring_received.size() == 0)
      return;
    packet = ring_received.pop_front();
    ok = 1'b1;
  endtask

  function automatic void pack_bytes(output logic [7:0] bytes [6], input logic [1:0] kind, input logic [5:0] node,
                                     input logic [7:0] address, input logic [31:0] data);
    bytes[0] = {kind, node};
    bytes[1] = address;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
  endfunction

  function automatic logic [31:0] packet_data(input packet_t packet);
    return {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
  endfunction

  function automatic void flush_ring_received(input string context_text);
    while (ring_received.size() > 0) begin
      packet_t packet;
      packet = ring_received.pop_front();
      fail($sformatf("%s: unexpected ring packet of %0d bytes, header %h", context_text, packet.length,
                     packet.bytes[0]));
    end
  endfunction

  // One packet to node 1 and its returned copy, which must be whole and carry the expected type.
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    logic [7:0] bytes [6];
    packet_t    packet;
    logic       ok;
    flush_ring_received("before an access");
    pack_bytes(bytes, kind, NODE, address, data);
    ring_drive(bytes, 6, 1'b1);
    ring_wait_packet(packet, ok);
    result = 32'd0;
    if (!ok) begin
      fail($sformatf("no ring packet returned for type %0d address %h", kind, address));
      return;
    end
    check(packet.length == 6, $sformatf("returned packet for address %h has %0d bytes", address, packet.length));
    if (kind == TYPE_WRITE) begin
      check(packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE}, $sformatf("write to %h returned header %h", address,
                                                                   packet.bytes[0]));
      check(packet_data(packet) == data, $sformatf("write to %h returned data %h, sent %h", address,
                                                   packet_data(packet), data));
    end else if (kind == TYPE_READ) begin
      check(packet.bytes[0] == {TYPE_RESPONSE, NODE}, $sformatf("read of %h returned header %h", address,
                                                                packet.bytes[0]));
    end
    check(packet.bytes[1] == address, $sformatf("packet for %h returned address %h", address, packet.bytes[1]));
    result = packet_data(packet);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(TYPE_WRITE, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(TYPE_READ, address, 32'($urandom), data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ring_read(address, data);
    check((data & mask) == value, $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address,
                                            data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Polls STATUS until the core is ready with no restart pending.
  task automatic wait_core_ready(input real limit_us, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'd0;
    while (1) begin
      read_status(status);
      if (status[STATUS_LOCK] && status[STATUS_CORE_READY] && !status[STATUS_RESTART_PENDING]) begin
        note($sformatf("%s: core ready after %0.1f us", what, ($realtime - start) / 1000.0));
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: core not ready after %0.1f us, STATUS %h", what, limit_us, status));
        finish_run();
      end
      repeat (10) @(negedge ring_clk);
    end
  endtask

  task automatic wait_snap_ready(input real limit_us, input string what);
    real start;
    start = $realtime;
    while (snap_ready !== 1'b1) begin
      @(negedge sample_clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: snap_ready still low after %0.1f us", what, limit_us));
        finish_run();
      end
    end
  endtask

  // SNAPSHOT SOURCE
  // valid and data change at the falling sample_clk edge; snap_ready only changes at the rising edge, so
  // the transfer at the next rising edge is known as soon as valid is driven.
  typedef struct packed {
    logic [2:0]   subband;
    logic [511:0] data;
  } snapshot_t;

  snapshot_t snap_queue [$];
  int        snap_accepted;
  real       snap_accept_ns [$];
  logic      snap_record_times;
  real       snap_last_accept_ns;
  logic      snap_holding;
  logic      snap_offered;
  real       snap_offer_edge_ns;
  real       sample_reset_fall_ns;
  int        sample_edges_since_core_fall;

  always @(negedge sample_rst_n)
    sample_reset_fall_ns = $realtime;

  event  snap_offer_event;
  logic  snap_drop;
  logic  snap_ready_low_expected;
  string snap_ready_low_reason;

  always @(negedge sample_clk) begin
    if (snap_drop && !snap_offered) begin
      snap_queue.delete();
      snap_holding = 1'b0;
      snap_drop = 1'b0;
    end
    // the offer made at the last falling edge was taken at the rising edge in between, unless the sample
    // reset cleared snap_ready before that edge
    if (snap_offered) begin
      snap_offered = 1'b0;
      if (sample_reset_fall_ns > snap_offer_edge_ns - SAMPLE_PERIOD / 2.0 && sample_reset_fall_ns <= snap_offer_edge_ns)
        note("snapshot offer cancelled by the sample reset");
      else begin
        void'(snap_queue.pop_front());
        snap_holding = 1'b0;
        snap_accepted = snap_accepted + 1;
        snap_last_accept_ns = snap_offer_edge_ns;
        if (snap_record_times)
          snap_accept_ns.push_back(snap_offer_edge_ns);
      end
    end
    if (!snap_holding) begin
      if (snap_queue.size() > 0) begin
        snap_valid = 1'b1;
        snap_subband = snap_queue[0].subband;
        snap_data = snap_queue[0].data;
        snap_holding = 1'b1;
      end else begin
        snap_valid = 1'b0;
        snap_subband = 3'($urandom);
        snap_data = {16{$urandom}};
      end
    end
    if (snap_ready === 1'b1 && checks_armed) begin
      if (sample_rst_n !== 1'b1)
        fail("snap_ready high while sample_rst_n is low");
      if (snap_ready_low_expected)
        fail($sformatf("snap_ready high while %s", snap_ready_low_reason));
      if (core_rst_n === 1'b0 && sample_edges_since_core_fall >= 3)
        fail($sformatf("snap_ready high for sample edge %0d after core_rst_n fell", sample_edges_since_core_fall + 1));
    end
    if (snap_holding && snap_ready === 1'b1) begin
      snap_offered = 1'b1;
      snap_offer_edge_ns = $realtime + SAMPLE_PERIOD / 2.0;
      -> snap_offer_event;
    end
  end

  // Rising sample_clk edges since core_rst_n last fell, while it stays low.
  always @(posedge sample_clk) begin
    if (core_rst_n === 1'b0)
      sample_edges_since_core_fall = sample_edges_since_core_fall + 1;
    else
      sample_edges_since_core_fall = 0;
  end

  task automatic send_snapshot(input logic [2:0] subband, input logic [511:0] data);
    snapshot_t entry;
    entry.subband = subband;
    entry.data = data;
    snap_queue.push_back(entry);
  endtask

  task automatic wait_snapshots_sent(input real limit_us, input string what);
    real start;
    start = $realtime;
    while (snap_queue.size() > 0) begin
      @(negedge sample_clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: %0d snapshots still waiting after %0.1f us", what, snap_queue.size(), limit_us));
        finish_run();
      end
    end
  endtask

  function automatic logic [511:0] random_snapshot(input int amplitude);
    logic [511:0] data;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      data[32 * channel +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
      data[32 * channel + 16 +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
    end
    return data;
  endfunction

  // WEIGHT MONITOR
  // Beats of a flush come in subband order and, within a subband, channel order. In lossy mode (around a
  // sample reset) beats may be missing, but never repeated, reordered or changed.
  typedef struct packed {
    logic [2:0]   subband;
    logic [3:0]   channel;
    logic [155:0] data;
  } beat_t;

  beat_t wgt_received [$];
  real   wgt_received_ns [$];
  int    wgt_next;
  logic  wgt_lossy;
  int    wgt_total;
  beat_t wgt_last;
  logic  wgt_hold;
  logic  wgt_zeroed;

  // Between beats the buses hold the last beat; a sample reset sets subband and channel to 0 and leaves the
  // data. Other resets end the hold check until the next beat.
  always @(negedge sample_rst_n) begin
    wgt_hold = 1'b0;
    wgt_zeroed = 1'b1;
  end

  always @(negedge core_rst_n or negedge ring_rst_n)
    wgt_hold = 1'b0;

  always @(negedge sample_clk) begin
    beat_t beat;
    int position;
    if (wgt_valid === 1'b1 && checks_armed) begin
      if (sample_rst_n !== 1'b1)
        fail("wgt_valid high while sample_rst_n is low");
      beat.subband = wgt_subband;
      beat.channel = wgt_channel;
      beat.data = wgt_data;
      position = int'({wgt_subband, wgt_channel});
      if (!wgt_lossy && position != wgt_next % FLUSH_BEATS)
        fail($sformatf("weight beat subband %0d channel %0d, expected subband %0d channel %0d", wgt_subband,
                       wgt_channel, (wgt_next % FLUSH_BEATS) / CHANNELS, wgt_next % CHANNELS));
      if (wgt_lossy && position < wgt_next % FLUSH_BEATS && position != 0)
        fail($sformatf("weight beat subband %0d channel %0d out of order after a lost beat", wgt_subband,
                       wgt_channel));
      wgt_next = position + 1;
      wgt_received.push_back(beat);
      wgt_received_ns.push_back($realtime);
      wgt_total = wgt_total + 1;
      wgt_last = beat;
      wgt_hold = 1'b1;
      wgt_zeroed = 1'b0;
    end else if (wgt_valid === 1'b0 && checks_armed) begin
      if (wgt_hold && {wgt_subband, wgt_channel, wgt_data} !== wgt_last)
        fail("weight buses changed between beats");
      if (wgt_zeroed && {wgt_subband, wgt_channel} !== 7'd0)
        fail("wgt_subband or wgt_channel not 0 after a sample reset");
      if (wgt_zeroed && wgt_total > 0 && wgt_data !== wgt_last.data)
        fail("wgt_data changed by a sample reset");
    end
  end

  beat_t flush_beats [FLUSH_BEATS];
  real   flush_last_ns;
  real   flush_first_ns;

  // PLL PIN MONITOR
  // bypass and fb_div must be settled at the PLL's own pins before its reset pin falls, stay still while it
  // is low, and change only once it has been high for PLL_SETTLE. The sign-off bench rules keep a bench out
  // of the design's hierarchy, so this monitor is built only where PLL_PIN_MONITOR is defined, as tb/run.sh
  // does for every top run. A change is judged 1 ps later, so that a rise of the reset pin in the same time
  // step is seen, and judged as a change that did not follow the rise.
`ifdef PLL_PIN_MONITOR
  localparam real PLL_SETTLE = 20.0;
  real pll_setting_change_ns = -1000.0;
  real pll_reset_rise_ns = -1000.0;
  int  pll_changes_in_reset = 0;     // changes judged while the reset pin was high, for the tests' own counts

  always @(posedge dut.u_pll.reset)
    pll_reset_rise_ns = $realtime;

  always @(dut.u_pll.bypass or dut.u_pll.fb_div) begin
    pll_setting_change_ns = $realtime;
    #(0.001);
    if (checks_armed && dut.u_pll.reset !== 1'b1)
      fail($sformatf("PLL bypass or fb_div changed at %0.3f ns while the PLL reset pin was low (bypass %b, fb_div %0d)",
                     pll_setting_change_ns, dut.u_pll.bypass, dut.u_pll.fb_div));
    else if (checks_armed && pll_setting_change_ns - pll_reset_rise_ns < PLL_SETTLE)
      fail($sformatf("PLL bypass or fb_div changed at %0.3f ns, %0.3f ns after the PLL reset pin rose, under %0.1f ns (bypass %b, fb_div %0d)",
                     pll_setting_change_ns, pll_setting_change_ns - pll_reset_rise_ns, PLL_SETTLE,
                     dut.u_pll.bypass, dut.u_pll.fb_div));
    else if (checks_armed)
      pll_changes_in_reset++;
  end

  always @(negedge dut.u_pll.reset)
    if (checks_armed && $realtime - pll_setting_change_ns < PLL_SETTLE)
      fail($sformatf("PLL reset pin fell %0.3f ns after bypass or fb_div changed, under %0.1f ns (bypass %b, fb_div %0d)",
                     $realtime - pll_setting_change_ns, PLL_SETTLE, dut.u_pll.bypass, dut.u_pll.fb_div));
`endif

  // TEST CASES FROM THE REFERENCE MODEL
  logic [31:0]  case_sizes [2];
  logic [23:0]  case_settings [3];
  logic [23:0]  case_steering [512];
  logic [515:0] case_snapshots [2048];
  logic [163:0] case_weight_lines [FLUSH_BEATS];
  beat_t        case_weights [FLUSH_BEATS];
  int           case_snapshot_count;
  string        case_loaded;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_sizes[0] = 32'd0;
    case_sizes[1] = 32'd0;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    // the identity case has no snapshots, so an unreadable file shows in the weight count alone
    if (case_sizes[0] > 2048 || case_sizes[1] != FLUSH_BEATS) begin
      fail($sformatf("test case %s: sizes %0d %0d unreadable or out of range", name, case_sizes[0], case_sizes[1]));
      finish_run();
    end
    case_snapshot_count = int'(case_sizes[0]);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "steering.hex"}, case_steering);
    if (case_snapshot_count > 0)
      $readmemh({folder, "snapshots.hex"}, case_snapshots, 0, case_snapshot_count - 1);
    $readmemh({folder, "weights.hex"}, case_weight_lines);
    for (int n = 0; n < FLUSH_BEATS; n++)
      case_weights[n] = case_weight_lines[n][162:0];
    case_loaded = name;
    note($sformatf("test case %s: %0d snapshots, LAMBDA %h LAMBDA_INV %h DELTA %h", name, case_snapshot_count,
                   case_settings[0], case_settings[1], case_settings[2]));
  endtask

  task automatic write_case_settings();
    ring_write(REG_LAMBDA, {8'd0, case_settings[0]});
    ring_write(REG_LAMBDA_INV, {8'd0, case_settings[1]});
    ring_write(REG_DELTA, {8'd0, case_settings[2]});
  endtask

  // Steering words of the case from one address on, as packets without gaps.
  task automatic load_steering_range(input int first, input int count);
    logic [7:0] bytes [6];
    packet_t    packet;
    logic       ok;
    logic [31:0] status;
    ring_write(REG_STEER_ADDR, 32'(first));
    for (int n = first; n < first + count; n++) begin
      pack_bytes(bytes, TYPE_WRITE, NODE, REG_STEER_DATA, {8'd0, case_steering[n]});
      ring_drive(bytes, 6, n == first + count - 1);
    end
    for (int n = 0; n < count; n++) begin
      ring_wait_packet(packet, ok);
      if (!ok || packet.length != 6 || packet.bytes[0] != {TYPE_ACKNOWLEDGE, NODE}) begin
        fail($sformatf("steering word %0d not acknowledged", first + n));
        break;
      end
    end
    read_status(status);
    check(!status[STATUS_STEER_REFUSED], "a steering word of a load was refused");
  endtask

  task automatic send_case_snapshots(input int first, input int count);
    for (int n = first; n < first + count && n < case_snapshot_count; n++)
      send_snapshot(case_snapshots[n][514:512], case_snapshots[n][511:0]);
  endtask

  // The case's snapshots of the subbands in the mask, rounds first to last; lines hold subbands 0 to 7 in turn.
  task automatic send_case_subbands(input logic [7:0] mask, input int first_round, input int last_round);
    for (int n = first_round * SUBBANDS; n < (last_round + 1) * SUBBANDS && n < case_snapshot_count; n++) begin
      if (int'(case_snapshots[n][514:512]) != n % SUBBANDS)
        fail($sformatf("test case %s: line %0d holds subband %0d", case_loaded, n, case_snapshots[n][514:512]));
      if (mask[n % SUBBANDS])
        send_snapshot(case_snapshots[n][514:512], case_snapshots[n][511:0]);
    end
  endtask

  function automatic int case_rounds();
    return case_snapshot_count / SUBBANDS;
  endfunction

  // Snapshots are taken one round at a time; the last updates end well within this time.
  localparam real SETTLE_US = 20.0;

  // Beats of one flush from its first, in order, into flush_beats.
  task automatic collect_beats(input int count, input real limit_us, input string what);
    real start;
    start = $realtime;
    for (int n = 0; n < count; n++) begin
      while (wgt_received.size() == 0) begin
        @(negedge sample_clk);
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("%s: %0d of %0d weight beats after %0.1f us", what, n, count, limit_us));
          finish_run();
        end
      end
      flush_beats[n] = wgt_received.pop_front();
      if (n == 0)
        flush_first_ns = wgt_received_ns[0];
      flush_last_ns = wgt_received_ns.pop_front();
      if (int'({flush_beats[n].subband, flush_beats[n].channel}) != n)
        fail($sformatf("%s: beat %0d is subband %0d channel %0d", what, n, flush_beats[n].subband,
                       flush_beats[n].channel));
    end
  endtask

  task automatic collect_flush(input real limit_us, input string what);
    collect_beats(FLUSH_BEATS, limit_us, what);
  endtask

  function automatic int compare_beats(input beat_t expected [FLUSH_BEATS], input int first, input int count,
                                       input string what);
    int wrong;
    wrong = 0;
    for (int n = first; n < first + count; n++) begin
      checks = checks + 1;
      if (flush_beats[n] !== expected[n]) begin
        wrong = wrong + 1;
        if (wrong <= 3)
          fail($sformatf("%s: subband %0d channel %0d weights %h, expected %h", what, n / CHANNELS, n % CHANNELS,
                         flush_beats[n].data, expected[n].data));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d of %0d weight beats differ", what, wrong, count));
    return wrong;
  endfunction

  function automatic int differences(input beat_t expected [FLUSH_BEATS], input int first, input int count);
    int wrong;
    wrong = 0;
    for (int n = first; n < first + count; n++)
      if (flush_beats[n] !== expected[n])
        wrong = wrong + 1;
    return wrong;
  endfunction

  // A flush by COMMAND; the beats of the first subbands are compared with the case.
  task automatic flush_and_compare(input int subbands, input string what);
    real command_ns;
    ring_write(REG_COMMAND, 32'h1);
    command_ns = ring_last_byte_ns;
    collect_beats(subbands * CHANNELS, 60.0 * 8 * subbands + 100.0, what);
    note($sformatf("%s: %0d subbands flushed in %0d core cycles", what, subbands,
                   core_cycles(command_ns, flush_last_ns)));
    void'(compare_beats(case_weights, 0, subbands * CHANNELS, what));
  endtask

  task automatic load_expected(input string file_name, output beat_t expected [FLUSH_BEATS], input int count);
    logic [163:0] lines [FLUSH_BEATS];
    for (int n = 0; n < FLUSH_BEATS; n++)
      lines[n] = 164'd0;
    $readmemh({"tests/cases/", case_loaded, "/", file_name}, lines, 0, count - 1);
    for (int n = 0; n < count; n++) begin
      expected[n] = lines[n][162:0];
      if (int'({expected[n].subband, expected[n].channel}) != n) begin
        fail($sformatf("tests/cases/%s/%s: line %0d unreadable", case_loaded, file_name, n));
        finish_run();
      end
    end
  endtask

  // STATUS POLLING
  // A second ring user must not run beside the poller, so tests stop it before their own accesses.
  logic poll_enable;
  logic poll_running;
  real  flush_active_ns [$];

  task automatic status_poller();
    logic [31:0] status;
    poll_running = 1'b1;
    while (poll_enable) begin
      read_status(status);
      if (status[STATUS_FLUSH_ACTIVE])
        flush_active_ns.push_back($realtime);
      repeat (20) @(negedge ring_clk);
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poller();
    poll_enable = 1'b1;
    fork
      status_poller();
    join_none
    @(negedge ring_clk);
  endtask

  task automatic stop_poller();
    poll_enable = 1'b0;
    while (poll_running)
      @(negedge ring_clk);
  endtask

  // RESETS AND START
  task automatic release_resets_at_power_up(input real length_ns);
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    checks_armed = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    // the node serves bytes from the third ring_clk edge on
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic start_pll();
    ring_write(REG_PLL_CTRL, PLL_RUN);
  endtask

  // Steering words are taken once the settings have been sent again after the core reset, while the
  // restarts still run, so a load can overlap them.
  task automatic wait_lock_and_load(input int first, input int count);
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'd0;
    while (!status[STATUS_LOCK]) begin
      read_status(status);
      if ($realtime - start > 10000.0) begin
        fail($sformatf("no lock 10 us after the PLL start, STATUS %h", status));
        finish_run();
      end
    end
    repeat (40) @(negedge ring_clk);
    if (count > 0)
      load_steering_range(first, count);
  endtask

  task automatic power_up(input int first, input int count);
    release_resets_at_power_up(400.0);
    ring_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after power-up");
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL reset value");
    start_pll();
    wait_lock_and_load(first, count);
    wait_core_ready(1000.0, "power-up");
    wait_snap_ready(20.0, "power-up");
  endtask

  // Waits for a rising sample_clk edge of a snapshot transfer: the next offer that is taken.
  task automatic wait_offer_taken(output real edge_ns);
    @(snap_offer_event);
    edge_ns = snap_offer_edge_ns;
  endtask

  // Withdraws the snapshots not yet taken; used only while snap_ready is low.
  task automatic drop_snapshots();
    snap_drop = 1'b1;
    while (snap_drop)
      @(negedge sample_clk);
    @(negedge sample_clk);
  endtask

  // Drives a packet whose first byte is sampled at the first rising ring_clk edge after the release of
  // ring_rst_n, which happens at the falling edge where this starts.
  task automatic ring_release_with_packet(input logic [7:0] bytes [6], input int idle_edges);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int n = 0; n < idle_edges; n++) begin
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
    end
    for (int n = 0; n < 6; n++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_last_byte_ns = $realtime - RING_PERIOD / 2.0;
  endtask

  // The node sees the core's reset only through its own synchronizer, so checks of what the ring side holds
  // wait for the status copy to be renewed.
  task automatic wait_status_fresh();
    repeat (12) @(negedge ring_clk);
  endtask

  // TESTS

  // MVDR WEIGHTS AND THE RING
  // Register map, packet handling and PLL rules before the PLL runs, where the core is held in reset. The
  // settings of the case are written then (review finding 8), a steering word is refused, and the weights
  // of subbands 0 and 1 must match the model. Ring writes and reads go on during the updates.
  task automatic test_mvdr();
    logic [7:0]  bytes [6];
    packet_t     packet;
    logic        ok;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  reads_zero [8];
    logic [5:0]  other_nodes [4];
    logic        same;
    reads_zero = '{REG_COMMAND, REG_STEER_DATA, REG_ECC_INJECT, 8'h0B, 8'h0F, 8'h1A, 8'h40, 8'hFF};
    other_nodes = '{6'd0, 6'd2, 6'd33, 6'd63};
    load_case("lambda_change");
    release_resets_at_power_up(400.0);

    // REGISTER MAP AT RESET
    ring_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL reset value");
    ring_expect(REG_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS with the PLL in reset");
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, 32'h3EFAE1, "LAMBDA reset value 0.99");
    ring_expect(REG_LAMBDA_INV, 32'hFFFFFFFF, 32'h3F0296, "LAMBDA_INV reset value 1/0.99");
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h370000, "DELTA reset value 2^-8");
    ring_expect(REG_FLUSH_PERIOD, 32'hFFFFFFFF, 32'h0, "FLUSH_PERIOD reset value");
    ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'h0, "STEER_ADDR reset value");
    for (int m = 0; m < 10; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, 32'h0, $sformatf("ECC_COUNT_%0d reset value", m));
    foreach (reads_zero[n])
      ring_expect(reads_zero[n], 32'hFFFFFFFF, 32'h0, "write-only or unmapped register");

    // WHOLE VALUES, FIELDS AND IGNORED WRITES
    ring_write(REG_FLUSH_PERIOD, 32'hA5A5_1234);
    ring_expect(REG_FLUSH_PERIOD, 32'hFFFFFFFF, 32'h1234, "FLUSH_PERIOD keeps [15:0] of a 32-bit write");
    ring_write(REG_FLUSH_PERIOD, 32'h0000_8001);
    ring_expect(REG_FLUSH_PERIOD, 32'hFFFFFFFF, 32'h8001, "FLUSH_PERIOD second value");
    ring_write(REG_DELTA, 32'hFF12_3456);
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h12_3456, "DELTA keeps [23:0]");
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    ring_write(8'h33, 32'h1234_5678);
    ring_expect(8'h33, 32'hFFFFFFFF, 32'h0, "unmapped address after a write");

    // A read right behind a write, with no gap, returns the written value
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_DELTA, 32'h0037_1111);
    ring_drive(bytes, 6, 1'b0);
    pack_bytes(bytes, TYPE_READ, NODE, REG_DELTA, 32'hFFFF_FFFF);
    ring_drive(bytes, 6, 1'b1);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE}, "write before a gapless read");
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_RESPONSE, NODE} && packet_data(packet) == 32'h371111,
          $sformatf("gapless read after a write returned %h", packet_data(packet)));

    // Cut packets have no effect and leave as far as they came
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_DELTA, 32'h0036_2222);
    ring_drive(bytes, 5, 1'b1);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 5 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE} && packet.bytes[4] == 8'h36,
          $sformatf("cut write returned %0d bytes, header %h", packet.length, packet.bytes[0]));
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h371111, "DELTA after a cut write");
    pack_bytes(bytes, TYPE_READ, NODE, REG_DELTA, 32'hCCCC_CCCC);
    ring_drive(bytes, 4, 1'b1);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 4 && packet.bytes[0] == {TYPE_RESPONSE, NODE} && packet.bytes[2] == 8'h11
          && packet.bytes[3] == 8'h11, $sformatf("cut read returned %0d bytes %h %h", packet.length, packet.bytes[2],
                                                 packet.bytes[3]));
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_DELTA, 32'h0036_3333);
    ring_drive(bytes, 2, 1'b1);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 2, "cut header and address");
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h371111, "DELTA after a cut packet of two bytes");

    // Packets to other nodes, and responses and acknowledgements to this node, pass unchanged
    for (int n = 0; n < 8; n++) begin
      logic [5:0] node;
      logic [1:0] kind;
      node = n < 4 ? other_nodes[n] : NODE;
      kind = n < 4 ? 2'(n) : 2'(2 + n % 2);
      pack_bytes(bytes, kind, node, REG_DELTA, {$urandom});
      ring_drive(bytes, 6, 1'b1);
      ring_wait_packet(packet, ok);
      same = 1'b1;
      for (int b = 0; b < 6; b++)
        if (packet.bytes[b] != bytes[b])
          same = 1'b0;
      check(ok && packet.length == 6 && same,
            $sformatf("packet type %0d to node %0d changed on its way", kind, node));
    end
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h371111, "DELTA after packets to other nodes");

    // PLL_CTRL: bypass and fb_div change only while pll_reset was already 1
    ring_write(REG_PLL_CTRL, 32'h17);
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, 32'h17, "PLL_CTRL bypass and fb_div 5 while held");
    ring_expect(REG_STATUS, 32'h8, 32'h0, "STATUS.pll_refused after writes while held");
    ring_write(REG_PLL_CTRL, 32'h16);
    wait_status_fresh();
    ring_expect(REG_STATUS, 32'h9, 32'h1, "STATUS lock forced in bypass");
    ring_write(REG_PLL_CTRL, 32'h12);
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, 32'h16, "PLL_CTRL fb_div change refused while running");
    ring_expect(REG_STATUS, 32'h8, 32'h8, "STATUS.pll_refused after a refused write");
    ring_write(REG_PLL_CTRL, 32'h17);
    ring_write(REG_PLL_CTRL, PLL_HOLD);
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL back to fb_div 4 while held");
    ring_write(REG_STATUS, 32'h8);
    wait_status_fresh();
    ring_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after clearing pll_refused, PLL held");

    // SETTINGS BEFORE LOCK
    // The bypass interval above may have let the core out of reset; it is back in reset now.
    write_case_settings();
    ring_write(REG_FLUSH_PERIOD, 32'd0);
    ring_write(REG_COMMAND, 32'h1);
    ring_write(REG_ECC_INJECT, 32'h18);
    ring_write(REG_STEER_ADDR, 32'd511);
    ring_write(REG_STEER_DATA, 32'h00ABC123);
    read_status(status);
    check(status[STATUS_STEER_REFUSED], "steering word written before lock not flagged in STATUS.steer_refused");
    ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'd0, "STEER_ADDR after a refused word at 511");
    ring_write(REG_STATUS, 32'h4);
    ring_expect(REG_STATUS, 32'h4, 32'h0, "steer_refused after writing 1");
    start_pll();
    wait_lock_and_load(0, 2 * 64);
    wait_core_ready(1000.0, "start after settings");
    wait_snap_ready(20.0, "start after settings");
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, {8'd0, case_settings[0]}, "LAMBDA written before lock");
    ring_expect(REG_LAMBDA_INV, 32'hFFFFFFFF, {8'd0, case_settings[1]}, "LAMBDA_INV written before lock");
    ring_expect(REG_DELTA, 32'hFFFFFFFF, {8'd0, case_settings[2]}, "DELTA written before lock");

    // UPDATES WITH RING TRAFFIC
    send_case_subbands(8'h03, 0, case_rounds() - 1);
    while (snap_queue.size() > 0) begin
      ring_write(REG_LAMBDA, {8'd0, case_settings[0]});
      ring_write(REG_LAMBDA_INV, {8'd0, case_settings[1]});
      ring_read(REG_ECC_COUNT + 8'd3, value);
      ring_write(REG_STEER_ADDR, 32'd448);
      ring_write(REG_STEER_DATA, {8'd0, case_steering[448]});
      read_status(status);
      check(status[STATUS_CORE_READY] && !status[STATUS_FLUSH_ACTIVE], $sformatf("STATUS %h during updates", status));
    end
    #(SETTLE_US * 1000.0);
    check(wgt_total == 0, "a flush ran from a COMMAND written while the core was in reset");
    flush_and_compare(2, "lambda_change subbands 0 and 1, settings written before lock");
    // The steering memory is left out: subbands 2 to 7 read steering words that were never written.
    for (int m = 0; m < 9; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, 32'h0, $sformatf("ECC_COUNT_%0d after error-free traffic", m));
  endtask

  // SUSTAINED WORKLOAD
  // All eight subbands from the case in turn with the flush timer at its floor. round_cycles is taken over
  // 100 rounds after the FIFO and working sets fill, with no flush in progress. During the flush by command,
  // the last round is sent: subband 0 is frozen, so its snapshot is parked while the others pass (review
  // finding 4). The flush that the timer asked for follows and takes the parked snapshot into account.
  task automatic test_workload();
    localparam int FILL = 32;
    localparam int ROUNDS = 100;
    localparam int ROUND_LIMIT = 900;
    int    round_cycles;
    beat_t held [FLUSH_BEATS];
    real   timer_start_ns;
    real   command_ns;
    real   offered_ns;
    int    accepted_before;
    load_case("workload");
    load_expected("held.hex", held, CHANNELS);
    power_up(0, 512);
    write_case_settings();
    ring_write(REG_FLUSH_PERIOD, 32'd1);
    timer_start_ns = ring_last_byte_ns;
    check(case_snapshot_count >= FILL + SUBBANDS * (ROUNDS + 1), "workload case too short");

    // ROUNDS
    start_poller();
    snap_accept_ns.delete();
    snap_record_times = 1'b1;
    send_case_snapshots(0, case_snapshot_count - SUBBANDS);
    while (snap_accept_ns.size() < FILL + SUBBANDS * ROUNDS + 1)
      @(negedge sample_clk);
    round_cycles = core_cycles(snap_accept_ns[FILL], snap_accept_ns[FILL + SUBBANDS * ROUNDS]) / ROUNDS;
    $display("FIGURE round_cycles %0d", round_cycles);
    check(round_cycles <= ROUND_LIMIT,
          $sformatf("%0d core cycles per round of eight snapshots, above the specification's %0d", round_cycles,
                    ROUND_LIMIT));
    wait_snapshots_sent(200.0, "workload");
    snap_record_times = 1'b0;
    #(20000.0);
    stop_poller();
    if (flush_active_ns.size() > 0) begin
      check(flush_active_ns[0] - timer_start_ns > 127.0 * 1024.0 * CORE_PERIOD,
            $sformatf("a flush ran %0.1f us after FLUSH_PERIOD was set to 1, under the floor of 128 x 1024 cycles",
                      (flush_active_ns[0] - timer_start_ns) / 1000.0));
      fail("workload: the timer's flush began before the traffic ended, so the case cannot be compared");
    end
    check(wgt_total == 0, "weight beats during the workload's rounds");

    // FLUSH BY COMMAND WITH THE LAST ROUND PARKED
    ring_write(REG_COMMAND, 32'h1);
    command_ns = ring_last_byte_ns;
    repeat (50) @(negedge sample_clk);
    accepted_before = snap_accepted;
    offered_ns = $realtime;
    send_case_snapshots(case_snapshot_count - SUBBANDS, SUBBANDS);
    wait_snapshots_sent(20.0, "last round during the flush of subband 0");
    note($sformatf("last round taken %0.1f ns after it was offered", snap_last_accept_ns - offered_ns));
    collect_flush(1000.0, "flush by command");
    $display("FIGURE flush_cycles %0d", core_cycles(command_ns, flush_last_ns));
    void'(compare_beats(held, 0, CHANNELS, "workload subband 0 with its last snapshot parked"));
    void'(compare_beats(case_weights, CHANNELS, FLUSH_BEATS - CHANNELS, "workload subbands 1 to 7"));

    // FLUSH BY THE TIMER
    collect_beats(CHANNELS, 1500.0, "flush by the timer");
    note($sformatf("timer flush delivered its first beat %0d core cycles after FLUSH_PERIOD was set",
                   core_cycles(timer_start_ns, flush_first_ns)));
    check(flush_first_ns - timer_start_ns > 128.0 * 1024.0 * CORE_PERIOD,
          "the timer's flush came before 128 x 1024 core cycles");
    void'(compare_beats(case_weights, 0, CHANNELS, "workload subband 0 after its parked snapshot"));
  endtask

  // ECC
  // Double errors in every memory while subband 1 runs, saturation of a count under traffic in all subbands,
  // clearing, then a restart of subband 0 with a steering load against it, and single errors in every memory
  // while subband 0 runs its case: the weights must still be right and every count must read 1.
  task automatic clear_counts();
    for (int m = 0; m < 10; m++)
      ring_write(REG_ECC_COUNT + 8'(m), 32'd0);
    wait_status_fresh();
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    load_case("mvdr_basic");
    // every steering word is written before the restarts after power-up end, so no later read finds an
    // unwritten word
    power_up(0, 512);
    write_case_settings();
    clear_counts();

    // DOUBLE ERRORS WHILE SUBBAND 1 RUNS
    for (int n = 0; n < 2; n++)
      send_snapshot(3'd1, random_snapshot(20000));
    wait_snapshots_sent(100.0, "subband 1 before double errors");
    for (int m = 0; m < 9; m++)
      ring_write(REG_ECC_INJECT, 32'h10 | 32'(m));
    ring_write(REG_ECC_INJECT, 32'h19);
    ring_write(REG_STEER_ADDR, 32'd69);
    ring_write(REG_STEER_DATA, {8'd0, case_steering[69]});
    for (int n = 0; n < 3; n++)
      send_snapshot(3'd1, random_snapshot(20000));
    wait_snapshots_sent(100.0, "subband 1 after double errors");
    #(15000.0);
    ring_write(REG_COMMAND, 32'h0200);
    wait_status_fresh();
    wait_core_ready(200.0, "restart of subband 1 after double errors");
    wait_status_fresh();
    for (int m = 0; m < 10; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, 32'h100, $sformatf("ECC_COUNT_%0d after one double error", m));
    // the steering word keeps its error until it is written again
    ring_write(REG_STEER_ADDR, 32'd69);
    ring_write(REG_STEER_DATA, {8'd0, case_steering[69]});

    // CLEAR ONE COUNT
    ring_write(REG_ECC_COUNT + 8'd3, 32'd0);
    wait_status_fresh();
    ring_expect(REG_ECC_COUNT + 8'd3, 32'hFFFFFFFF, 32'h0, "ECC_COUNT_3 within 12 ring cycles of its clearing write");
    ring_expect(REG_ECC_COUNT + 8'd4, 32'hFFFFFFFF, 32'h100, "ECC_COUNT_4 beside a cleared count");

    // SATURATION UNDER TRAFFIC
    for (int n = 0; n < 12 * SUBBANDS; n++)
      send_snapshot(3'(n % SUBBANDS), random_snapshot(20000));
    for (int n = 0; n < 300; n++)
      ring_write(REG_ECC_INJECT, 32'd8);
    for (int n = 0; n < 2 * SUBBANDS; n++)
      send_snapshot(3'(n % SUBBANDS), random_snapshot(20000));
    wait_snapshots_sent(300.0, "traffic for saturation");
    #(20000.0);
    wait_status_fresh();
    ring_read(REG_ECC_COUNT + 8'd8, value);
    note($sformatf("ECC_COUNT_8 after 300 injected single errors: %h", value));
    check(value == 32'h1FF, $sformatf("ECC_COUNT_8 %h after 300 single errors and one double, expected 1FF", value));

    // RESTART OF ONE SUBBAND AGAINST A STEERING LOAD
    ring_write(REG_COMMAND, 32'h0100);
    load_steering_range(0, 64);
    wait_status_fresh();
    wait_core_ready(200.0, "restart of subband 0");
    clear_counts();
    for (int m = 0; m < 10; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, 32'h0, $sformatf("ECC_COUNT_%0d after its clear", m));

    // SINGLE ERRORS IN EVERY MEMORY WHILE SUBBAND 0 RUNS ITS CASE
    send_case_subbands(8'h01, 0, 1);
    wait_snapshots_sent(100.0, "first snapshots of subband 0");
    for (int m = 0; m < 9; m++)
      ring_write(REG_ECC_INJECT, 32'(m));
    ring_write(REG_ECC_INJECT, 32'd9);
    ring_write(REG_STEER_ADDR, 32'd5);
    ring_write(REG_STEER_DATA, {8'd0, case_steering[5]});
    send_case_subbands(8'h01, 2, case_rounds() - 1);
    wait_snapshots_sent(200.0, "subband 0 case");
    #(SETTLE_US * 1000.0);
    flush_and_compare(1, "subband 0 with single errors corrected");
    for (int m = 0; m < 10; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, 32'h1, $sformatf("ECC_COUNT_%0d after one single error", m));
  endtask

  // CORE RESET ALONE
  // First, three steering words of subbands 0 and 1 are written wrong and then right again, each right one
  // just ahead of a core reset, which comes as early as the specification still has the word written and not
  // flagged. A LAMBDA write 0, 1 or 2 ring cycles before each steering word sets the crossing's phase. Then a
  // core reset in mid-update and in the middle of a flush. Settings are written while the core is in reset
  // (review finding 8), a steering word right after is refused, a snapshot offered across the release is
  // taken once the core is ready, and the weights after it are those of a fresh restart (second review),
  // with the three words that came just ahead of the resets.
  localparam real STEER_DELIVERY = 3.0 * RING_PERIOD;     // edge 5 to the core taking the word
  localparam real STEER_SETTLE = 3.0 * RING_PERIOD;       // 4 core cycles to the SRAM write and its acknowledge, then no flag
  localparam real CORE_REQUEST_DELAY = 2.0 * SAMPLE_PERIOD;  // at least, pin to the internal core reset
  localparam real STEER_RESET_DELAY = STEER_DELIVERY + STEER_SETTLE - CORE_REQUEST_DELAY + 2.0;

  task automatic steer_word_before_core_reset(input int address, input int idle_cycles);
    logic [7:0]  bytes [6];
    logic [31:0] status;
    packet_t     packet;
    logic        ok;
    real         last_byte_ns;
    ring_write(REG_STEER_ADDR, 32'(address));
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_LAMBDA, {8'd0, case_settings[0]});
    ring_drive(bytes, 6, 1'b0);
    for (int n = 0; n < idle_cycles; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_STEER_DATA, {8'd0, case_steering[address]});
    ring_drive(bytes, 6, 1'b1);
    last_byte_ns = ring_last_byte_ns;
    #(last_byte_ns + STEER_RESET_DELAY - $realtime);
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    for (int n = 0; n < 2; n++) begin
      ring_wait_packet(packet, ok);
      check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE},
            "LAMBDA or steering write ahead of a core reset not acknowledged");
    end
    wait_core_ready(400.0, $sformatf("after a core reset behind a steering word, %0d idle ring cycles", idle_cycles));
    read_status(status);
    check(!status[STATUS_STEER_REFUSED],
          $sformatf("steering word %0d flagged in STATUS.steer_refused, though the core reset came %0.1f ns after its last byte",
                    address, STEER_RESET_DELAY));
    ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'(address + 1), "STEER_ADDR after a steering word ahead of a core reset");
  endtask

  task automatic test_core_reset();
    real         fall_ns;
    real         release_ns;
    logic [7:0]  bytes [6];
    logic [31:0] status;
    packet_t     packet;
    logic        ok;
    int          beats_before;
    int          steer_words [3];
    steer_words = '{1, 18, 99};
    load_case("lambda_change");
    power_up(0, 2 * 64);

    // STEERING WORDS JUST AHEAD OF CORE RESETS
    foreach (steer_words[n]) begin
      ring_write(REG_STEER_ADDR, 32'(steer_words[n]));
      ring_write(REG_STEER_DATA, {8'd0, case_steering[steer_words[n]] ^ 24'h0A50A5});
    end
    foreach (steer_words[n])
      steer_word_before_core_reset(steer_words[n], n);
    ring_write(REG_ECC_INJECT, 32'd8);

    // TRAFFIC AND A FLUSH
    for (int n = 0; n < 16 * SUBBANDS; n++)
      send_snapshot(3'(n % SUBBANDS), random_snapshot(20000));
    repeat (400) @(negedge sample_clk);
    ring_write(REG_COMMAND, 32'h1);
    while (wgt_total < 3)
      @(negedge sample_clk);
    ring_expect(REG_ECC_COUNT + 8'd8, 32'hFFFFFFFF, 32'h1, "ECC_COUNT_8 before the core reset");

    // RESET
    wgt_lossy = 1'b1;
    #(3.7);
    fall_ns = $realtime;
    core_rst_n = 1'b0;
    beats_before = wgt_total;
    write_case_settings();
    ring_write(REG_STEER_ADDR, 32'd200);
    ring_write(REG_STEER_DATA, 32'h0012_3456);
    drop_snapshots();
    send_case_subbands(8'h01, 0, 0);
    #(1000.0);
    check(snap_ready === 1'b0, "snap_ready high with the core in reset");
    check(wgt_total <= beats_before + 1, "weight beats went on after the core reset");

    // RELEASE AND ACCESSES IN THE FIRST CYCLES
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    release_ns = $realtime;
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_STEER_DATA, 32'h0065_4321);
    ring_in_valid = 1'b1;
    for (int n = 0; n < 6; n++) begin
      ring_in_data = bytes[n];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE},
          "steering write in the first ring cycle after the core reset not acknowledged");
    read_status(status);
    check(status[STATUS_STEER_REFUSED], "steering word in the first ring cycle after the core reset not refused");
    ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'd202, "STEER_ADDR after two refused words");
    wait_core_ready(400.0, "after the core reset");
    note($sformatf("core ready %0.1f us after the core reset ended", ($realtime - release_ns) / 1000.0));
    ring_write(REG_STATUS, 32'h4);
    check(wgt_total == beats_before || wgt_total == beats_before + 1, "weight beats after the core reset");
    wgt_lossy = 1'b0;
    wgt_received.delete();
    wgt_received_ns.delete();
    wgt_next = 0;
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, {8'd0, case_settings[0]}, "LAMBDA written during the core reset");
    ring_expect(REG_ECC_COUNT + 8'd8, 32'hFFFFFFFF, 32'h0, "ECC_COUNT_8 cleared by the core reset");

    // WEIGHTS OF A FRESH RESTART
    send_case_subbands(8'h01, 1, case_rounds() - 1);
    send_case_subbands(8'h02, 0, case_rounds() - 1);
    wait_snapshots_sent(400.0, "case after the core reset");
    #(SETTLE_US * 1000.0);
    flush_and_compare(2, "lambda_change subbands 0 and 1 after a core reset in mid-update");
  endtask

  // SAMPLE RESET ALONE
  // Snapshots 3 and 5 of subbands 0 to 6 are hit by sample resets of minimum length, the first at 4 ns after
  // the edge that took it and each next one sample cycle later. The fourteen resets reach from the input
  // register through every beat of the read port's transfer to the feed and beyond its last beat. A snapshot is
  // offered in the first sample cycle after each release. Each subband's weights must be those of one of the
  // four outcomes of its two hit snapshots, and the later snapshots must all count (second review). A last
  // sample reset hits the weight beats of subband 7.
  task automatic sample_reset_hit(input int subband, input int line, input real offset_ns);
    real edge_ns;
    send_snapshot(3'(subband), case_snapshots[line * SUBBANDS + subband][511:0]);
    wait_offer_taken(edge_ns);
    #(edge_ns - $realtime + offset_ns);
    sample_rst_n = 1'b0;
    #(SAMPLE_RESET_MIN);
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    send_snapshot(3'(subband), case_snapshots[(line + 1) * SUBBANDS + subband][511:0]);
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(negedge sample_clk);
      #(1.0);
      check(snap_ready !== 1'b1, $sformatf("snap_ready high after sample edge %0d after the sample reset", edge_count));
    end
    wait_snap_ready(20.0, "after a sample reset");
    wait_snapshots_sent(20.0, "snapshot offered in the first cycle after a sample reset");
    #(3000.0);
  endtask

  task automatic test_sample_reset();
    localparam int FIRST = 3;
    localparam int SECOND = 5;
    localparam int HITS = 7;
    beat_t outcomes [4][FLUSH_BEATS];
    string outcome_names [4];
    real   release_ns;
    int    outcome;
    int    received_before;
    outcome_names = '{"both kept", "snapshot 3 lost", "snapshot 5 lost", "both lost"};
    load_case("sample_reset");
    outcomes[0] = case_weights;
    load_expected("weights_lost.hex", outcomes[1], FLUSH_BEATS);
    load_expected("weights_lost_5.hex", outcomes[2], FLUSH_BEATS);
    load_expected("weights_lost_3_5.hex", outcomes[3], FLUSH_BEATS);
    power_up(0, 512);
    write_case_settings();
    send_case_subbands(8'hFF, 0, FIRST - 1);
    wait_snapshots_sent(100.0, "first rounds");
    #(10000.0);

    // SWEEP OVER THE TRANSFER
    for (int s = 0; s < HITS; s++)
      sample_reset_hit(s, FIRST, 4.0 + s * SAMPLE_PERIOD);
    send_snapshot(3'd7, case_snapshots[FIRST * SUBBANDS + 7][511:0]);
    send_snapshot(3'd7, case_snapshots[(FIRST + 1) * SUBBANDS + 7][511:0]);
    wait_snapshots_sent(20.0, "subband 7 between the sweeps");
    #(3000.0);
    for (int s = 0; s < HITS; s++)
      sample_reset_hit(s, SECOND, 4.0 + (HITS + s) * SAMPLE_PERIOD);
    send_snapshot(3'd7, case_snapshots[SECOND * SUBBANDS + 7][511:0]);
    send_snapshot(3'd7, case_snapshots[(SECOND + 1) * SUBBANDS + 7][511:0]);
    send_case_subbands(8'hFF, SECOND + 2, case_rounds() - 1);
    wait_snapshots_sent(100.0, "last rounds");
    #(SETTLE_US * 1000.0);

    // WEIGHTS
    ring_write(REG_COMMAND, 32'h1);
    collect_beats(HITS * CHANNELS + 4, 500.0, "flush after the sample resets");
    for (int s = 0; s < HITS; s++) begin
      outcome = -1;
      for (int n = 3; n >= 0; n--)
        if (differences(outcomes[n], s * CHANNELS, CHANNELS) == 0)
          outcome = n;
      checks = checks + 1;
      if (outcome < 0)
        fail($sformatf("subband %0d: weights match no outcome of its snapshots hit %0d and %0d sample cycles after their edges",
                       s, s, HITS + s));
      else
        note($sformatf("sample resets %0d and %0d cycles after the edge: %s", s, HITS + s, outcome_names[outcome]));
    end
    void'(compare_beats(case_weights, 7 * CHANNELS, 4, "subband 7 before the sample reset"));

    // SAMPLE RESET DURING WEIGHT BEATS
    wgt_lossy = 1'b1;
    #(1.3);
    sample_rst_n = 1'b0;
    #(SAMPLE_RESET_MIN);
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    received_before = wgt_total;
    release_ns = $realtime;
    while (wgt_next < FLUSH_BEATS && $realtime - release_ns < 200000.0) begin
      @(negedge sample_clk);
      while (wgt_received.size() > 0) begin
        beat_t beat;
        beat = wgt_received.pop_front();
        void'(wgt_received_ns.pop_front());
        checks = checks + 1;
        if (beat !== case_weights[int'({beat.subband, beat.channel})])
          fail($sformatf("subband 7 channel %0d after the sample reset: %h, expected %h", beat.channel, beat.data,
                         case_weights[int'({beat.subband, beat.channel})].data));
      end
    end
    note($sformatf("%0d of the last 12 weight beats came after the sample reset", wgt_total - received_before));
    check(wgt_next == FLUSH_BEATS, "the flush did not reach subband 7 channel 15 after the sample reset");
  endtask

  // RING RESET ALONE
  // In mid-traffic: the registers return to their reset values, the PLL is held, so the core resets too and
  // snap_ready falls. A packet begun in the first ring cycle after the release has no effect. After the PLL
  // is started again, subband 0 gives the weights of a fresh restart at the reset settings.
  task automatic test_ring_reset();
    logic [7:0] bytes [6];
    packet_t    packet;
    logic       ok;
    real        fall_ns;
    load_case("mvdr_basic");
    power_up(0, 64);
    ring_write(REG_LAMBDA, 32'h3EFF7D);
    ring_write(REG_FLUSH_PERIOD, 32'd300);
    ring_write(REG_STEER_ADDR, 32'd77);
    for (int n = 0; n < 2 * SUBBANDS; n++)
      send_snapshot(3'(n % SUBBANDS), random_snapshot(20000));
    wait_snapshots_sent(20.0, "snapshots before the ring reset");
    wait_snap_ready(20.0, "before the ring reset");

    // RESET
    #(6.1);
    fall_ns = $realtime;
    ring_rst_n = 1'b0;
    while (snap_ready === 1'b1 && $realtime - fall_ns < 1000.0)
      @(negedge sample_clk);
    check(snap_ready === 1'b0, "snap_ready still high 1 us after the ring reset");
    note($sformatf("snap_ready low %0.1f ns after the ring reset", $realtime - fall_ns));
    snap_ready_low_reason = "the ring reset holds the PLL";
    snap_ready_low_expected = 1'b1;
    drop_snapshots();
    #(1000.0);
    check(snap_ready === 1'b0 && ring_out_valid === 1'b0, "snap_ready or ring_out_valid high during the ring reset");
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_DELTA, 32'h0035_0000);
    ring_release_with_packet(bytes, 0);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 4 && packet.bytes[0] == bytes[2] && packet.bytes[3] == bytes[5],
          $sformatf("packet begun at the first edge after the ring reset came back with %0d bytes", packet.length));
    flush_ring_received("after the ring reset");

    // REGISTERS AT THEIR RESET VALUES
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL after the ring reset");
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, 32'h3EFAE1, "LAMBDA after the ring reset");
    ring_expect(REG_DELTA, 32'hFFFFFFFF, 32'h370000, "DELTA after the ring reset and a dropped packet");
    ring_expect(REG_FLUSH_PERIOD, 32'hFFFFFFFF, 32'h0, "FLUSH_PERIOD after the ring reset");
    ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'h0, "STEER_ADDR after the ring reset");
    ring_expect(REG_STATUS, 32'h3, 32'h0, "STATUS lock and core_ready after the ring reset");
    check(snap_ready === 1'b0, "snap_ready high with the PLL held");

    // START AGAIN
    snap_ready_low_expected = 1'b0;
    start_pll();
    wait_core_ready(400.0, "after the ring reset");
    wait_snap_ready(20.0, "after the ring reset");
    check(case_settings[0] == 24'h3EFAE1 && case_settings[2] == 24'h370000, "mvdr_basic case not at reset settings");
    send_case_subbands(8'h01, 0, case_rounds() - 1);
    wait_snapshots_sent(400.0, "case after the ring reset");
    #(SETTLE_US * 1000.0);
    flush_and_compare(1, "mvdr_basic subband 0 after a ring reset");
  endtask

  // RESETS AT MINIMUM LENGTH
  // From the simulator's random start, all three together at 320 ns, then each alone at its minimum: the ring
  // reset one ring cycle after a LAMBDA write while the core restarts, the core reset at each ring cycle of a
  // LAMBDA transfer, and sample resets across snapshot transfers of subband 1. The core's settings and its
  // restart show in the weights of subband 0.
  task automatic test_reset_min();
    logic [7:0] bytes [6];
    packet_t    packet;
    logic       ok;
    real        edge_ns;
    load_case("lambda_change");

    // ALL TOGETHER
    release_resets_at_power_up(CORE_RESET_MIN + 22.0);
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL after the resets at minimum length");
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, 32'h3EFAE1, "LAMBDA after the resets at minimum length");
    start_pll();

    // RING RESET ALONE DURING A WRITE
    // The core is still running its restarts after the start.
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_LAMBDA, {8'd0, case_settings[0]});
    ring_drive(bytes, 6, 1'b1);
    #(ring_last_byte_ns + RING_PERIOD + 5.0 - $realtime);
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_received.delete();
    // a start packet at the third edge after the release, after two cycles without valid, is served
    pack_bytes(bytes, TYPE_WRITE, NODE, REG_PLL_CTRL, PLL_RUN);
    ring_release_with_packet(bytes, 2);
    ring_wait_packet(packet, ok);
    check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE},
          "packet with its header at the third edge after the ring reset not served");
    ring_expect(REG_LAMBDA, 32'hFFFFFFFF, 32'h3EFAE1, "LAMBDA after a ring reset during its write");
    wait_lock_and_load(0, 64);
    wait_core_ready(400.0, "after the ring reset at minimum length");

    // CORE RESET ALONE IN EACH RING CYCLE OF A SETTINGS TRANSFER
    ring_write(REG_LAMBDA_INV, {8'd0, case_settings[1]});
    for (int cycle = 0; cycle < 3; cycle++) begin
      pack_bytes(bytes, TYPE_WRITE, NODE, REG_LAMBDA, {8'd0, case_settings[0] ^ 24'(2 - cycle)});
      ring_drive(bytes, 6, 1'b0);
      fork
        begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
      join_none
      #(ring_last_byte_ns + cycle * RING_PERIOD + 7.0 - $realtime);
      core_rst_n = 1'b0;
      #(CORE_RESET_MIN);
      core_rst_n = 1'b1;
      ring_wait_packet(packet, ok);
      check(ok && packet.length == 6, "write across a core reset not acknowledged");
      wait_core_ready(400.0, $sformatf("after a core reset %0d ring cycles after a write", cycle));
      ring_expect(REG_LAMBDA, 32'hFFFFFFFF, {8'd0, case_settings[0] ^ 24'(2 - cycle)},
                  "LAMBDA written across a core reset");
    end

    // SAMPLE RESET ALONE ACROSS SNAPSHOT TRANSFERS OF SUBBAND 1
    for (int cycle = 0; cycle < 8; cycle += 2) begin
      send_snapshot(3'd1, random_snapshot(20000));
      wait_offer_taken(edge_ns);
      #(edge_ns - $realtime + cycle * SAMPLE_PERIOD + 9.0);
      sample_rst_n = 1'b0;
      #(SAMPLE_RESET_MIN);
      sample_rst_n = 1'b1;
      wait_snap_ready(20.0, "after a sample reset at minimum length");
    end

    // WEIGHTS OF SUBBAND 0
    send_case_subbands(8'h01, 0, case_rounds() - 1);
    wait_snapshots_sent(400.0, "case after the resets");
    #(SETTLE_US * 1000.0);
    flush_and_compare(1, "lambda_change subband 0 after resets at minimum length");
  endtask

  // PARKED SNAPSHOT, ONE INJECTED MEMORY AND THE WEIGHT FIFO IN RESET
  // Subband 3 runs one snapshot, has the next loaded and two more of the case in the FIFO when a COMMAND
  // restarts it: the first case snapshot is parked and becomes its first update after the restart, and the
  // second waits at the FIFO head. One single error is injected into u_ram_rot2_im while subbands 0 to 3
  // run the case, and only that memory's count may rise. In the flush, a long sample reset stops the unit
  // passes: beats in the FIFO or in passes under way are lost, at most the four that the credit allows,
  // and every later beat is right.
  task automatic test_parked();
    localparam int CREDIT = 4;
    localparam real SAMPLE_HOLD_NS = 30000.0;
    logic [31:0] status;
    real         release_ns;
    int          received;
    int          last_position;
    int          accepted_before;
    load_case("mvdr_basic");
    power_up(0, 4 * 64);
    write_case_settings();
    clear_counts();

    // RESTART WITH A SNAPSHOT PARKED
    accepted_before = snap_accepted;
    send_snapshot(3'd3, random_snapshot(20000));
    send_snapshot(3'd3, random_snapshot(20000));
    send_case_subbands(8'h08, 0, 1);
    while (snap_accepted < accepted_before + 4)
      @(negedge sample_clk);
    // The first update takes at least 16 rows of the recurrence, over 4 us, so a restart written now
    // finds it in flight and the second snapshot loaded.
    #(1500.0);
    ring_write(REG_COMMAND, 32'h0800);
    wait_status_fresh();
    read_status(status);
    check(status[STATUS_RESTART_PENDING] && !status[STATUS_CORE_READY],
          $sformatf("STATUS %h while subband 3 drains for its restart", status));
    wait_core_ready(100.0, "restart of subband 3 with a parked snapshot");
    wait_snapshots_sent(20.0, "snapshots of subband 3 behind the restart");

    // ONE MEMORY INJECTED
    send_case_subbands(8'h07, 0, 1);
    ring_write(REG_ECC_INJECT, 32'd5);
    send_case_subbands(8'h0F, 2, case_rounds() - 1);
    wait_snapshots_sent(200.0, "case of subbands 0 to 3");
    #(SETTLE_US * 1000.0);
    wait_status_fresh();
    for (int m = 0; m < 10; m++)
      ring_expect(REG_ECC_COUNT + 8'(m), 32'hFFFFFFFF, m == 5 ? 32'h1 : 32'h0,
                  $sformatf("ECC_COUNT_%0d after one single error injected into memory 5", m));

    // FLUSH WITH THE WEIGHT FIFO IN RESET
    ring_write(REG_COMMAND, 32'h1);
    collect_beats(CHANNELS + CHANNELS / 2, 300.0, "flush before the sample reset");
    void'(compare_beats(case_weights, 0, CHANNELS + CHANNELS / 2, "subbands 0 and 1 before the sample reset"));
    wgt_lossy = 1'b1;
    @(negedge sample_clk);
    #(3.1);
    sample_rst_n = 1'b0;
    #(SAMPLE_HOLD_NS);
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    release_ns = $realtime;
    received = CHANNELS + CHANNELS / 2;
    last_position = received - 1;
    while (last_position < 4 * CHANNELS - 1) begin
      @(negedge sample_clk);
      if ($realtime - release_ns > 300000.0) begin
        fail($sformatf("flush stopped at subband %0d channel %0d after the sample reset", last_position / CHANNELS,
                       last_position % CHANNELS));
        finish_run();
      end
      while (wgt_received.size() > 0) begin
        beat_t beat;
        beat = wgt_received.pop_front();
        void'(wgt_received_ns.pop_front());
        // subbands 4 to 7 have no snapshots of the case, so their beats are not compared
        if (int'({beat.subband, beat.channel}) < 4 * CHANNELS) begin
          checks = checks + 1;
          if (int'({beat.subband, beat.channel}) <= last_position)
            fail($sformatf("beat of subband %0d channel %0d repeated after the sample reset", beat.subband,
                           beat.channel));
          else if (beat !== case_weights[int'({beat.subband, beat.channel})])
            fail($sformatf("subband %0d channel %0d after the sample reset: %h, expected %h", beat.subband,
                           beat.channel, beat.data, case_weights[int'({beat.subband, beat.channel})].data));
          received = received + 1;
        end
        last_position = int'({beat.subband, beat.channel});
      end
    end
    note($sformatf("%0d of the first %0d beats lost to a sample reset of %0.1f us", 4 * CHANNELS - received,
                   4 * CHANNELS, SAMPLE_HOLD_NS / 1000.0));
    check(4 * CHANNELS - received <= CREDIT, $sformatf("%0d beats lost to the sample reset, at most %0d may be",
                                                       4 * CHANNELS - received, CREDIT));
  endtask

  // Polls STATUS after a core reset until restart_pending shows that the ring side sees the core out of it.
  task automatic wait_restarts_seen(input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'd0;
    while (!status[STATUS_RESTART_PENDING]) begin
      read_status(status);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: STATUS.restart_pending not seen within 20 us, STATUS %h", what, status));
        finish_run();
      end
    end
  endtask

  // RESTARTS AGAINST A FLUSH
  // With no snapshots every subband holds R = DELTA x I, restarted or not, so every beat of every flush must
  // equal the identity case. Three flushes: a restart of subband 2 written once subband 0's beats appear, a
  // flush and a restart of subband 4 in one COMMAND, and a flush written while the eight restarts after a
  // core reset run. A restart's steer passes must not fall between another subband's steer passes and its
  // unit passes, where the weight unit would scale that subband with the restarted subband's norms.
  localparam real RESTARTS_UNDER_WAY = 50000.0;
  task automatic test_flush_restart();
    logic [31:0] commands [3];
    string       names [3];
    logic [31:0] status;
    int          beats_before;
    commands = '{32'h0000_0001, 32'h0000_1001, 32'h0000_0001};
    names = '{"flush, then a restart of subband 2 during the unit passes of subband 0",
              "flush and a restart of subband 4 in one COMMAND",
              "flush during the eight restarts after a core reset"};
    load_case("identity");
    power_up(0, 512);

    for (int n = 0; n < 3; n++) begin
      if (n == 2) begin
        @(negedge ring_clk);
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN);
        core_rst_n = 1'b1;
        wait_restarts_seen(names[n]);
        // The restarts take about 18 us each, one at a time. A flush written when the first ones are done
        // finds a restart of a later subband in the cells, rather than one of the subband it flushes next.
        #(RESTARTS_UNDER_WAY);
      end
      beats_before = wgt_total;
      ring_write(REG_COMMAND, commands[n]);

      // RESTART OF SUBBAND 2 WHILE SUBBAND 0 GIVES ITS BEATS
      if (n == 0) begin
        while (wgt_total == beats_before)
          @(negedge sample_clk);
        ring_write(REG_COMMAND, 32'h0000_0400);
        check(wgt_total - beats_before < CHANNELS,
              $sformatf("restart of subband 2 written after %0d beats, not within the unit passes of subband 0",
                        wgt_total - beats_before));
      end
      if (n == 2) begin
        read_status(status);
        check(status[STATUS_RESTART_PENDING],
              $sformatf("STATUS %h: the restarts after the core reset ended before the flush was written", status));
      end

      collect_flush(1000.0, names[n]);
      void'(compare_beats(case_weights, 0, FLUSH_BEATS, names[n]));
      wait_core_ready(200.0, names[n]);
    end
  endtask

  // STEERING WORDS AHEAD OF CORE RESETS
  // One new steering word in each subband, each followed by a core reset asserted 40 to 56 ns after edge 6
  // of its packet, in eight steps, where the core can have taken the word but not yet written it. Every
  // acknowledged word must reach the steering memory or be flagged in STATUS.steer_refused. A flagged
  // word's subband may show the old word or the new one, an unflagged one must show the new one. The next
  // word is written once the settings have been sent again after the reset, 40 ring cycles after the ring
  // side has seen the core out of reset, so that no refusal of its own can set the flag.
  task automatic test_steer_reset();
    logic [35:0] word_lines [SUBBANDS];
    beat_t       steered [FLUSH_BEATS];
    logic        flagged [SUBBANDS];
    logic [7:0]  bytes [6];
    packet_t     packet;
    logic        ok;
    logic [31:0] status;
    logic [8:0]  address;
    logic        new_word;
    logic        old_word;
    real         offset_ns;
    load_case("identity");
    load_expected("weights_steer.hex", steered, FLUSH_BEATS);
    $readmemh("tests/cases/identity/steer_words.hex", word_lines);
    for (int s = 0; s < SUBBANDS; s++)
      if (int'(word_lines[s][32:30]) != s || word_lines[s][23:0] == case_steering[word_lines[s][32:24]]) begin
        fail($sformatf("tests/cases/identity/steer_words.hex: line %0d unreadable", s));
        finish_run();
      end
    power_up(0, 512);

    // WORD, THEN CORE RESET
    for (int s = 0; s < SUBBANDS; s++) begin
      address = word_lines[s][32:24];
      offset_ns = 40.0 + s * 16.0 / 7.0;
      ring_write(REG_STEER_ADDR, 32'(address));
      pack_bytes(bytes, TYPE_WRITE, NODE, REG_STEER_DATA, {8'd0, word_lines[s][23:0]});
      ring_drive(bytes, 6, 1'b1);
      #(ring_last_byte_ns + RING_PERIOD + offset_ns - $realtime);
      core_rst_n = 1'b0;
      #(CORE_RESET_MIN);
      core_rst_n = 1'b1;
      ring_wait_packet(packet, ok);
      check(ok && packet.length == 6 && packet.bytes[0] == {TYPE_ACKNOWLEDGE, NODE},
            $sformatf("steering word at %h ahead of a core reset not acknowledged", address));
      wait_restarts_seen($sformatf("core reset %0.2f ns after edge 6", offset_ns));
      repeat (40) @(negedge ring_clk);
      read_status(status);
      flagged[s] = status[STATUS_STEER_REFUSED];
      if (flagged[s])
        note($sformatf("steering word at %h, core reset %0.2f ns after edge 6: flagged", address, offset_ns));
      else
        note($sformatf("steering word at %h, core reset %0.2f ns after edge 6: not flagged", address, offset_ns));
      if (flagged[s]) begin
        ring_write(REG_STATUS, 32'h4);
        ring_expect(REG_STATUS, 32'h4, 32'h0, "steer_refused after writing 1");
      end
      ring_expect(REG_STEER_ADDR, 32'hFFFFFFFF, 32'(address) + 32'd1, "STEER_ADDR after a word ahead of a core reset");
    end

    // WEIGHTS WITH THE NEW WORDS
    wait_core_ready(400.0, "after the last core reset");
    ring_expect(REG_STATUS, 32'h4, 32'h0, "steer_refused after the eight words");
    ring_write(REG_COMMAND, 32'h1);
    collect_flush(1000.0, "flush after the steering words");
    for (int s = 0; s < SUBBANDS; s++) begin
      address = word_lines[s][32:24];
      new_word = differences(steered, s * CHANNELS, CHANNELS) == 0;
      old_word = differences(case_weights, s * CHANNELS, CHANNELS) == 0;
      checks = checks + 1;
      if (!new_word && !old_word)
        fail($sformatf("subband %0d: weights match neither the old nor the new steering word at %h", s, address));
      else if (!new_word && !flagged[s])
        fail($sformatf("subband %0d: steering word at %h, core reset %0.2f ns after edge 6, lost without STATUS.steer_refused",
                       s, address, 40.0 + s * 16.0 / 7.0));
      else if (new_word)
        note($sformatf("subband %0d: weights of the new word at %h", s, address));
      else
        note($sformatf("subband %0d: weights of the old word at %h, which was flagged", s, address));
    end
  endtask

  // PLL SETTINGS AT THE RESET RELEASE
  // Bypass set while the PLL is held, then one write that clears pll_reset and bypass, and later one write
  // that clears pll_reset and sets fb_div 3. The pin monitor checks the order at both releases. The restarts
  // after each release take a fixed number of core cycles, so their times must stand as 4 to 3, and
  // subband 0 must give the identity weights with the core at 75 MHz.
  task automatic test_pll_order();
    logic [31:0] settings [4];
    real         restart_ns [2];
    real         release_ns;
    real         command_ns;
    real         ratio;
    settings = '{32'h13, 32'h10, 32'h11, 32'h0C};
    load_case("identity");
    release_resets_at_power_up(400.0);
    ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL reset value");
    for (int n = 0; n < 4; n++) begin
      ring_write(REG_PLL_CTRL, settings[n]);
      release_ns = ring_last_byte_ns;
      ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, settings[n], "PLL_CTRL after a write");
      ring_expect(REG_STATUS, 32'h8, 32'h0, "STATUS.pll_refused after a PLL_CTRL write");
      // steering words are loaded at 100 MHz, where the specification rules out a refusal
      if (n % 2 == 1) begin
        wait_lock_and_load(0, n == 1 ? 4 * CHANNELS : 0);
        wait_core_ready(1000.0, $sformatf("PLL_CTRL %h", settings[n]));
        restart_ns[n / 2] = $realtime - release_ns;
      end
    end
    ratio = restart_ns[1] / restart_ns[0];
    note($sformatf("restarts took %0.1f us at fb_div 4 and %0.1f us at fb_div 3", restart_ns[0] / 1000.0,
                   restart_ns[1] / 1000.0));
    check(ratio > 1.25 && ratio < 1.42, $sformatf("restarts at fb_div 3 took %0.3f times as long as at fb_div 4", ratio));

    ring_write(REG_COMMAND, 32'h1);
    command_ns = ring_last_byte_ns;
    collect_beats(CHANNELS, 300.0, "flush at fb_div 3");
    note($sformatf("subband 0 flushed in %0.1f us at fb_div 3", (flush_last_ns - command_ns) / 1000.0));
    void'(compare_beats(case_weights, 0, CHANNELS, "subband 0 at fb_div 3"));
  endtask

  // PLL SETTINGS AT A RING RESET
  // The PLL running in bypass (PLL_CTRL 0x13, then 0x12) and then at divider 3 (0x0D, then 0x0C), each time
  // followed by a ring reset, which returns bypass to 0 and fb_div to 4. The pin monitor requires each of
  // those changes to come at least PLL_SETTLE after the PLL's reset pin rose; here each reset must also have
  // given the two changes to the reset values. PLL_CTRL reads its reset value after each reset, and the core
  // comes back at 100 MHz and gives the identity weights.
  task automatic test_pll_ring_reset();
    logic [31:0] settings [2][2];
    int          changes;
    settings = '{'{32'h13, 32'h12}, '{32'h0D, 32'h0C}};
    load_case("identity");
    release_resets_at_power_up(400.0);
    for (int n = 0; n < 2; n++) begin
      ring_write(REG_PLL_CTRL, settings[n][0]);
      ring_write(REG_PLL_CTRL, settings[n][1]);
      ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, settings[n][1], "PLL_CTRL running before the ring reset");
      wait_lock_and_load(0, 0);
      repeat ($urandom_range(20, 5)) @(negedge ref_clk);
      #($urandom_range(39000, 1000) / 1000.0);
`ifdef PLL_PIN_MONITOR
      changes = pll_changes_in_reset;
`endif
      ring_rst_n = 1'b0;
      #(400.0);
`ifdef PLL_PIN_MONITOR
      check(pll_changes_in_reset - changes >= 1,
            $sformatf("%0d changes of bypass and fb_div at the ring reset from PLL_CTRL %h, where they were due",
                      pll_changes_in_reset - changes, settings[n][1]));
`endif
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge ring_clk);
      ring_expect(REG_PLL_CTRL, 32'hFFFFFFFF, PLL_HOLD, "PLL_CTRL after the ring reset");
    end
    start_pll();
    wait_lock_and_load(0, 4 * CHANNELS);
    wait_core_ready(1000.0, "start after the ring resets");
    ring_write(REG_COMMAND, 32'h1);
    collect_beats(CHANNELS, 300.0, "flush after the ring resets");
    void'(compare_beats(case_weights, 0, CHANNELS, "subband 0 after the ring resets"));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "mvdr": test_mvdr();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "sample_reset": test_sample_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "parked": test_parked();
      "flush_restart": test_flush_restart();
      "steer_reset": test_steer_reset();
      "pll_order": test_pll_order();
      "pll_ring_reset": test_pll_ring_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = CORE_PERIOD;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    checks_armed = 1'b0;

    snap_valid = 1'b0;
    snap_subband = 3'd0;
    snap_data = 512'd0;
    snap_holding = 1'b0;
    snap_accepted = 0;
    snap_record_times = 1'b0;
    snap_last_accept_ns = 0.0;
    snap_offered = 1'b0;
    snap_offer_edge_ns = 0.0;
    sample_reset_fall_ns = -1000.0;
    sample_edges_since_core_fall = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    ring_current.length = 0;
    ring_last_byte_ns = 0.0;
    wgt_next = 0;
    wgt_lossy = 1'b0;
    wgt_total = 0;
    poll_enable = 1'b0;
    poll_running = 1'b0;
    snap_drop = 1'b0;
    snap_ready_low_expected = 1'b0;
    snap_ready_low_reason = "";
    wgt_hold = 1'b0;
    wgt_zeroed = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;

    timeout_us = 3000.0;
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test, timeout_us));
        finish_run();
      end
    join_none

    note($sformatf("test %s, seed %0d, first clock period %0.2f ns given", test, seed, period_ns));
    run_test(test);
    finish_run();
  end

endmodule
