// Asynchronous FIFO with Gray-coded pointers and its storage in the write clock domain.
module abf_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     scan_en,

  // WRITE SIDE
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_clear,     // read side in reset, seen on wr_clk
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_level,
  output logic                     wr_open,      // read side seen out of reset

  // READ SIDE
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_clear,     // write side in reset, seen on rd_clk
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  initial begin
    if (DEPTH < 2 || (1 << ADDRESS_BITS) != DEPTH) begin
      $fatal(1, "abf_async_fifo: DEPTH must be a power of two");
    end
  end

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] to_binary(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // POINTERS
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_binary_synced;
  logic                  push;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  pop;
  logic                  read_live;
  logic                  read_live_synced;

  // WRITE POINTER

  abf_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // Full is read from the Gray pointers, a whole FIFO apart when the top two
  // bits differ and the rest agree, which keeps the level's subtraction off
  // the path to the row clock gates.
  assign read_binary_synced = to_binary(read_gray_synced);
  assign wr_level = write_binary - read_binary_synced;
  localparam logic [ADDRESS_BITS:0] FULL_FLIP = (ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1);
  assign wr_full = (write_gray == (read_gray_synced ^ FULL_FLIP));
  assign push = wr_en && !wr_full && !wr_clear;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // READ SIDE STATE SEEN FROM THE WRITE SIDE
  abf_sync #(.WIDTH(1)) u_read_live_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_live),
    .q(read_live_synced)
  );

  assign wr_open = read_live_synced && !wr_clear;

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic             row_write;
    logic [WIDTH-1:0] row_data;

    assign row_write = push && (write_binary[ADDRESS_BITS-1:0] == row);

    abf_clock_gate u_gate (
      .clk(wr_clk),
      .enable(row_write),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign storage[row] = row_data;
  end

  // READ POINTER
  abf_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign rd_empty = (read_gray == write_gray_synced) || rd_clear;
  assign pop = rd_en && !rd_empty;
  assign rd_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_live <= 1'b0;
    end else begin
      read_live <= !rd_clear;
    end
  end

endmodule
