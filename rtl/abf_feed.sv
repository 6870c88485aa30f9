// Feed: snapshot and steering values into the cells' working sets, and the pivots of pass entries.
module abf_feed (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           beat_valid,
  output logic           beat_ready,
  input  logic [63:0]    beat_data,
  input  logic [2:0]     beat_index,
  input  logic [2:0]     beat_subband,
  input  logic           beat_abort,
  output logic           admit_valid,
  output logic [2:0]     admit_subband,
  input  logic           admit_grant,
  input  logic           admit_set,
  output logic           commit_valid,
  output logic [2:0]     commit_subband,
  output logic           commit_set,
  output logic           discard_valid,
  output logic [2:0]     discard_subband,
  output logic           discard_set,
  input  logic           steer_valid,
  output logic           steer_ready,
  input  logic [2:0]     steer_subband,
  input  logic [1:0]     steer_beam,
  input  logic           steer_set,
  output logic           steer_done,
  input  logic [2:0]     pivot_subband,
  output logic [47:0]    update_pivot,
  output logic [47:0]    steer_pivot,
  output logic [3:0]     elem_valid,
  output logic [4*7-1:0] elem_tag,
  output logic [4*48-1:0] elem_data,
  output logic           steer_rd_en,
  output logic [8:0]     steer_rd_addr,
  input  logic [31:0]    steer_rd_data,
  output logic           steer_wr_en,
  output logic [8:0]     steer_wr_addr,
  output logic [31:0]    steer_wr_data,
  input  logic           ring_wr_valid,
  input  logic [8:0]     ring_wr_addr,
  input  logic [23:0]    ring_wr_data,
  input  logic           inject_valid,
  input  logic           inject_double,
  output logic           ecc_corr,
  output logic           ecc_uncorr
);

  typedef enum logic [1:0] {
    IDLE,
    SNAPSHOT,
    STEERING
  } mode_t;

  mode_t      mode;
  logic [2:0] load_subband;
  logic       load_set;
  logic [2:0] next_index;

  // BEAT ACCEPTANCE
  // A steering load waiting at an idle feed goes first. A beat other than the expected one ends the
  // snapshot in progress and is looked at again in the next cycle; a stray beat outside a snapshot is dropped.
  logic steer_start;
  logic beat_take;
  logic beat_store;
  logic snapshot_start;
  logic snapshot_discard;

  always_comb begin
    steer_start = (mode == IDLE) && steer_valid;
    admit_valid = (mode == IDLE) && !steer_valid && beat_valid && !beat_abort && (beat_index == 3'd0);
    admit_subband = beat_subband;
    snapshot_start = admit_valid && admit_grant;
    snapshot_discard = (mode == SNAPSHOT) && (beat_abort || (beat_valid && (beat_index != next_index)));
    beat_take = 1'b0;
    if (!beat_abort && beat_valid) begin
      if (mode == SNAPSHOT) begin
        beat_take = (beat_index == next_index);
      end else if (mode == IDLE && !steer_valid) begin
        beat_take = (beat_index != 3'd0) || admit_grant;
      end
    end
    beat_store = beat_take && ((mode == SNAPSHOT) || snapshot_start);
    beat_ready = beat_take;
  end

  // STEERING READS
  logic [3:0] read_channel;
  logic       reading;
  logic [2:0] read_subband;
  logic [1:0] read_beam;
  logic       read_set;
  logic       read_valid   [1:4];
  logic [3:0] read_index   [1:4];
  logic       read_last;

  assign read_last = read_valid[4] && (read_index[4] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      load_subband <= 3'd0;
      load_set <= 1'b0;
      next_index <= 3'd0;
      reading <= 1'b0;
      read_channel <= 4'd0;
      read_subband <= 3'd0;
      read_beam <= 2'd0;
      read_set <= 1'b0;
      steer_rd_en <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
      read_valid[4] <= 1'b0;
      discard_valid <= 1'b0;
      discard_subband <= 3'd0;
      discard_set <= 1'b0;
    end else begin
      discard_valid <= snapshot_discard;
      discard_subband <= load_subband;
      discard_set <= load_set;
      case (mode)
        IDLE: begin
          if (steer_start) begin
            mode <= STEERING;
            reading <= 1'b1;
            read_channel <= 4'd0;
            read_subband <= steer_subband;
            read_beam <= steer_beam;
            read_set <= steer_set;
          end else if (snapshot_start) begin
            mode <= SNAPSHOT;
            load_subband <= beat_subband;
            load_set <= admit_set;
            next_index <= 3'd1;
          end
        end
        SNAPSHOT: begin
          if (snapshot_discard) begin
            mode <= IDLE;
          end else if (beat_take) begin
            next_index <= next_index + 3'd1;
            if (next_index == 3'd7) begin
              mode <= IDLE;
            end
          end
        end
        default: begin
          if (reading) begin
            read_channel <= read_channel + 4'd1;
            if (read_channel == 4'd15) begin
              reading <= 1'b0;
            end
          end
          if (read_last) begin
            mode <= IDLE;
          end
        end
      endcase
      steer_rd_en <= reading;
      read_valid[1] <= reading;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
      read_valid[4] <= read_valid[3];
    end
  end

  assign steer_ready = steer_start;

  always_ff @(posedge clk) begin
    steer_rd_addr <= {read_subband, read_beam, read_channel};
    read_index[1] <= read_channel;
    read_index[2] <= read_index[1];
    read_index[3] <= read_index[2];
    read_index[4] <= read_index[3];
  end

  // STEERING DECODE
  logic [23:0] decoded;
  logic [23:0] steer_word;
  logic        corrected;
  logic        uncorrectable;

  abf_secded_dec u_decode (
    .word          (steer_rd_data[29:0]),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) begin
    steer_word <= decoded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
    end else begin
      ecc_corr <= read_valid[3] && corrected;
      ecc_uncorr <= read_valid[3] && uncorrectable;
    end
  end

  // VALUE REGISTER
  // One beat of two channels, or one steering value placed in the half of its channel, as sign and
  // magnitude. 12-bit steering samples are scaled to the 16-bit format by four zero bits, which gives the
  // same fp24 value. Every value enters conjugated: the imaginary part is negated.
  function automatic logic [16:0] split(input logic [15:0] sample, input logic negate);
    // -32768 gives magnitude 0x8000, which is read as unsigned
    split = {sample[15] ^ negate, sample[15] ? (~sample + 16'd1) : sample};
  endfunction

  logic        value_low_valid;
  logic        value_high_valid;
  logic        value_steer;
  logic        value_last;
  logic [2:0]  value_pair;
  logic [2:0]  value_subband;
  logic        value_set;
  logic [67:0] value_data;
  logic [33:0] steer_value;

  assign steer_value = {split({steer_word[23:12], 4'd0}, 1'b1), split({steer_word[11:0], 4'd0}, 1'b0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_low_valid <= 1'b0;
      value_high_valid <= 1'b0;
      value_steer <= 1'b0;
      value_last <= 1'b0;
    end else begin
      value_low_valid <= beat_store || (read_valid[4] && !read_index[4][0]);
      value_high_valid <= beat_store || (read_valid[4] && read_index[4][0]);
      value_steer <= read_valid[4];
      value_last <= beat_store ? (beat_index == 3'd7) : read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[4]) begin
      value_pair <= read_index[4][3:1];
      value_subband <= read_subband;
      value_set <= read_set;
      value_data <= {steer_value, steer_value};
    end else begin
      value_pair <= beat_index;
      value_subband <= (mode == SNAPSHOT) ? load_subband : beat_subband;
      value_set <= (mode == SNAPSHOT) ? load_set : admit_set;
      value_data <= {split(beat_data[63:48], 1'b1), split(beat_data[47:32], 1'b0),
                     split(beat_data[31:16], 1'b1), split(beat_data[15:0], 1'b0)};
    end
  end

  // CONVERSION
  logic [47:0] low_value;
  logic [47:0] high_value;

  abf_feed_convert u_convert_low_re (
    .sign      (value_data[16]),
    .magnitude (value_data[15:0]),
    .value     (low_value[23:0])
  );

  abf_feed_convert u_convert_low_im (
    .sign      (value_data[33]),
    .magnitude (value_data[32:17]),
    .value     (low_value[47:24])
  );

  abf_feed_convert u_convert_high_re (
    .sign      (value_data[50]),
    .magnitude (value_data[49:34]),
    .value     (high_value[23:0])
  );

  abf_feed_convert u_convert_high_im (
    .sign      (value_data[67]),
    .magnitude (value_data[66:51]),
    .value     (high_value[47:24])
  );

  // ELEMENT WRITES AND PIVOTS
  // Channel 2n goes to cell 2(n mod 2) and channel 2n+1 to the cell after it, both at q = n div 2.
  // Channel 0 is the pivot of the entry row and is kept here instead.
  logic       low_pivot;
  logic [3:0] elem_write;

  assign low_pivot = value_low_valid && (value_pair == 3'd0);

  always_comb begin
    elem_write = 4'd0;
    elem_write[{value_pair[0], 1'b0}] = value_low_valid && !low_pivot;
    elem_write[{value_pair[0], 1'b1}] = value_high_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_valid <= 4'd0;
      commit_valid <= 1'b0;
      steer_done <= 1'b0;
    end else begin
      elem_valid <= elem_write;
      commit_valid <= value_last && !value_steer;
      steer_done <= value_last && value_steer;
    end
  end

  logic [47:0] snapshot_pivot [8];

  always_ff @(posedge clk) begin
    commit_subband <= value_subband;
    commit_set <= value_set;
    for (int k = 0; k < 4; k++) begin
      if (elem_write[k]) begin
        elem_tag[7*k +: 7] <= {value_set, value_subband, 1'b0, value_pair[2:1]};
        elem_data[48*k +: 48] <= ((k % 2) == 1) ? high_value : low_value;
      end
    end
    if (low_pivot && value_steer) begin
      steer_pivot <= low_value;
    end
    for (int s = 0; s < 8; s++) begin
      if (low_pivot && !value_steer && value_subband == 3'(s)) begin
        snapshot_pivot[s] <= low_value;
      end
    end
  end

  assign update_pivot = snapshot_pivot[pivot_subband];

  // STEERING WRITES
  // A ring write waits one cycle where it would meet a read of the same word.
  logic        write_pending;
  logic [8:0]  write_addr;
  logic [23:0] write_data;
  logic        write_issue;
  logic        inject_pending;
  logic        inject_pending_double;
  logic [29:0] write_word;

  assign write_issue = write_pending && !(reading && (write_addr == {read_subband, read_beam, read_channel}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      steer_wr_en <= 1'b0;
      inject_pending <= 1'b0;
      inject_pending_double <= 1'b0;
    end else begin
      if (ring_wr_valid) begin
        write_pending <= 1'b1;
      end else if (write_issue) begin
        write_pending <= 1'b0;
      end
      steer_wr_en <= write_issue;
      if (inject_valid) begin
        inject_pending <= 1'b1;
        inject_pending_double <= inject_double;
      end else if (write_issue) begin
        inject_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_wr_valid) begin
      write_addr <= ring_wr_addr;
      write_data <= ring_wr_data;
    end
    steer_wr_addr <= write_addr;
    steer_wr_data <= {2'b00, write_word ^ (inject_pending ? {28'd0, inject_pending_double, 1'b1} : 30'd0)};
  end

  abf_secded_enc u_encode (
    .data (write_data),
    .word (write_word)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) ring_wr_valid |-> !write_pending || write_issue)
    else $error("steering write lost");
`endif

endmodule
