// Rotate cell: applies the row rotations of the QR-RLS array to the columns that it owns.
module rotate_cell #(
  parameter int MULTIPLIERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cell_index,
  input  logic        angle_valid,
  input  logic [1:0]  angle_beat,
  input  logic [12:0] angle_tag,
  input  logic [71:0] angle_data,
  output logic        pivot_valid,
  output logic [12:0] pivot_tag,
  output logic [47:0] pivot_data,
  input  logic        elem_valid,
  input  logic [6:0]  elem_tag,
  input  logic [47:0] elem_data,
  output logic        beam_valid,
  output logic [12:0] beam_tag,
  output logic [47:0] beam_data,
  output logic        done_valid,
  output logic [12:0] done_tag,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [2:0]  cmd_arg,
  output logic        ram_re_rd_en,
  output logic [8:0]  ram_re_rd_addr,
  input  logic [31:0] ram_re_rd_data,
  output logic        ram_re_wr_en,
  output logic [8:0]  ram_re_wr_addr,
  output logic [31:0] ram_re_wr_data,
  output logic        ram_im_rd_en,
  output logic [8:0]  ram_im_rd_addr,
  input  logic [31:0] ram_im_rd_data,
  output logic        ram_im_wr_en,
  output logic [8:0]  ram_im_wr_addr,
  output logic [31:0] ram_im_wr_data,
  output logic [1:0]  ecc_corr,
  output logic [1:0]  ecc_uncorr,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Six multipliers take one half of an element per cycle. Fewer build three, which take two
  // cycles per half, the real products and then the imaginary ones, behind one adder.
  localparam bit FULL_RATE = MULTIPLIERS >= 6;
  localparam int OP_CYCLES = FULL_RATE ? 1 : 2;
  localparam int LATENCY = FULL_RATE ? 7 : 8;
  localparam int QUEUE_BITS = 2;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;

  localparam logic [23:0] FP24_ONE = 24'h3F0000;
  localparam logic [1:0] X_ENTRY = 2'd1;
  localparam logic [1:0] X_ZERO = 2'd2;
  localparam logic [1:0] X_ONE = 2'd3;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // BOUNDARY INPUT REGISTERS
  logic        angle_valid_q;
  logic [1:0]  angle_beat_q;
  logic [12:0] angle_tag_q;
  logic [71:0] angle_data_q;
  logic        elem_valid_q;
  logic [6:0]  elem_tag_q;
  logic [47:0] elem_data_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_op_q;
  logic [2:0]  cmd_arg_q;
  logic [1:0]  cell_q;
  logic [29:0] read_re_q;
  logic [29:0] read_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid_q <= 1'b0;
      elem_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      angle_valid_q <= angle_valid;
      elem_valid_q <= elem_valid;
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    angle_beat_q <= angle_beat;
    angle_tag_q <= angle_tag;
    angle_data_q <= angle_data;
    elem_tag_q <= elem_tag;
    elem_data_q <= elem_data;
    cmd_op_q <= cmd_op;
    cmd_arg_q <= cmd_arg;
    cell_q <= cell_index;
    read_re_q <= ram_re_rd_data[29:0];
    read_im_q <= ram_im_rd_data[29:0];
  end

  // CONTROL
  logic [23:0] angle_write;
  logic [15:0] entry_write;
  logic [7:0]  fifo_write;
  logic [2:0]  fifo_head;
  logic [7:0]  prefetch_r_write;
  logic [7:0]  prefetch_x_write;
  logic [QUEUE_DEPTH-1:0] queue_r_write;
  logic [QUEUE_DEPTH-1:0] queue_x_write;
  logic        slot_valid;
  logic        slot_b;
  logic [2:0]  slot_subband;
  logic        slot_queue;
  logic [QUEUE_BITS-1:0] slot_queue_index;
  logic [1:0]  slot_x_source;
  logic        slot_set;
  logic        slot_beam;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        return_enable;
  logic        write_enable;
  logic [8:0]  write_address;
  logic        write_elem;
  logic        write_zero;
  logic [1:0]  write_flip_re;
  logic [1:0]  write_flip_im;
  logic        pivot_fire;
  logic [12:0] pivot_fire_tag;
  logic        beam_fire;
  logic [12:0] result_tag;
  logic        done_fire;
  logic [12:0] done_row_tag;

  abf_rot_control #(
    .OP_CYCLES  (OP_CYCLES),
    .LATENCY    (LATENCY),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .cell_number      (cell_q),
    .angle_valid      (angle_valid_q),
    .angle_beat       (angle_beat_q),
    .angle_tag        (angle_tag_q),
    .elem_valid       (elem_valid_q),
    .elem_tag         (elem_tag_q),
    .cmd_valid        (cmd_valid_q),
    .cmd_op           (cmd_op_q),
    .cmd_arg          (cmd_arg_q),
    .angle_write      (angle_write),
    .entry_write      (entry_write),
    .fifo_write       (fifo_write),
    .fifo_head        (fifo_head),
    .prefetch_r_write (prefetch_r_write),
    .prefetch_x_write (prefetch_x_write),
    .queue_r_write    (queue_r_write),
    .queue_x_write    (queue_x_write),
    .slot_valid       (slot_valid),
    .slot_b           (slot_b),
    .slot_subband     (slot_subband),
    .slot_queue       (slot_queue),
    .slot_queue_index (slot_queue_index),
    .slot_x_source    (slot_x_source),
    .slot_set         (slot_set),
    .slot_beam        (slot_beam),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .return_enable    (return_enable),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_elem       (write_elem),
    .write_zero       (write_zero),
    .write_flip_re    (write_flip_re),
    .write_flip_im    (write_flip_im),
    .pivot_fire       (pivot_fire),
    .pivot_fire_tag   (pivot_fire_tag),
    .beam_fire        (beam_fire),
    .result_tag       (result_tag),
    .done_fire        (done_fire),
    .done_row_tag     (done_row_tag)
  );

  // READ DECODE
  logic [23:0] read_data_re;
  logic [23:0] read_data_im;
  logic [47:0] read_data;
  logic        corrected_re;
  logic        corrected_im;
  logic        uncorrectable_re;
  logic        uncorrectable_im;

  abf_secded_dec u_decode_re (
    .word          (read_re_q),
    .data          (read_data_re),
    .corrected     (corrected_re),
    .uncorrectable (uncorrectable_re)
  );

  abf_secded_dec u_decode_im (
    .word          (read_im_q),
    .data          (read_data_im),
    .corrected     (corrected_im),
    .uncorrectable (uncorrectable_im)
  );

  assign read_data = {read_data_im, read_data_re};

  // STORAGE
  logic [71:0] beat0;
  logic [71:0] beat1;
  logic [71:0] beat2;
  logic [47:0] entry_x;
  logic [47:0] fifo_data;
  logic [47:0] prefetch_r;
  logic [47:0] prefetch_x;
  logic [47:0] queue_r;
  logic [47:0] queue_x;
  logic [47:0] result;

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(72)) u_beat0 (
    .clk (clk), .scan_en (scan_en), .write_enable (angle_write[7:0]), .write_data (angle_data_q),
    .read_index (slot_subband), .read_data (beat0)
  );

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(72)) u_beat1 (
    .clk (clk), .scan_en (scan_en), .write_enable (angle_write[15:8]), .write_data (angle_data_q),
    .read_index (slot_subband), .read_data (beat1)
  );

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(72)) u_beat2 (
    .clk (clk), .scan_en (scan_en), .write_enable (angle_write[23:16]), .write_data (angle_data_q),
    .read_index (slot_subband), .read_data (beat2)
  );

  abf_rot_regfile #(.ENTRIES(16), .INDEX_WIDTH(4), .WIDTH(48)) u_entry (
    .clk (clk), .scan_en (scan_en), .write_enable (entry_write), .write_data (elem_data_q),
    .read_index ({slot_subband, slot_set}), .read_data (entry_x)
  );

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(48)) u_fifo (
    .clk (clk), .scan_en (scan_en), .write_enable (fifo_write), .write_data (elem_data_q),
    .read_index (fifo_head), .read_data (fifo_data)
  );

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(48)) u_prefetch_r (
    .clk (clk), .scan_en (scan_en), .write_enable (prefetch_r_write), .write_data (read_data),
    .read_index (slot_subband), .read_data (prefetch_r)
  );

  abf_rot_regfile #(.ENTRIES(8), .INDEX_WIDTH(3), .WIDTH(48)) u_prefetch_x (
    .clk (clk), .scan_en (scan_en), .write_enable (prefetch_x_write), .write_data (result),
    .read_index (slot_subband), .read_data (prefetch_x)
  );

  abf_rot_regfile #(.ENTRIES(QUEUE_DEPTH), .INDEX_WIDTH(QUEUE_BITS), .WIDTH(48)) u_queue_r (
    .clk (clk), .scan_en (scan_en), .write_enable (queue_r_write), .write_data (read_data),
    .read_index (slot_queue_index), .read_data (queue_r)
  );

  abf_rot_regfile #(.ENTRIES(QUEUE_DEPTH), .INDEX_WIDTH(QUEUE_BITS), .WIDTH(48)) u_queue_x (
    .clk (clk), .scan_en (scan_en), .write_enable (queue_x_write), .write_data (read_data),
    .read_index (slot_queue_index), .read_data (queue_x)
  );

  // OPERAND SELECT
  // Half A forms x' = c x - Ls r, half B forms r' = Lc r + conj(s) x. The beam column takes
  // sinv in A and cinv in B from beat 2. The six products are a0 b0, a1 b1, a2 b2 (real part)
  // and a0 b3, a1 b2, -a2 b1 (imaginary part).
  logic [23:0] coefficient;
  logic [47:0] rotation;
  logic [47:0] operand_r;
  logic [47:0] operand_x;
  logic [23:0] select_a [3];
  logic [23:0] select_b [4];

  always_comb begin
    if (!slot_b) begin
      coefficient = beat0[23:0];
      rotation = slot_beam ? beat2[71:24] : beat0[71:24];
    end else begin
      coefficient = slot_beam ? beat2[23:0] : beat1[23:0];
      rotation = beat1[71:24];
    end

    if (slot_queue) begin
      operand_r = queue_r;
      operand_x = queue_x;
    end else begin
      operand_r = prefetch_r;
      operand_x = slot_x_source == X_ENTRY ? entry_x : prefetch_x;
    end
    if (slot_x_source == X_ZERO) begin
      operand_x = 48'd0;
    end
    if (slot_x_source == X_ONE) begin
      operand_r = 48'd0;
      operand_x = {24'd0, FP24_ONE};
    end

    select_a[0] = coefficient;
    select_a[1] = {rotation[23] ^ !slot_b, rotation[22:0]};
    select_a[2] = rotation[47:24];
    if (!slot_b) begin
      select_b[0] = operand_x[23:0];
      select_b[1] = operand_r[23:0];
      select_b[2] = operand_r[47:24];
      select_b[3] = operand_x[47:24];
    end else begin
      select_b[0] = operand_r[23:0];
      select_b[1] = operand_x[23:0];
      select_b[2] = operand_x[47:24];
      select_b[3] = operand_r[47:24];
    end
  end

  // ARITHMETIC
  logic [23:0] sum_re;
  logic [23:0] sum_im;

  if (FULL_RATE) begin : g_six
    logic [23:0] operand_a [3];
    logic [23:0] operand_b [4];
    logic [23:0] multiplier_a [6];
    logic [23:0] multiplier_b [6];
    logic [23:0] product [6];

    always_ff @(posedge clk) begin
      operand_a <= select_a;
      operand_b <= select_b;
    end

    assign multiplier_a[0] = operand_a[0];
    assign multiplier_a[1] = operand_a[1];
    assign multiplier_a[2] = operand_a[2];
    assign multiplier_a[3] = operand_a[0];
    assign multiplier_a[4] = operand_a[1];
    assign multiplier_a[5] = {!operand_a[2][23], operand_a[2][22:0]};
    assign multiplier_b[0] = operand_b[0];
    assign multiplier_b[1] = operand_b[1];
    assign multiplier_b[2] = operand_b[2];
    assign multiplier_b[3] = operand_b[3];
    assign multiplier_b[4] = operand_b[2];
    assign multiplier_b[5] = operand_b[1];

    for (genvar m = 0; m < 6; m++) begin : g_multiplier
      abf_fp24_mul u_multiplier (
        .clk     (clk),
        .a       (multiplier_a[m]),
        .b       (multiplier_b[m]),
        .product (product[m])
      );
    end

    abf_fp24_sum3 u_sum_re (
      .clk (clk), .a (product[0]), .b (product[1]), .c (product[2]), .sum (sum_re)
    );

    abf_fp24_sum3 u_sum_im (
      .clk (clk), .a (product[3]), .b (product[4]), .c (product[5]), .sum (sum_im)
    );
  end else begin : g_three
    // The second cycle reuses the operands of the first: a2 changes sign, b1 and b2 swap and
    // b0 takes the held b3.
    logic        second_cycle;
    logic [23:0] hold_b;
    logic [23:0] operand_a [3];
    logic [23:0] operand_b [3];
    logic [23:0] product [3];
    logic [23:0] sum;
    logic [23:0] sum_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_cycle <= 1'b0;
      end else begin
        second_cycle <= !second_cycle && slot_valid;
      end
    end

    always_ff @(posedge clk) begin
      hold_b <= select_b[3];
      if (second_cycle) begin
        operand_a[2] <= {!operand_a[2][23], operand_a[2][22:0]};
        operand_b[0] <= hold_b;
        operand_b[1] <= operand_b[2];
        operand_b[2] <= operand_b[1];
      end else begin
        operand_a <= select_a;
        operand_b[0] <= select_b[0];
        operand_b[1] <= select_b[1];
        operand_b[2] <= select_b[2];
      end
      sum_first <= sum;
    end

    for (genvar m = 0; m < 3; m++) begin : g_multiplier
      abf_fp24_mul u_multiplier (
        .clk     (clk),
        .a       (operand_a[m]),
        .b       (operand_b[m]),
        .product (product[m])
      );
    end

    abf_fp24_sum3 u_sum (
      .clk (clk), .a (product[0]), .b (product[1]), .c (product[2]), .sum (sum)
    );

    assign sum_re = sum_first;
    assign sum_im = sum;
  end

  assign result = {sum_im, sum_re};

  // WRITE ENCODE
  logic [47:0] write_data;
  logic [29:0] write_word_re;
  logic [29:0] write_word_im;

  always_comb begin
    if (write_elem) begin
      write_data = fifo_data;
    end else if (write_zero) begin
      write_data = 48'd0;
    end else begin
      write_data = result;
    end
  end

  abf_secded_enc u_encode_re (.data (write_data[23:0]), .word (write_word_re));
  abf_secded_enc u_encode_im (.data (write_data[47:24]), .word (write_word_im));

  // BOUNDARY OUTPUT REGISTERS
  // The pivot leaves on the registers of the sums, which the write port reads in the same cycle.
  assign pivot_data = result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
      beam_valid <= 1'b0;
      done_valid <= 1'b0;
      ram_re_rd_en <= 1'b0;
      ram_im_rd_en <= 1'b0;
      ram_re_wr_en <= 1'b0;
      ram_im_wr_en <= 1'b0;
      ecc_corr <= 2'b00;
      ecc_uncorr <= 2'b00;
    end else begin
      pivot_valid <= pivot_fire;
      beam_valid <= beam_fire;
      done_valid <= done_fire;
      ram_re_rd_en <= read_enable;
      ram_im_rd_en <= read_enable;
      ram_re_wr_en <= write_enable;
      ram_im_wr_en <= write_enable;
      ecc_corr <= {return_enable && corrected_im, return_enable && corrected_re};
      ecc_uncorr <= {return_enable && uncorrectable_im, return_enable && uncorrectable_re};
    end
  end

  always_ff @(posedge clk) begin
    pivot_tag <= pivot_fire_tag;
    beam_tag <= result_tag;
    beam_data <= result;
    done_tag <= done_row_tag;
    ram_re_rd_addr <= read_address;
    ram_im_rd_addr <= read_address;
    ram_re_wr_addr <= write_address;
    ram_im_wr_addr <= write_address;
    ram_re_wr_data <= {2'b00, write_word_re[29:2], write_word_re[1:0] ^ write_flip_re};
    ram_im_wr_data <= {2'b00, write_word_im[29:2], write_word_im[1:0] ^ write_flip_im};
  end

endmodule
