`timescale 1ns/1ps
module rotate_sram_model (
  input  logic        clk,
  output logic [31:0] rd_data
);

  localparam int WORDS = 512;

  // WORD STATE
  // kind 0 is a word written by the cell, 1 holds a single error, 2 a double error, 3 was never written
  logic [31:0] memory [WORDS];
  int          kind [WORDS];

  // PORT REGISTERS OF THE MACRO
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  int          write_kind;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_value;
  logic        read_done;

  // COUNTS
  int single_reads;
  int double_reads;
  int unwritten_reads;
  int collisions;
  int writes;

  task automatic clear(input int seed);
    int state;
    state = seed;
    for (int address = 0; address < WORDS; address++) begin
      memory[address] = {2'b00, 30'($urandom(state))};
      state = state + 7919;
      kind[address] = 3;
    end
    write_enable = 1'b0;
    read_enable = 1'b0;
    read_done = 1'b0;
    read_value = 32'd0;
    single_reads = 0;
    double_reads = 0;
    unwritten_reads = 0;
    collisions = 0;
    writes = 0;
  endtask

  // Called once per cycle at the falling edge, after the bench has sampled the cell's outputs. The macro
  // registers its ports at the rising edge and acts at the falling edge, so the write and read registered
  // in the previous call happen now, and the present outputs are registered for the next call. Collisions
  // count only when judge is set, once the cell's reset has acted.
  task automatic step(input logic wr_en, input logic [8:0] wr_addr, input logic [31:0] wr_data, input int wr_kind,
                      input logic rd_en, input logic [8:0] rd_addr, input logic judge);
    if (judge && write_enable && read_enable && write_address == read_address)
      collisions = collisions + 1;
    if (write_enable) begin
      memory[write_address] = write_data;
      kind[write_address] = write_kind;
      writes = writes + 1;
    end
    read_done = read_enable;
    if (read_enable) begin
      read_value = memory[read_address];
      if (kind[read_address] == 1)
        single_reads = single_reads + 1;
      if (kind[read_address] == 2)
        double_reads = double_reads + 1;
      if (kind[read_address] == 3)
        unwritten_reads = unwritten_reads + 1;
    end
    write_enable = wr_en;
    write_address = wr_addr;
    write_data = wr_data;
    write_kind = wr_kind;
    read_enable = rd_en;
    read_address = rd_addr;
  endtask

  task automatic flip(input int address, input logic [31:0] mask, input int error_kind);
    memory[address] = memory[address] ^ mask;
    kind[address] = error_kind;
  endtask

  function automatic logic [23:0] value(input int address);
    return memory[address][23:0];
  endfunction

  // CAPTURE REGISTER
  // Without a read the macro output is undefined, so the register loads unrelated bits.
  always @(posedge clk) begin
    if (read_done)
      rd_data <= read_value;
    else
      rd_data <= {2'b00, 30'h2AAA_5555 ^ 30'(writes)};
  end

endmodule
