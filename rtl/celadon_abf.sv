// celadon-abf top: QR-RLS beamforming weight engine.
module celadon_abf (
  input  logic [511:0] snap_data,
  input  logic [2:0]   snap_subband,
  input  logic         snap_valid,
  output logic         snap_ready,
  output logic         wgt_valid,
  output logic [2:0]   wgt_subband,
  output logic [3:0]   wgt_channel,
  output logic [155:0] wgt_data,
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CLOCKS AND RESETS
  logic pll_clk;
  logic pll_lock;
  logic pll_reset;
  logic pll_bypass;
  logic [5:0] pll_fb_div;
  logic core_clk;
  logic core_reset_n;
  logic sample_reset_n;
  logic ring_reset_n;
  logic core_sample_rst_n;
  logic sample_core_rst_n;
  logic core_ring_rst_n;
  logic ring_core_rst_n;
  logic snap_hold;

  // Held in reset through scan shift, so that shifting never changes the settings of a running PLL
  abf_pll u_pll (
    .ref_clk (ref_clk),
    .reset   (pll_reset || test_mode),
    .bypass  (pll_bypass),
    .fb_div  (pll_fb_div),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  abf_clock_reset u_clock_reset (
    .core_rst_n_pin    (core_rst_n),
    .sample_rst_n_pin  (sample_rst_n),
    .ring_rst_n_pin    (ring_rst_n),
    .test_mode         (test_mode),
    .test_clk          (test_clk),
    .pll_clk           (pll_clk),
    .pll_lock          (pll_lock),
    .pll_reset         (pll_reset),
    .pll_bypass        (pll_bypass),
    .sample_clk        (sample_clk),
    .ring_clk          (ring_clk),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .sample_rst_n      (sample_reset_n),
    .ring_rst_n        (ring_reset_n),
    .core_sample_rst_n (core_sample_rst_n),
    .sample_core_rst_n (sample_core_rst_n),
    .core_ring_rst_n   (core_ring_rst_n),
    .ring_core_rst_n   (ring_core_rst_n),
    .snap_hold         (snap_hold)
  );

  // REGISTER RING
  logic [7:0]   ring_read_address;
  logic [31:0]  ring_read_data;
  logic         ring_write_valid;
  logic [7:0]   ring_write_address;
  logic [31:0]  ring_write_data;
  logic [23:0]  ring_lambda;
  logic [23:0]  ring_lambda_inv;
  logic [23:0]  ring_delta;
  logic [15:0]  ring_flush_period;
  logic [3:0]   ring_setting_written;
  logic         ring_command_valid;
  logic         ring_command_flush;
  logic [7:0]   ring_command_restart;
  logic         ring_steer_valid;
  logic [8:0]   ring_steer_addr;
  logic [23:0]  ring_steer_data;
  logic         ring_steer_ready;
  logic         ring_steer_refused;
  logic         ring_inject_valid;
  logic [3:0]   ring_inject_mem;
  logic         ring_inject_double;
  logic [9:0]   ring_ecc_clear;
  logic [159:0] ring_ecc_count;
  logic         ring_core_ready;
  logic         ring_flush_active;
  logic         ring_restart_pending;

  abf_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data),
    .write_valid    (ring_write_valid),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data)
  );

  abf_regfile u_regfile (
    .clk                  (ring_clk),
    .rst_n                (ring_reset_n),
    .read_address         (ring_read_address),
    .read_data            (ring_read_data),
    .write_valid          (ring_write_valid),
    .write_address        (ring_write_address),
    .write_data           (ring_write_data),
    .pll_lock             (pll_lock),
    .pll_reset            (pll_reset),
    .pll_bypass           (pll_bypass),
    .pll_fb_div           (pll_fb_div),
    .ring_lambda          (ring_lambda),
    .ring_lambda_inv      (ring_lambda_inv),
    .ring_delta           (ring_delta),
    .ring_flush_period    (ring_flush_period),
    .ring_setting_written (ring_setting_written),
    .ring_command_valid   (ring_command_valid),
    .ring_command_flush   (ring_command_flush),
    .ring_command_restart (ring_command_restart),
    .ring_steer_valid     (ring_steer_valid),
    .ring_steer_addr      (ring_steer_addr),
    .ring_steer_data      (ring_steer_data),
    .ring_steer_ready     (ring_steer_ready),
    .ring_steer_refused   (ring_steer_refused),
    .ring_inject_valid    (ring_inject_valid),
    .ring_inject_mem      (ring_inject_mem),
    .ring_inject_double   (ring_inject_double),
    .ring_ecc_clear       (ring_ecc_clear),
    .ring_ecc_count       (ring_ecc_count),
    .ring_core_ready      (ring_core_ready),
    .ring_flush_active    (ring_flush_active),
    .ring_restart_pending (ring_restart_pending)
  );

  logic [23:0]  lambda;
  logic [23:0]  lambda_inv;
  logic [23:0]  delta;
  logic [15:0]  flush_period;
  logic         settings_valid;
  logic         flush_now;
  logic [7:0]   restart_mask;
  logic         steer_wr_valid;
  logic [8:0]   steer_wr_addr;
  logic [23:0]  steer_wr_data;
  logic         inject_valid;
  logic [3:0]   inject_mem;
  logic         inject_double;
  logic [9:0]   ecc_clear;
  logic         core_ready;
  logic         flush_active;
  logic         restart_pending;
  logic [159:0] ecc_count;
  logic         steer_wr_en;    // the feed's write of a steering word into the SRAM

  abf_ring_xfer u_ring_xfer (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_reset_n),
    .ring_core_rst_n      (ring_core_rst_n),
    .ring_lambda          (ring_lambda),
    .ring_lambda_inv      (ring_lambda_inv),
    .ring_delta           (ring_delta),
    .ring_flush_period    (ring_flush_period),
    .ring_setting_written (ring_setting_written),
    .ring_command_valid   (ring_command_valid),
    .ring_command_flush   (ring_command_flush),
    .ring_command_restart (ring_command_restart),
    .ring_steer_valid     (ring_steer_valid),
    .ring_steer_addr      (ring_steer_addr),
    .ring_steer_data      (ring_steer_data),
    .ring_steer_ready     (ring_steer_ready),
    .ring_steer_refused   (ring_steer_refused),
    .ring_inject_valid    (ring_inject_valid),
    .ring_inject_mem      (ring_inject_mem),
    .ring_inject_double   (ring_inject_double),
    .ring_ecc_clear       (ring_ecc_clear),
    .ring_ecc_count       (ring_ecc_count),
    .ring_core_ready      (ring_core_ready),
    .ring_flush_active    (ring_flush_active),
    .ring_restart_pending (ring_restart_pending),
    .core_clk             (core_clk),
    .core_ring_rst_n      (core_ring_rst_n),
    .lambda               (lambda),
    .lambda_inv           (lambda_inv),
    .delta                (delta),
    .flush_period         (flush_period),
    .settings_valid       (settings_valid),
    .flush_now            (flush_now),
    .restart_mask         (restart_mask),
    .steer_wr_valid       (steer_wr_valid),
    .steer_wr_addr        (steer_wr_addr),
    .steer_wr_data        (steer_wr_data),
    .inject_valid         (inject_valid),
    .inject_mem           (inject_mem),
    .inject_double        (inject_double),
    .ecc_clear            (ecc_clear),
    .core_ready           (core_ready),
    .flush_active         (flush_active),
    .restart_pending      (restart_pending),
    .ecc_count            (ecc_count),
    .steer_written        (steer_wr_en)
  );

  // ECC COUNTERS
  // Memory id 2k is u_ram_rot{k}_re, 2k+1 u_ram_rot{k}_im, 8 the diagonal and 9 the steering SRAM
  logic [9:0] ecc_corr;
  logic [9:0] ecc_uncorr;

  abf_ecc_counters u_ecc_counters (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .ecc_corr   (ecc_corr),
    .ecc_uncorr (ecc_uncorr),
    .ecc_clear  (ecc_clear),
    .ecc_count  (ecc_count)
  );

  // SNAPSHOT PORT
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [2:0]  beat_index;
  logic [2:0]  beat_subband;
  logic        beat_abort;

  abf_snap_port u_snap_port (
    .scan_en           (scan_en),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_reset_n),
    .sample_core_rst_n (sample_core_rst_n),
    .snap_hold         (snap_hold),
    .snap_data         (snap_data),
    .snap_subband      (snap_subband),
    .snap_valid        (snap_valid),
    .snap_ready        (snap_ready),
    .core_ready_sample (),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_sample_rst_n (core_sample_rst_n),
    .core_ready        (core_ready),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_subband      (beat_subband),
    .beat_abort        (beat_abort)
  );

  // ROTATE CELLS AND THEIR SRAMS
  logic            angle_valid;
  logic [1:0]      angle_beat;
  logic [12:0]     angle_tag;
  logic [71:0]     angle_data;
  logic [3:0]      pivot_valid;
  logic [4*13-1:0] pivot_tag;
  logic [4*48-1:0] pivot_data;
  logic [3:0]      elem_valid;
  logic [4*7-1:0]  elem_tag;
  logic [4*48-1:0] elem_data;
  logic [3:0]      beam_valid;
  logic [4*13-1:0] beam_tag;
  logic [4*48-1:0] beam_data;
  logic [3:0]      done_valid;
  logic [4*13-1:0] done_tag;
  logic [3:0]      cmd_valid;
  logic [4*2-1:0]  cmd_op;
  logic [4*3-1:0]  cmd_arg;

  logic        rot0_re_rd_en;
  logic [8:0]  rot0_re_rd_addr;
  logic [31:0] rot0_re_rd_data;
  logic        rot0_re_wr_en;
  logic [8:0]  rot0_re_wr_addr;
  logic [31:0] rot0_re_wr_data;
  logic        rot0_im_rd_en;
  logic [8:0]  rot0_im_rd_addr;
  logic [31:0] rot0_im_rd_data;
  logic        rot0_im_wr_en;
  logic [8:0]  rot0_im_wr_addr;
  logic [31:0] rot0_im_wr_data;

  abf_sram_512x32 u_ram_rot0_re (
    .clk     (core_clk),
    .wr_en   (rot0_re_wr_en),
    .wr_addr (rot0_re_wr_addr),
    .wr_data (rot0_re_wr_data),
    .rd_en   (rot0_re_rd_en),
    .rd_addr (rot0_re_rd_addr),
    .rd_data (rot0_re_rd_data)
  );

  abf_sram_512x32 u_ram_rot0_im (
    .clk     (core_clk),
    .wr_en   (rot0_im_wr_en),
    .wr_addr (rot0_im_wr_addr),
    .wr_data (rot0_im_wr_data),
    .rd_en   (rot0_im_rd_en),
    .rd_addr (rot0_im_rd_addr),
    .rd_data (rot0_im_rd_data)
  );

  rotate_cell u_rotate0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cell_index     (2'd0),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_tag      (angle_tag),
    .angle_data     (angle_data),
    .pivot_valid    (pivot_valid[0]),
    .pivot_tag      (pivot_tag[0 +: 13]),
    .pivot_data     (pivot_data[0 +: 48]),
    .elem_valid     (elem_valid[0]),
    .elem_tag       (elem_tag[0 +: 7]),
    .elem_data      (elem_data[0 +: 48]),
    .beam_valid     (beam_valid[0]),
    .beam_tag       (beam_tag[0 +: 13]),
    .beam_data      (beam_data[0 +: 48]),
    .done_valid     (done_valid[0]),
    .done_tag       (done_tag[0 +: 13]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_op         (cmd_op[0 +: 2]),
    .cmd_arg        (cmd_arg[0 +: 3]),
    .ram_re_rd_en   (rot0_re_rd_en),
    .ram_re_rd_addr (rot0_re_rd_addr),
    .ram_re_rd_data (rot0_re_rd_data),
    .ram_re_wr_en   (rot0_re_wr_en),
    .ram_re_wr_addr (rot0_re_wr_addr),
    .ram_re_wr_data (rot0_re_wr_data),
    .ram_im_rd_en   (rot0_im_rd_en),
    .ram_im_rd_addr (rot0_im_rd_addr),
    .ram_im_rd_data (rot0_im_rd_data),
    .ram_im_wr_en   (rot0_im_wr_en),
    .ram_im_wr_addr (rot0_im_wr_addr),
    .ram_im_wr_data (rot0_im_wr_data),
    .ecc_corr       (ecc_corr[1:0]),
    .ecc_uncorr     (ecc_uncorr[1:0]),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  logic        rot1_re_rd_en;
  logic [8:0]  rot1_re_rd_addr;
  logic [31:0] rot1_re_rd_data;
  logic        rot1_re_wr_en;
  logic [8:0]  rot1_re_wr_addr;
  logic [31:0] rot1_re_wr_data;
  logic        rot1_im_rd_en;
  logic [8:0]  rot1_im_rd_addr;
  logic [31:0] rot1_im_rd_data;
  logic        rot1_im_wr_en;
  logic [8:0]  rot1_im_wr_addr;
  logic [31:0] rot1_im_wr_data;

  abf_sram_512x32 u_ram_rot1_re (
    .clk     (core_clk),
    .wr_en   (rot1_re_wr_en),
    .wr_addr (rot1_re_wr_addr),
    .wr_data (rot1_re_wr_data),
    .rd_en   (rot1_re_rd_en),
    .rd_addr (rot1_re_rd_addr),
    .rd_data (rot1_re_rd_data)
  );

  abf_sram_512x32 u_ram_rot1_im (
    .clk     (core_clk),
    .wr_en   (rot1_im_wr_en),
    .wr_addr (rot1_im_wr_addr),
    .wr_data (rot1_im_wr_data),
    .rd_en   (rot1_im_rd_en),
    .rd_addr (rot1_im_rd_addr),
    .rd_data (rot1_im_rd_data)
  );

  rotate_cell u_rotate1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cell_index     (2'd1),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_tag      (angle_tag),
    .angle_data     (angle_data),
    .pivot_valid    (pivot_valid[1]),
    .pivot_tag      (pivot_tag[13 +: 13]),
    .pivot_data     (pivot_data[48 +: 48]),
    .elem_valid     (elem_valid[1]),
    .elem_tag       (elem_tag[7 +: 7]),
    .elem_data      (elem_data[48 +: 48]),
    .beam_valid     (beam_valid[1]),
    .beam_tag       (beam_tag[13 +: 13]),
    .beam_data      (beam_data[48 +: 48]),
    .done_valid     (done_valid[1]),
    .done_tag       (done_tag[13 +: 13]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_op         (cmd_op[2 +: 2]),
    .cmd_arg        (cmd_arg[3 +: 3]),
    .ram_re_rd_en   (rot1_re_rd_en),
    .ram_re_rd_addr (rot1_re_rd_addr),
    .ram_re_rd_data (rot1_re_rd_data),
    .ram_re_wr_en   (rot1_re_wr_en),
    .ram_re_wr_addr (rot1_re_wr_addr),
    .ram_re_wr_data (rot1_re_wr_data),
    .ram_im_rd_en   (rot1_im_rd_en),
    .ram_im_rd_addr (rot1_im_rd_addr),
    .ram_im_rd_data (rot1_im_rd_data),
    .ram_im_wr_en   (rot1_im_wr_en),
    .ram_im_wr_addr (rot1_im_wr_addr),
    .ram_im_wr_data (rot1_im_wr_data),
    .ecc_corr       (ecc_corr[3:2]),
    .ecc_uncorr     (ecc_uncorr[3:2]),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  logic        rot2_re_rd_en;
  logic [8:0]  rot2_re_rd_addr;
  logic [31:0] rot2_re_rd_data;
  logic        rot2_re_wr_en;
  logic [8:0]  rot2_re_wr_addr;
  logic [31:0] rot2_re_wr_data;
  logic        rot2_im_rd_en;
  logic [8:0]  rot2_im_rd_addr;
  logic [31:0] rot2_im_rd_data;
  logic        rot2_im_wr_en;
  logic [8:0]  rot2_im_wr_addr;
  logic [31:0] rot2_im_wr_data;

  abf_sram_512x32 u_ram_rot2_re (
    .clk     (core_clk),
    .wr_en   (rot2_re_wr_en),
    .wr_addr (rot2_re_wr_addr),
    .wr_data (rot2_re_wr_data),
    .rd_en   (rot2_re_rd_en),
    .rd_addr (rot2_re_rd_addr),
    .rd_data (rot2_re_rd_data)
  );

  abf_sram_512x32 u_ram_rot2_im (
    .clk     (core_clk),
    .wr_en   (rot2_im_wr_en),
    .wr_addr (rot2_im_wr_addr),
    .wr_data (rot2_im_wr_data),
    .rd_en   (rot2_im_rd_en),
    .rd_addr (rot2_im_rd_addr),
    .rd_data (rot2_im_rd_data)
  );

  rotate_cell u_rotate2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cell_index     (2'd2),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_tag      (angle_tag),
    .angle_data     (angle_data),
    .pivot_valid    (pivot_valid[2]),
    .pivot_tag      (pivot_tag[26 +: 13]),
    .pivot_data     (pivot_data[96 +: 48]),
    .elem_valid     (elem_valid[2]),
    .elem_tag       (elem_tag[14 +: 7]),
    .elem_data      (elem_data[96 +: 48]),
    .beam_valid     (beam_valid[2]),
    .beam_tag       (beam_tag[26 +: 13]),
    .beam_data      (beam_data[96 +: 48]),
    .done_valid     (done_valid[2]),
    .done_tag       (done_tag[26 +: 13]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_op         (cmd_op[4 +: 2]),
    .cmd_arg        (cmd_arg[6 +: 3]),
    .ram_re_rd_en   (rot2_re_rd_en),
    .ram_re_rd_addr (rot2_re_rd_addr),
    .ram_re_rd_data (rot2_re_rd_data),
    .ram_re_wr_en   (rot2_re_wr_en),
    .ram_re_wr_addr (rot2_re_wr_addr),
    .ram_re_wr_data (rot2_re_wr_data),
    .ram_im_rd_en   (rot2_im_rd_en),
    .ram_im_rd_addr (rot2_im_rd_addr),
    .ram_im_rd_data (rot2_im_rd_data),
    .ram_im_wr_en   (rot2_im_wr_en),
    .ram_im_wr_addr (rot2_im_wr_addr),
    .ram_im_wr_data (rot2_im_wr_data),
    .ecc_corr       (ecc_corr[5:4]),
    .ecc_uncorr     (ecc_uncorr[5:4]),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  logic        rot3_re_rd_en;
  logic [8:0]  rot3_re_rd_addr;
  logic [31:0] rot3_re_rd_data;
  logic        rot3_re_wr_en;
  logic [8:0]  rot3_re_wr_addr;
  logic [31:0] rot3_re_wr_data;
  logic        rot3_im_rd_en;
  logic [8:0]  rot3_im_rd_addr;
  logic [31:0] rot3_im_rd_data;
  logic        rot3_im_wr_en;
  logic [8:0]  rot3_im_wr_addr;
  logic [31:0] rot3_im_wr_data;

  abf_sram_512x32 u_ram_rot3_re (
    .clk     (core_clk),
    .wr_en   (rot3_re_wr_en),
    .wr_addr (rot3_re_wr_addr),
    .wr_data (rot3_re_wr_data),
    .rd_en   (rot3_re_rd_en),
    .rd_addr (rot3_re_rd_addr),
    .rd_data (rot3_re_rd_data)
  );

  abf_sram_512x32 u_ram_rot3_im (
    .clk     (core_clk),
    .wr_en   (rot3_im_wr_en),
    .wr_addr (rot3_im_wr_addr),
    .wr_data (rot3_im_wr_data),
    .rd_en   (rot3_im_rd_en),
    .rd_addr (rot3_im_rd_addr),
    .rd_data (rot3_im_rd_data)
  );

  rotate_cell u_rotate3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cell_index     (2'd3),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_tag      (angle_tag),
    .angle_data     (angle_data),
    .pivot_valid    (pivot_valid[3]),
    .pivot_tag      (pivot_tag[39 +: 13]),
    .pivot_data     (pivot_data[144 +: 48]),
    .elem_valid     (elem_valid[3]),
    .elem_tag       (elem_tag[21 +: 7]),
    .elem_data      (elem_data[144 +: 48]),
    .beam_valid     (beam_valid[3]),
    .beam_tag       (beam_tag[39 +: 13]),
    .beam_data      (beam_data[144 +: 48]),
    .done_valid     (done_valid[3]),
    .done_tag       (done_tag[39 +: 13]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_op         (cmd_op[6 +: 2]),
    .cmd_arg        (cmd_arg[9 +: 3]),
    .ram_re_rd_en   (rot3_re_rd_en),
    .ram_re_rd_addr (rot3_re_rd_addr),
    .ram_re_rd_data (rot3_re_rd_data),
    .ram_re_wr_en   (rot3_re_wr_en),
    .ram_re_wr_addr (rot3_re_wr_addr),
    .ram_re_wr_data (rot3_re_wr_data),
    .ram_im_rd_en   (rot3_im_rd_en),
    .ram_im_rd_addr (rot3_im_rd_addr),
    .ram_im_rd_data (rot3_im_rd_data),
    .ram_im_wr_en   (rot3_im_wr_en),
    .ram_im_wr_addr (rot3_im_wr_addr),
    .ram_im_wr_data (rot3_im_wr_data),
    .ecc_corr       (ecc_corr[7:6]),
    .ecc_uncorr     (ecc_uncorr[7:6]),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Top chains are stitched after placement
  assign scan_out[31:16] = 16'd0;

  // VECTORIZE AND DIAGONAL SRAM
  logic        entry_valid;
  logic [12:0] entry_tag;
  logic [47:0] entry_data;
  logic        entry_ready;
  logic [7:0]  delta_request;
  logic [7:0]  delta_done;
  logic [7:0]  pass_done;
  logic        diag_rd_en;
  logic [7:0]  diag_rd_addr;
  logic [31:0] diag_rd_data;
  logic        diag_wr_en;
  logic [7:0]  diag_wr_addr;
  logic [31:0] diag_wr_data;

  abf_vectorize u_vectorize (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lambda        (lambda),
    .lambda_inv    (lambda_inv),
    .delta         (delta),
    .pivot_valid   (pivot_valid),
    .pivot_tag     (pivot_tag),
    .pivot_data    (pivot_data),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .entry_valid   (entry_valid),
    .entry_tag     (entry_tag),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready),
    .delta_request (delta_request),
    .delta_done    (delta_done),
    .pass_done     (pass_done),
    .angle_valid   (angle_valid),
    .angle_beat    (angle_beat),
    .angle_tag     (angle_tag),
    .angle_data    (angle_data),
    .diag_rd_en    (diag_rd_en),
    .diag_rd_addr  (diag_rd_addr),
    .diag_rd_data  (diag_rd_data),
    .diag_wr_en    (diag_wr_en),
    .diag_wr_addr  (diag_wr_addr),
    .diag_wr_data  (diag_wr_data),
    .inject_valid  (inject_valid && inject_mem == 4'd8),
    .inject_double (inject_double),
    .ecc_corr      (ecc_corr[8]),
    .ecc_uncorr    (ecc_uncorr[8])
  );

  abf_sram_256x32 u_ram_diag (
    .clk     (core_clk),
    .wr_en   (diag_wr_en),
    .wr_addr (diag_wr_addr),
    .wr_data (diag_wr_data),
    .rd_en   (diag_rd_en),
    .rd_addr (diag_rd_addr),
    .rd_data (diag_rd_data)
  );

  // FEED AND STEERING SRAM
  logic        admit_valid;
  logic [2:0]  admit_subband;
  logic        admit_grant;
  logic        admit_set;
  logic        commit_valid;
  logic [2:0]  commit_subband;
  logic        commit_set;
  logic        discard_valid;
  logic [2:0]  discard_subband;
  logic        discard_set;
  logic        steer_valid;
  logic        steer_ready;
  logic [2:0]  steer_subband;
  logic [1:0]  steer_beam;
  logic        steer_set;
  logic        steer_done;
  logic [2:0]  pivot_subband;
  logic [47:0] update_pivot;
  logic [47:0] steer_pivot;
  logic        steer_rd_en;
  logic [8:0]  steer_rd_addr;
  logic [31:0] steer_rd_data;
  logic [8:0]  steer_ram_wr_addr;
  logic [31:0] steer_ram_wr_data;

  abf_feed u_feed (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_subband    (beat_subband),
    .beat_abort      (beat_abort),
    .admit_valid     (admit_valid),
    .admit_subband   (admit_subband),
    .admit_grant     (admit_grant),
    .admit_set       (admit_set),
    .commit_valid    (commit_valid),
    .commit_subband  (commit_subband),
    .commit_set      (commit_set),
    .discard_valid   (discard_valid),
    .discard_subband (discard_subband),
    .discard_set     (discard_set),
    .steer_valid     (steer_valid),
    .steer_ready     (steer_ready),
    .steer_subband   (steer_subband),
    .steer_beam      (steer_beam),
    .steer_set       (steer_set),
    .steer_done      (steer_done),
    .pivot_subband   (pivot_subband),
    .update_pivot    (update_pivot),
    .steer_pivot     (steer_pivot),
    .elem_valid      (elem_valid),
    .elem_tag        (elem_tag),
    .elem_data       (elem_data),
    .steer_rd_en     (steer_rd_en),
    .steer_rd_addr   (steer_rd_addr),
    .steer_rd_data   (steer_rd_data),
    .steer_wr_en     (steer_wr_en),
    .steer_wr_addr   (steer_ram_wr_addr),
    .steer_wr_data   (steer_ram_wr_data),
    .ring_wr_valid   (steer_wr_valid),
    .ring_wr_addr    (steer_wr_addr),
    .ring_wr_data    (steer_wr_data),
    .inject_valid    (inject_valid && inject_mem == 4'd9),
    .inject_double   (inject_double),
    .ecc_corr        (ecc_corr[9]),
    .ecc_uncorr      (ecc_uncorr[9])
  );

  abf_sram_512x32 u_ram_steer (
    .clk     (core_clk),
    .wr_en   (steer_wr_en),
    .wr_addr (steer_ram_wr_addr),
    .wr_data (steer_ram_wr_data),
    .rd_en   (steer_rd_en),
    .rd_addr (steer_rd_addr),
    .rd_data (steer_rd_data)
  );

  // SCHEDULER
  logic pass_ready;
  logic pass_start;

  abf_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .settings_valid  (settings_valid),
    .flush_period    (flush_period),
    .flush_now       (flush_now),
    .restart_mask    (restart_mask),
    .inject_valid    (inject_valid),
    .inject_mem      (inject_mem),
    .inject_double   (inject_double),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_arg         (cmd_arg),
    .admit_valid     (admit_valid),
    .admit_subband   (admit_subband),
    .admit_grant     (admit_grant),
    .admit_set       (admit_set),
    .commit_valid    (commit_valid),
    .commit_subband  (commit_subband),
    .commit_set      (commit_set),
    .discard_valid   (discard_valid),
    .discard_subband (discard_subband),
    .discard_set     (discard_set),
    .steer_valid     (steer_valid),
    .steer_ready     (steer_ready),
    .steer_subband   (steer_subband),
    .steer_beam      (steer_beam),
    .steer_set       (steer_set),
    .steer_done      (steer_done),
    .pivot_subband   (pivot_subband),
    .update_pivot    (update_pivot),
    .steer_pivot     (steer_pivot),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_data      (entry_data),
    .entry_ready     (entry_ready),
    .delta_request   (delta_request),
    .delta_done      (delta_done),
    .pass_done       (pass_done),
    .pass_ready      (pass_ready),
    .pass_start      (pass_start),
    .core_ready      (core_ready),
    .flush_active    (flush_active),
    .restart_pending (restart_pending)
  );

  // WEIGHT OUTPUT
  abf_weight_out u_weight_out (
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_sample_rst_n (core_sample_rst_n),
    .angle_valid       (angle_valid),
    .angle_beat        (angle_beat),
    .angle_tag         (angle_tag),
    .angle_data        (angle_data),
    .beam_valid        (beam_valid),
    .beam_tag          (beam_tag),
    .beam_data         (beam_data),
    .pass_ready        (pass_ready),
    .pass_start        (pass_start),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_reset_n),
    .sample_core_rst_n (sample_core_rst_n),
    .snap_hold         (snap_hold),
    .wgt_valid         (wgt_valid),
    .wgt_subband       (wgt_subband),
    .wgt_channel       (wgt_channel),
    .wgt_data          (wgt_data)
  );

endmodule
