// Diagonal SRAM writes: rho of update rows and DELTA for restarts, with ECC.
module abf_vec_diag_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] delta,
  input  logic        rho_valid,
  input  logic [2:0]  rho_subband,
  input  logic [3:0]  rho_row,
  input  logic [23:0] rho,
  input  logic [7:0]  delta_request,
  output logic [7:0]  delta_done,
  input  logic        inject_valid,
  input  logic        inject_double,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  // RESTART SEQUENCE
  logic [7:0] delta_pending;
  logic       delta_active;
  logic [2:0] delta_subband;
  logic [3:0] delta_row;
  logic       delta_write;
  logic [2:0] next_subband;

  // Rho writes come at a fixed pipeline stage and take the port first
  assign delta_write = delta_active && !rho_valid;

  always_comb begin
    next_subband = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (delta_pending[s]) begin
        next_subband = 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_pending <= '0;
      delta_active <= 1'b0;
      delta_subband <= 3'd0;
      delta_row <= 4'd0;
      delta_done <= '0;
    end else begin
      delta_done <= '0;
      if (delta_write) begin
        delta_row <= delta_row + 4'd1;
        if (delta_row == 4'd15) begin
          delta_active <= 1'b0;
          delta_done[delta_subband] <= 1'b1;
        end
      end
      if (!delta_active && (delta_pending != '0)) begin
        delta_active <= 1'b1;
        delta_subband <= next_subband;
        delta_row <= 4'd0;
        delta_pending <= (delta_pending & ~(8'd1 << next_subband)) | delta_request;
      end else begin
        delta_pending <= delta_pending | delta_request;
      end
    end
  end

  // ERROR INJECTION
  logic inject_pending;
  logic inject_pending_double;
  logic write;

  assign write = rho_valid || delta_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_pending_double <= 1'b0;
    end else if (inject_valid) begin
      inject_pending <= 1'b1;
      inject_pending_double <= inject_double;
    end else if (write) begin
      inject_pending <= 1'b0;
    end
  end

  // ENCODE
  logic [23:0] data;
  logic [29:0] word;
  logic [29:0] flip;

  assign data = rho_valid ? rho : delta;
  assign flip = inject_pending ? {28'd0, inject_pending_double, 1'b1} : 30'd0;

  abf_secded_enc u_encode (
    .data (data),
    .word (word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= rho_valid ? {1'b0, rho_subband, rho_row} : {1'b0, delta_subband, delta_row};
    wr_data <= {2'b00, word ^ flip};
  end

endmodule
