// Register ring node 1: forwards every byte one cycle later and serves the packets addressed to it.
module abf_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd0;
  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_ACKNOWLEDGE = 2'd3;
  localparam logic [2:0] LAST_INDEX = 3'd5;
  localparam logic [2:0] UNFRAMED = 3'd7;   // inside a packet whose start was not seen

  logic        idle_before;   // no byte in the previous cycle
  logic [2:0]  next_index;    // position of the next byte in its packet
  logic [2:0]  index;         // position of this byte
  logic        header;
  logic        header_to_node;
  logic        packet_to_node;
  logic [1:0]  packet_type;
  logic        serving_read;
  logic        data_byte;
  logic [31:0] value;         // read value shifted out, or write data shifted in
  logic [7:0]  header_out;

  // FRAMING
  // idle_before has no reset, so that a packet whose header comes in the first
  // cycle after reset is taken, while the rest of a packet that began during
  // reset is not.
  always_ff @(posedge clk) begin
    idle_before <= !ring_in_valid;
  end

  assign index = idle_before ? 3'd0 : next_index;
  assign header = ring_in_valid && index == 3'd0;
  assign header_to_node = header && ring_in_data[5:0] == NODE;
  assign data_byte = ring_in_valid && index >= 3'd2 && index <= LAST_INDEX;
  assign serving_read = packet_to_node && packet_type == TYPE_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= UNFRAMED;
    end else if (ring_in_valid) begin
      if (index == LAST_INDEX) begin
        next_index <= 3'd0;
      end else if (index != UNFRAMED) begin
        next_index <= index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_to_node <= 1'b0;
      packet_type <= TYPE_WRITE;
    end else if (header) begin
      packet_to_node <= ring_in_data[5:0] == NODE;
      packet_type <= ring_in_data[7:6];
    end
  end

  // ADDRESS AND DATA
  assign read_address = ring_in_data;

  always_ff @(posedge clk) begin
    if (ring_in_valid && index == 3'd1) begin
      write_address <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && index == 3'd1 && serving_read) begin
      value <= read_data;
    end else if (data_byte) begin
      value <= {ring_in_data, value[31:8]};
    end
  end

  assign write_data = value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ring_in_valid && index == LAST_INDEX && packet_to_node && packet_type == TYPE_WRITE;
    end
  end

  // FORWARDING
  always_comb begin
    header_out = ring_in_data;
    if (ring_in_data[7:6] == TYPE_WRITE) begin
      header_out[7:6] = TYPE_ACKNOWLEDGE;
    end else if (ring_in_data[7:6] == TYPE_READ) begin
      header_out[7:6] = TYPE_RESPONSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header_to_node) begin
        ring_out_data <= header_out;
      end else if (data_byte && serving_read) begin
        ring_out_data <= value[7:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
