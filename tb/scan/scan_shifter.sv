`timescale 1ns/1ps
module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int FIRST_CHAIN = 0
) (
  input  logic              clk,
  input  logic              start,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic              done,
  output int                errors
);

  localparam int MAX_BITS = 16384;

  int   pattern_bits;
  int   cycles;
  logic sent [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];
  logic [15:0] lfsr [CHAINS];

  // PATTERN
  // A quarter of alternating bits, a quarter of zeros behind a single marker,
  // then a pseudo-random sequence that no other delay of itself matches.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [15:0] state;
    if (index < pattern_bits / 4) begin
      return index[0];
    end
    if (index < pattern_bits / 2) begin
      return index == pattern_bits / 4;
    end
    state = lfsr[chain];
    lfsr[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // LENGTH SEARCH
  // The chain's length is the one delay at which every returned bit equals
  // the bit sent that many cycles before.
  function automatic int chain_length(input int chain);
    for (int delay = 1; delay <= cycles - pattern_bits; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int index = delay; index < cycles; index++) begin
        if (seen[chain][index] !== sent[chain][index - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 2048;
    end
    cycles = 2 * pattern_bits;
    if (cycles > MAX_BITS) begin
      $error("pattern of %0d bits is longer than the bench holds", pattern_bits);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(FIRST_CHAIN + chain);
    end
    scan_in = '0;
    done = 1'b0;
    errors = 0;

    // SHIFT
    // Each falling edge takes the chain's output of the last rising edge and
    // offers the next input bit, so a chain of N flops returns bit t at cycle t + N.
    wait (start === 1'b1);
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index] = scan_out[chain];
        sent[chain][index] = pattern_bit(chain, index);
        scan_in[chain] = sent[chain][index];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length > 0) begin
        $display("CHAIN %0d LENGTH %0d", FIRST_CHAIN + chain, length);
      end else begin
        int zeros;
        int ones;
        int unknown;
        zeros = 0;
        ones = 0;
        unknown = 0;
        for (int index = pattern_bits; index < cycles; index++) begin
          case (seen[chain][index])
            1'b0: zeros++;
            1'b1: ones++;
            default: unknown++;
          endcase
        end
        $display("CHAIN %0d BROKEN: no delay up to %0d returns the pattern; last %0d bits seen: %0d zeros, %0d ones, %0d unknown",
                 FIRST_CHAIN + chain, cycles - pattern_bits, cycles - pattern_bits, zeros, ones, unknown);
        errors++;
      end
    end
    done = 1'b1;
  end

endmodule
