// Ring registers: PLL control, status, core settings and the ring-side copies of the core counts.
module abf_regfile (
  input  logic         clk,
  input  logic         rst_n,

  // ring node
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,

  // PLL
  input  logic         pll_lock,
  output logic         pll_reset,           // the PLL's reset pin: PLL_CTRL.pll_reset one ring_clk cycle later
  output logic         pll_bypass,
  output logic [5:0]   pll_fb_div,

  // ring side of the crossing
  output logic [23:0]  ring_lambda,
  output logic [23:0]  ring_lambda_inv,
  output logic [23:0]  ring_delta,
  output logic [15:0]  ring_flush_period,
  output logic [3:0]   ring_setting_written,   // lambda, lambda_inv, delta, flush_period
  output logic         ring_command_valid,
  output logic         ring_command_flush,
  output logic [7:0]   ring_command_restart,
  output logic         ring_steer_valid,
  output logic [8:0]   ring_steer_addr,
  output logic [23:0]  ring_steer_data,
  input  logic         ring_steer_ready,
  input  logic         ring_steer_refused,
  output logic         ring_inject_valid,
  output logic [3:0]   ring_inject_mem,
  output logic         ring_inject_double,
  output logic [9:0]   ring_ecc_clear,
  input  logic [159:0] ring_ecc_count,
  input  logic         ring_core_ready,
  input  logic         ring_flush_active,
  input  logic         ring_restart_pending
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PLL_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h03;
  localparam logic [7:0] ADDRESS_LAMBDA_INV = 8'h04;
  localparam logic [7:0] ADDRESS_DELTA = 8'h05;
  localparam logic [7:0] ADDRESS_FLUSH_PERIOD = 8'h06;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h07;
  localparam logic [7:0] ADDRESS_STEER_ADDR = 8'h08;
  localparam logic [7:0] ADDRESS_STEER_DATA = 8'h09;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h0A;
  localparam logic [7:0] ADDRESS_ECC_COUNT = 8'h10;
  localparam int MEMORIES = 10;

  localparam logic [31:0] ID_VALUE = 32'h0ABF0001;
  localparam logic [23:0] LAMBDA_RESET = 24'h3EFAE1;       // 0.99
  localparam logic [23:0] LAMBDA_INV_RESET = 24'h3F0296;   // 1/0.99
  localparam logic [23:0] DELTA_RESET = 24'h370000;        // 2^-8
  localparam logic [5:0] FB_DIV_RESET = 6'd4;

  logic       lock_sync;
  logic       lock;
  logic       steer_refused;
  logic       pll_refused;
  logic       reset_bit;      // PLL_CTRL.pll_reset
  logic       pll_write;
  logic       pll_change;
  logic       steer_write;
  logic [5:0] status;

  // WRITE DECODE
  assign pll_write = write_valid && write_address == ADDRESS_PLL_CTRL;
  assign pll_change = write_data[1] != pll_bypass || write_data[7:2] != pll_fb_div;
  assign steer_write = write_valid && write_address == ADDRESS_STEER_DATA;

  assign ring_setting_written[0] = write_valid && write_address == ADDRESS_LAMBDA;
  assign ring_setting_written[1] = write_valid && write_address == ADDRESS_LAMBDA_INV;
  assign ring_setting_written[2] = write_valid && write_address == ADDRESS_DELTA;
  assign ring_setting_written[3] = write_valid && write_address == ADDRESS_FLUSH_PERIOD;

  assign ring_command_valid = write_valid && write_address == ADDRESS_COMMAND;
  assign ring_command_flush = write_data[0];
  assign ring_command_restart = write_data[15:8];

  assign ring_steer_valid = steer_write && ring_steer_ready;
  assign ring_steer_data = write_data[23:0];

  assign ring_inject_valid = write_valid && write_address == ADDRESS_ECC_INJECT;
  assign ring_inject_mem = write_data[3:0];
  assign ring_inject_double = write_data[4];

  for (genvar m = 0; m < MEMORIES; m++) begin : g_clear
    assign ring_ecc_clear[m] = write_valid && write_address == ADDRESS_ECC_COUNT + 8'(m);
  end

  // PLL CONTROL
  // Divider and bypass follow a write only while the PLL is already held in
  // reset. The reset bit itself is always written. The PLL's reset pin follows
  // the bit one ring_clk cycle later, so that a write that clears the bit and
  // changes divider or bypass changes them 40 ns before the reset pin falls;
  // the constraints bound their paths to the PLL to half of that.
  // A ring reset raises the reset pin at once, while divider and bypass have
  // no asynchronous reset: they take their reset values at the edges at which
  // reset_seen, the ring reset passed through a two-flop synchronizer, is
  // high: at the third edge after the reset pin rose at the earliest.
  logic reset_seen;

  abf_sync u_reset_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (!rst_n),
    .q     (reset_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_bit <= 1'b1;
      pll_reset <= 1'b1;
    end else begin
      pll_reset <= reset_bit;
      if (pll_write) begin
        reset_bit <= write_data[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      pll_bypass <= 1'b0;
      pll_fb_div <= FB_DIV_RESET;
    end else if (pll_write && reset_bit) begin
      pll_bypass <= write_data[1];
      pll_fb_div <= write_data[7:2];
    end
  end

  // STATUS
  abf_sync u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  // Lock is forced only while the PLL runs in bypass.
  assign lock = lock_sync || (pll_bypass && !pll_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_refused <= 1'b0;
      pll_refused <= 1'b0;
    end else if (write_valid && write_address == ADDRESS_STATUS) begin
      steer_refused <= (steer_refused && !write_data[2]) || ring_steer_refused;
      pll_refused <= pll_refused && !write_data[3];
    end else begin
      steer_refused <= steer_refused || (steer_write && !ring_steer_ready) || ring_steer_refused;
      pll_refused <= pll_refused || (pll_write && !reset_bit && pll_change);
    end
  end

  assign status = {ring_restart_pending, ring_flush_active, pll_refused, steer_refused, ring_core_ready, lock};

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_lambda <= LAMBDA_RESET;
      ring_lambda_inv <= LAMBDA_INV_RESET;
      ring_delta <= DELTA_RESET;
      ring_flush_period <= 16'd0;
    end else begin
      if (ring_setting_written[0]) begin
        ring_lambda <= write_data[23:0];
      end
      if (ring_setting_written[1]) begin
        ring_lambda_inv <= write_data[23:0];
      end
      if (ring_setting_written[2]) begin
        ring_delta <= write_data[23:0];
      end
      if (ring_setting_written[3]) begin
        ring_flush_period <= write_data[15:0];
      end
    end
  end

  // STEERING ADDRESS
  // The address moves on after every STEER_DATA write, refused or not, so that
  // a load keeps its place when some of its words are refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_steer_addr <= 9'd0;
    end else if (write_valid && write_address == ADDRESS_STEER_ADDR) begin
      ring_steer_addr <= write_data[8:0];
    end else if (steer_write) begin
      ring_steer_addr <= ring_steer_addr + 9'd1;
    end
  end

  // READ
  always_comb begin
    read_data = 32'd0;
    case (read_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_PLL_CTRL: read_data = {24'd0, pll_fb_div, pll_bypass, reset_bit};
      ADDRESS_STATUS: read_data = {26'd0, status};
      ADDRESS_LAMBDA: read_data = {8'd0, ring_lambda};
      ADDRESS_LAMBDA_INV: read_data = {8'd0, ring_lambda_inv};
      ADDRESS_DELTA: read_data = {8'd0, ring_delta};
      ADDRESS_FLUSH_PERIOD: read_data = {16'd0, ring_flush_period};
      ADDRESS_STEER_ADDR: read_data = {23'd0, ring_steer_addr};
      default: begin
        for (int m = 0; m < MEMORIES; m++) begin
          if (read_address == ADDRESS_ECC_COUNT + 8'(m)) begin
            read_data = {16'd0, ring_ecc_count[16*m +: 16]};
          end
        end
      end
    endcase
  end

endmodule
