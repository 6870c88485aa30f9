// Register file of the rotate cell with one clock gate per entry.
module abf_rot_regfile #(
  parameter int ENTRIES = 8,
  parameter int INDEX_WIDTH = 3,
  parameter int WIDTH = 48
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [ENTRIES-1:0]     write_enable,
  input  logic [WIDTH-1:0]       write_data,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [WIDTH-1:0]       read_data
);

  logic [WIDTH-1:0] entries [ENTRIES];

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    abf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entries[e] = value;
  end

  // READ PORT
  assign read_data = entries[read_index];

endmodule
