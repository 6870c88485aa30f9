// Beam norms, weight scaling and block-float formatting, and the weight FIFO to the sample clock.
module abf_weight_out (
  input  logic         scan_en,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_sample_rst_n,
  input  logic         angle_valid,
  input  logic [1:0]   angle_beat,
  input  logic [12:0]  angle_tag,
  input  logic [71:0]  angle_data,
  input  logic [3:0]   beam_valid,
  input  logic [51:0]  beam_tag,
  input  logic [191:0] beam_data,
  output logic         pass_ready,
  input  logic         pass_start,

  // SAMPLE SIDE
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         sample_core_rst_n,
  input  logic         snap_hold,
  output logic         wgt_valid,
  output logic [2:0]   wgt_subband,
  output logic [3:0]   wgt_channel,
  output logic [155:0] wgt_data
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 163;

  localparam logic [1:0] MODE_UNIT = 2'd1;
  localparam logic [1:0] MODE_STEER = 2'd2;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_NORM_RE = 3'd1;
  localparam logic [2:0] OP_NORM_IM = 3'd2;
  localparam logic [2:0] OP_INVERSE = 3'd3;
  localparam logic [2:0] OP_WEIGHT_RE = 3'd4;
  localparam logic [2:0] OP_WEIGHT_IM = 3'd5;

  // ANGLE SNOOP
  logic        steer_capture;
  logic        entry_capture;
  logic [23:0] steer_re;
  logic [23:0] steer_im;
  logic [1:0]  steer_beam;
  logic [3:0]  steer_row;
  logic [2:0]  steer_subband;
  logic        norm_re_pending;
  logic        norm_im_pending;
  logic [3:0]  entry_channel;
  logic [2:0]  entry_subband;

  // Beat 0 of a frozen row carries s like the other two beats
  assign steer_capture = angle_valid && (angle_beat == 2'd0) && (angle_tag[12:11] == MODE_STEER);
  assign entry_capture = angle_valid && (angle_beat == 2'd0) && (angle_tag[12:11] == MODE_UNIT) && angle_tag[10];

  always_ff @(posedge core_clk) begin
    if (steer_capture) begin
      steer_re <= angle_data[47:24];
      steer_im <= angle_data[71:48];
    end
  end

  // MULTIPLIER ISSUE
  logic        inverse_request;
  logic [1:0]  inverse_beam;
  logic [2:0]  inverse_subband;
  logic [23:0] inverse_root;
  logic        weight_busy;
  logic [3:0]  weight_step;
  logic        weight_request;
  logic [47:0] slot_data [4];
  logic [23:0] inverse_norm [4];
  logic [23:0] weight_part;
  logic [2:0]  issue_kind;
  logic [1:0]  issue_beam;
  logic [3:0]  issue_row;
  logic [2:0]  issue_subband;
  logic [23:0] issue_a;
  logic [23:0] issue_b;

  assign weight_request = weight_busy && !weight_step[3];
  assign weight_part = weight_step[0] ? slot_data[weight_step[2:1]][47:24] : slot_data[weight_step[2:1]][23:0];

  // The inverse square root is taken in the cycle it appears, so that request always wins
  always_comb begin
    issue_kind = OP_NONE;
    issue_beam = steer_beam;
    issue_row = steer_row;
    issue_subband = steer_subband;
    issue_a = steer_re;
    issue_b = steer_re;
    if (inverse_request) begin
      issue_kind = OP_INVERSE;
      issue_beam = inverse_beam;
      issue_subband = inverse_subband;
      issue_a = inverse_root;
      issue_b = inverse_root;
    end else if (norm_re_pending) begin
      issue_kind = OP_NORM_RE;
    end else if (norm_im_pending) begin
      issue_kind = OP_NORM_IM;
      issue_a = steer_im;
      issue_b = steer_im;
    end else if (weight_request) begin
      issue_kind = weight_step[0] ? OP_WEIGHT_IM : OP_WEIGHT_RE;
      issue_beam = weight_step[2:1];
      issue_a = {!weight_part[23], weight_part[22:0]};
      issue_b = inverse_norm[weight_step[2:1]];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steer_beam <= 2'd0;
      steer_row <= 4'd0;
      steer_subband <= 3'd0;
      norm_re_pending <= 1'b0;
      norm_im_pending <= 1'b0;
      entry_channel <= 4'd0;
      entry_subband <= 3'd0;
    end else begin
      if (steer_capture) begin
        steer_beam <= angle_tag[1:0];
        steer_row <= angle_tag[5:2];
        steer_subband <= angle_tag[8:6];
        norm_re_pending <= 1'b1;
      end else if (issue_kind == OP_NORM_RE) begin
        norm_re_pending <= 1'b0;
      end
      if (issue_kind == OP_NORM_RE) begin
        norm_im_pending <= 1'b1;
      end else if (issue_kind == OP_NORM_IM) begin
        norm_im_pending <= 1'b0;
      end
      if (entry_capture) begin
        entry_channel <= angle_tag[5:2];
        entry_subband <= angle_tag[8:6];
      end
    end
  end

  // MULTIPLIER
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] product;
  logic [2:0]  product_kind [2];
  logic [1:0]  product_beam [2];
  logic [3:0]  product_row [2];
  logic [2:0]  product_subband [2];
  logic [2:0]  operand_kind;
  logic [1:0]  operand_beam;
  logic [3:0]  operand_row;
  logic [2:0]  operand_subband;

  always_ff @(posedge core_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_kind <= OP_NONE;
      operand_beam <= 2'd0;
      operand_row <= 4'd0;
      operand_subband <= 3'd0;
      for (int stage = 0; stage < 2; stage++) begin
        product_kind[stage] <= OP_NONE;
        product_beam[stage] <= 2'd0;
        product_row[stage] <= 4'd0;
        product_subband[stage] <= 3'd0;
      end
    end else begin
      operand_kind <= issue_kind;
      operand_beam <= issue_beam;
      operand_row <= issue_row;
      operand_subband <= issue_subband;
      product_kind[0] <= operand_kind;
      product_beam[0] <= operand_beam;
      product_row[0] <= operand_row;
      product_subband[0] <= operand_subband;
      product_kind[1] <= product_kind[0];
      product_beam[1] <= product_beam[0];
      product_row[1] <= product_row[0];
      product_subband[1] <= product_subband[0];
    end
  end

  abf_fp24_mul u_mul (
    .clk(core_clk),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  // NORM ACCUMULATION
  logic [23:0] square_re;
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic [23:0] sum_c;
  logic [23:0] sum;
  logic [23:0] norm [4];
  logic        sum_valid [4];
  logic [1:0]  sum_beam [4];
  logic [3:0]  sum_row [4];
  logic [2:0]  sum_subband [4];
  logic        sum_load;

  assign sum_load = (product_kind[1] == OP_NORM_IM);

  // Row 0 starts the sum from +0
  always_ff @(posedge core_clk) begin
    if (product_kind[1] == OP_NORM_RE) begin
      square_re <= product;
    end
    if (sum_load) begin
      sum_a <= (product_row[1] == 4'd0) ? 24'd0 : norm[product_beam[1]];
      sum_b <= square_re;
      sum_c <= product;
    end
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_norm
    logic        row_clk;
    logic [23:0] row_data;

    abf_clock_gate u_gate (
      .clk(core_clk),
      .enable(sum_valid[3] && (sum_beam[3] == beam)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= sum;
    end

    assign norm[beam] = row_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        sum_valid[stage] <= 1'b0;
        sum_beam[stage] <= 2'd0;
        sum_row[stage] <= 4'd0;
        sum_subband[stage] <= 3'd0;
      end
    end else begin
      sum_valid[0] <= sum_load;
      sum_beam[0] <= product_beam[1];
      sum_row[0] <= product_row[1];
      sum_subband[0] <= product_subband[1];
      for (int stage = 1; stage < 4; stage++) begin
        sum_valid[stage] <= sum_valid[stage - 1];
        sum_beam[stage] <= sum_beam[stage - 1];
        sum_row[stage] <= sum_row[stage - 1];
        sum_subband[stage] <= sum_subband[stage - 1];
      end
    end
  end

  abf_fp24_sum3 u_sum (
    .clk(core_clk),
    .a(sum_a),
    .b(sum_b),
    .c(sum_c),
    .sum(sum)
  );

  // INVERSE NORM
  logic       root_valid [4];
  logic [1:0] root_beam [4];
  logic [2:0] root_subband [4];
  logic       inverse_valid [4];
  logic [2:0] inverse_norm_subband [4];

  // The sum register holds n_b of row 15 during the cycle it feeds the root
  abf_rsqrt u_rsqrt (
    .clk(core_clk),
    .t(sum),
    .y(inverse_root)
  );

  assign inverse_request = root_valid[3];
  assign inverse_beam = root_beam[3];
  assign inverse_subband = root_subband[3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        root_valid[stage] <= 1'b0;
        root_beam[stage] <= 2'd0;
        root_subband[stage] <= 3'd0;
      end
    end else begin
      root_valid[0] <= sum_valid[3] && (sum_row[3] == 4'd15);
      root_beam[0] <= sum_beam[3];
      root_subband[0] <= sum_subband[3];
      for (int stage = 1; stage < 4; stage++) begin
        root_valid[stage] <= root_valid[stage - 1];
        root_beam[stage] <= root_beam[stage - 1];
        root_subband[stage] <= root_subband[stage - 1];
      end
    end
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_inverse
    logic        row_clk;
    logic [23:0] row_data;

    abf_clock_gate u_gate (
      .clk(core_clk),
      .enable((product_kind[1] == OP_INVERSE) && (product_beam[1] == beam)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= product;
    end

    assign inverse_norm[beam] = row_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        inverse_valid[beam] <= 1'b0;
        inverse_norm_subband[beam] <= 3'd0;
      end
    end else if (product_kind[1] == OP_INVERSE) begin
      inverse_valid[product_beam[1]] <= 1'b1;
      inverse_norm_subband[product_beam[1]] <= product_subband[1];
    end
  end

  // BEAM COLLECTION
  logic [3:0]  beam_fire;
  logic [3:0]  slot_full;
  logic [3:0]  slot_kept;
  logic [2:0]  group_subband;
  logic [3:0]  group_channel;
  logic        group_start;
  logic        group_first;
  logic [2:0]  first_subband;
  logic [23:0] weight_re;
  logic [23:0] weight_im;
  logic        weight_pair;
  logic [1:0]  weight_pair_beam;
  logic [38:0] weight_field;
  logic        group_done;
  logic        format_valid;
  logic [1:0]  format_beam;
  logic        launch_valid;
  logic        launch_header;
  logic        launch_half;
  logic [1:0]  launch_beam;
  logic [19:0] launch_part;
  logic        launch_low;

  for (genvar k = 0; k < 4; k++) begin : g_beam
    assign beam_fire[k] = beam_valid[k] && (beam_tag[13 * k + 12 -: 2] == MODE_UNIT);
  end

  // The slots are free once the last half of the group is launched
  assign group_done = launch_valid && launch_half && (launch_beam == 2'd3);
  assign slot_kept = group_done ? 4'd0 : slot_full;
  assign group_first = (slot_kept == 4'd0) && (beam_fire != 4'd0);
  assign group_start = (slot_full == 4'hF) && !weight_busy;

  always_comb begin
    first_subband = beam_tag[8:6];
    for (int k = 3; k >= 0; k--) begin
      if (beam_fire[k]) begin
        first_subband = beam_tag[13 * k + 6 +: 3];
      end
    end
  end

  abf_wgt_format u_format (
    .clk(core_clk),
    .weight_re(weight_re),
    .weight_im(weight_im),
    .field(weight_field)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        row_clk;
    logic [47:0] row_data;

    abf_clock_gate u_gate (
      .clk(core_clk),
      .enable(beam_fire[k]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= beam_data[48 * k +: 48];
    end

    assign slot_data[k] = row_data;
  end

  // Both parts are registered beside the formatter, away from the wide fan-out of the product
  always_ff @(posedge core_clk) begin
    if (product_kind[1] == OP_WEIGHT_RE) begin
      weight_re <= product;
    end
    weight_im <= product;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_full <= 4'd0;
      group_subband <= 3'd0;
      group_channel <= 4'd0;
      weight_busy <= 1'b0;
      weight_step <= 4'd0;
      weight_pair <= 1'b0;
      weight_pair_beam <= 2'd0;
      format_valid <= 1'b0;
      format_beam <= 2'd0;
    end else begin
      weight_pair <= (product_kind[1] == OP_WEIGHT_IM);
      weight_pair_beam <= product_beam[1];
      format_valid <= weight_pair;
      format_beam <= weight_pair_beam;
      slot_full <= slot_kept | beam_fire;
      if (group_first) begin
        group_subband <= first_subband;
        group_channel <= entry_channel;
      end
      if (group_start) begin
        weight_busy <= 1'b1;
        weight_step <= 4'd0;
      end else if (group_done) begin
        weight_busy <= 1'b0;
      end else if (issue_kind == OP_WEIGHT_RE || issue_kind == OP_WEIGHT_IM) begin
        weight_step <= weight_step + 4'd1;
      end
    end
  end

  // WEIGHT LAUNCH
  // The launch register sends 20 bits a cycle north: the subband and channel of a group when its weights start,
  // then each weight as its low half [19:0] and in the next cycle its high half [38:20]. Weights leave the
  // formatter at least two cycles apart, so the high half never meets the next weight.
  logic        launch_clk;
  logic        launch_load;
  logic        launch_high_clk;
  logic [18:0] launch_high;

  assign launch_low = launch_valid && !launch_header && !launch_half;
  assign launch_load = group_start || format_valid || launch_low;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_valid <= 1'b0;
      launch_header <= 1'b0;
      launch_half <= 1'b0;
      launch_beam <= 2'd0;
    end else begin
      launch_valid <= launch_load;
      launch_header <= group_start;
      launch_half <= launch_low;
      if (format_valid) begin
        launch_beam <= format_beam;
      end
    end
  end

  abf_clock_gate u_launch_gate (
    .clk(core_clk),
    .enable(launch_load),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (group_start) begin
      launch_part <= {13'd0, group_subband, group_channel};
    end else if (launch_low) begin
      launch_part <= {1'b0, launch_high};
    end else begin
      launch_part <= weight_field[19:0];
    end
  end

  abf_clock_gate u_launch_high_gate (
    .clk(core_clk),
    .enable(format_valid),
    .test_enable(scan_en),
    .gated_clk(launch_high_clk)
  );

  always_ff @(posedge launch_high_clk) begin
    launch_high <= weight_field[38:20];
  end

  // WORD ASSEMBLY
  // These registers sit beside the FIFO, so that half a weight a cycle crosses the partition row and not the whole
  // word. The FIFO write follows the high half of the fourth weight by one cycle.
  logic [38:0] weight_word [4];
  logic [2:0]  word_subband;
  logic [3:0]  word_channel;
  logic        group_write;

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic        low_clk;
    logic        high_clk;
    logic [19:0] low_data;
    logic [18:0] high_data;

    abf_clock_gate u_low_gate (
      .clk(core_clk),
      .enable(launch_low && (launch_beam == k)),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    abf_clock_gate u_high_gate (
      .clk(core_clk),
      .enable(launch_valid && launch_half && (launch_beam == k)),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data <= launch_part;
    end

    always_ff @(posedge high_clk) begin
      high_data <= launch_part[18:0];
    end

    assign weight_word[k] = {high_data, low_data};
  end

  // The next group's header comes at least one cycle after the FIFO write
  always_ff @(posedge core_clk) begin
    if (launch_valid && launch_header) begin
      word_subband <= launch_part[6:4];
      word_channel <= launch_part[3:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_write <= 1'b0;
    end else begin
      group_write <= group_done;
    end
  end

  // WEIGHT FIFO
  logic                   write_clear;
  logic [WIDTH-1:0]       write_word;
  logic                   write_full;
  logic [$clog2(DEPTH):0] write_level;
  logic                   write_open;
  logic                   read_clear;
  logic                   read_enable;
  logic [WIDTH-1:0]       read_word;
  logic                   read_empty;

  // The hold register leads the core reset, so the read side stops before the write pointer is cleared
  assign write_clear = !core_sample_rst_n;
  assign read_clear = !sample_core_rst_n || snap_hold;
  assign write_word = {word_subband, word_channel, weight_word[3], weight_word[2], weight_word[1], weight_word[0]};

  abf_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_clear(write_clear),
    .wr_en(group_write),
    .wr_data(write_word),
    .wr_full(write_full),
    .wr_level(write_level),
    .wr_open(write_open),
    .rd_clk(sample_clk),
    .rd_rst_n(sample_rst_n),
    .rd_clear(read_clear),
    .rd_en(read_enable),
    .rd_data(read_word),
    .rd_empty(read_empty)
  );

  // PASS CREDIT
  logic [2:0] in_flight;
  logic [3:0] reserved;

  // Beats reserved after this edge, counted high: the FIFO level lags reads by the pointer synchronizer
  assign reserved = {1'b0, write_level} + {1'b0, in_flight} + {3'd0, pass_start};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= 3'd0;
      pass_ready <= 1'b0;
    end else begin
      in_flight <= in_flight + {2'd0, pass_start} - {2'd0, group_write};
      pass_ready <= write_open && (reserved < 4'(DEPTH));
    end
  end

  // SAMPLE OUTPUTS
  assign read_enable = !read_empty;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      wgt_valid <= 1'b0;
      wgt_subband <= 3'd0;
      wgt_channel <= 4'd0;
    end else begin
      wgt_valid <= read_enable;
      if (read_enable) begin
        wgt_subband <= read_word[162:160];
        wgt_channel <= read_word[159:156];
      end
    end
  end

  logic output_clk;

  abf_clock_gate u_output_gate (
    .clk(sample_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wgt_data <= read_word[155:0];
  end

  // CHECKS
  logic core_in_reset;
  logic sample_in_reset;

  // Unknown counts as reset, for the cycles before the reset synchronizers settle at power-up
  assign core_in_reset = (core_rst_n !== 1'b1);
  assign sample_in_reset = (sample_rst_n !== 1'b1);

  // A sample reset clears the read pointer at once, and the write side sees it only after its synchronizer
  weight_fifo_overflow: assert property (
    @(posedge core_clk) disable iff (write_clear || sample_in_reset)
    group_write |-> !write_full
  );

  pass_start_without_credit: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    pass_start |-> pass_ready
  );

  beat_without_pass: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    group_write |-> (in_flight != 3'd0)
  );

  launch_collision: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    $onehot0({group_start, format_valid, launch_low})
  );

  beam_into_busy_slot: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    (beam_fire & slot_kept) == 4'd0
  );

  beam_of_other_pass: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    (beam_valid & ~beam_fire) == 4'd0
  );

  steer_row_overrun: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    steer_capture |-> !(norm_re_pending || norm_im_pending || sum_load || sum_valid[0] || sum_valid[1]
                        || sum_valid[2] || sum_valid[3] || product_kind[0] == OP_NORM_RE
                        || product_kind[0] == OP_NORM_IM || product_kind[1] == OP_NORM_RE
                        || operand_kind == OP_NORM_RE || operand_kind == OP_NORM_IM)
  );

  weights_without_norms: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    group_start |-> (inverse_valid[0] && inverse_valid[1] && inverse_valid[2] && inverse_valid[3]
                     && inverse_norm_subband[0] == group_subband && inverse_norm_subband[1] == group_subband
                     && inverse_norm_subband[2] == group_subband && inverse_norm_subband[3] == group_subband
                     && entry_subband == group_subband)
  );

  frozen_angle_cosine: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    (steer_capture || entry_capture) |-> (angle_data[23:0] == 24'h3F0000)
  );

  logic steer_set;

  always_ff @(posedge core_clk) begin
    if (steer_capture) begin
      steer_set <= angle_tag[9];
    end
  end

  // The frozen subband keeps one working set for its steer and unit passes, set 1 where set 0 holds a parked snapshot
  unit_pass_working_set: assert property (
    @(posedge core_clk) disable iff (core_in_reset)
    entry_capture |-> (angle_tag[9] == steer_set) && (angle_tag[8:6] == steer_subband)
  );

endmodule
