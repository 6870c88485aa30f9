// Diagonal read and the products of the next row that depend only on r and lambda.
module abf_vec_prefetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [23:0]      lambda,
  input  logic             issue_valid,
  input  logic [2:0]       issue_subband,
  input  logic [3:0]       issue_row,
  input  logic             issue_frozen,
  input  logic             consume_valid,
  input  logic [2:0]       consume_subband,
  output logic [7:0]       ready,
  output logic [7:0][23:0] q_all,
  output logic [7:0][23:0] lr_all,
  output logic [7:0][23:0] llr_all,
  output logic [7:0][23:0] r_all,
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  input  logic [31:0]      rd_data,
  output logic             ecc_corr,
  output logic             ecc_uncorr
);

  localparam int DEPTH = 9;

  // READ AND TAG PIPELINE
  // Stage n holds the request issued n cycles before.
  logic [DEPTH-1:1] stage_valid;
  logic [DEPTH-1:1] stage_frozen;
  logic [2:0]       stage_subband [1:DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      rd_en <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:1], issue_valid};
      rd_en <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {1'b0, issue_subband, issue_row};
    stage_frozen <= {stage_frozen[DEPTH-2:1], issue_frozen};
    stage_subband[1] <= issue_subband;
    for (int n = 2; n < DEPTH; n++) begin
      stage_subband[n] <= stage_subband[n-1];
    end
  end

  // DECODE
  logic [23:0] decoded;
  logic        corrected;
  logic        uncorrectable;

  abf_secded_dec u_decode (
    .word          (rd_data[29:0]),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
    end else begin
      ecc_corr <= stage_valid[3] && corrected;
      ecc_uncorr <= stage_valid[3] && uncorrectable;
    end
  end

  // A frozen pass needs r * r in place of (lambda r)^2, so the first multiplier squares r then
  logic [23:0] r_read;
  logic [23:0] factor;

  always_ff @(posedge clk) begin
    r_read <= decoded;
    factor <= stage_frozen[3] ? decoded : lambda;
  end

  // PRODUCTS
  logic [23:0] first_product;
  logic [23:0] llr_product;
  logic [23:0] q_product;

  abf_fp24_mul u_mul_lr (
    .clk     (clk),
    .a       (factor),
    .b       (r_read),
    .product (first_product)
  );

  abf_fp24_mul u_mul_llr (
    .clk     (clk),
    .a       (lambda),
    .b       (first_product),
    .product (llr_product)
  );

  abf_fp24_mul u_mul_q (
    .clk     (clk),
    .a       (first_product),
    .b       (first_product),
    .product (q_product)
  );

  // PER-SUBBAND REGISTERS
  // The row that issues a request copies its own r, lr and llr into its angle register at the fifth edge
  // after the request, so none of them is written before that edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (stage_valid[4] && stage_subband[4] == 3'(s)) begin
        r_all[s] <= r_read;
      end
      if (stage_valid[6] && stage_subband[6] == 3'(s)) begin
        if (stage_frozen[6]) begin
          q_all[s] <= first_product;
        end else begin
          lr_all[s] <= first_product;
        end
      end
      if (stage_valid[8] && stage_subband[8] == 3'(s) && !stage_frozen[8]) begin
        llr_all[s] <= llr_product;
        q_all[s] <= q_product;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (stage_valid[8] && stage_subband[8] == 3'(s)) begin
          ready[s] <= 1'b1;
        end else if ((consume_valid && consume_subband == 3'(s)) || (issue_valid && issue_subband == 3'(s))) begin
          ready[s] <= 1'b0;
        end
      end
    end
  end

endmodule
