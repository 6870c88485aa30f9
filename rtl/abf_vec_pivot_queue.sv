// Two-entry queue for the pivots returned by one rotate cell.
module abf_vec_pivot_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [60:0] push_data,
  input  logic        pop,
  input  logic        pop_tail,
  output logic        head_valid,
  output logic [60:0] head_data,
  output logic        tail_valid,
  output logic [60:0] tail_data
);

  // CONTROL
  // pop_tail takes the tail entry out past a head that waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (pop_tail) begin
        tail_valid <= push;
      end else begin
        head_valid <= head_valid || push;
        tail_valid <= tail_valid || (head_valid && push);
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
    if (push && (pop_tail || (tail_valid ? pop : (head_valid && !pop)))) begin
      tail_data <= push_data;
    end
  end

`ifndef SYNTHESIS
  // A cell returns at most one pivot every two cycles, so two entries never overflow
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !(head_valid && tail_valid && !pop && !pop_tail))
    else $error("pivot queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) pop_tail |-> (tail_valid && !pop))
    else $error("tail taken from a queue without one");
`endif

endmodule
