// Element scheduling, SRAM port sequencing and row bookkeeping of the rotate cell.
module abf_rot_control #(
  parameter int OP_CYCLES = 1,  // cycles per half of an element
  parameter int LATENCY = 7,    // issue decision to result, in cycles
  parameter int QUEUE_BITS = 2  // operand queue of 2^QUEUE_BITS elements
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cell_number,

  // boundary input registers
  input  logic        angle_valid,
  input  logic [1:0]  angle_beat,
  input  logic [12:0] angle_tag,
  input  logic        elem_valid,
  input  logic [6:0]  elem_tag,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [2:0]  cmd_arg,

  // storage writes
  output logic [23:0] angle_write,        // beat * 8 + subband
  output logic [15:0] entry_write,        // subband * 2 + set
  output logic [7:0]  fifo_write,
  output logic [2:0]  fifo_head,
  output logic [7:0]  prefetch_r_write,
  output logic [7:0]  prefetch_x_write,
  output logic [(1<<QUEUE_BITS)-1:0] queue_r_write,
  output logic [(1<<QUEUE_BITS)-1:0] queue_x_write,

  // operand select, one cycle after the decision
  output logic        slot_valid,
  output logic        slot_b,
  output logic [2:0]  slot_subband,
  output logic        slot_queue,
  output logic [QUEUE_BITS-1:0] slot_queue_index,
  output logic [1:0]  slot_x_source,
  output logic        slot_set,
  output logic        slot_beam,

  // read port, next values of the boundary registers
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        return_enable,      // read data of this cycle is of an enabled read

  // write port, next values of the boundary registers
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic        write_elem,
  output logic        write_zero,
  output logic [1:0]  write_flip_re,
  output logic [1:0]  write_flip_im,

  // results: the pivot valid and tag registers, loaded a cycle ahead of the result, and the beam
  // and done output registers
  output logic        pivot_fire,
  output logic [12:0] pivot_fire_tag,
  output logic        beam_fire,
  output logic [12:0] result_tag,
  output logic        done_fire,
  output logic [12:0] done_row_tag
);

  // ENCODINGS
  localparam logic [1:0] MODE_UPDATE = 2'd0;
  localparam logic [1:0] MODE_UNIT = 2'd1;
  localparam logic [1:0] MODE_STEER = 2'd2;
  localparam logic [1:0] MODE_RESTART = 2'd3;

  localparam logic [1:0] X_DATA = 2'd0;   // queue x, or the forwarded x of a first element
  localparam logic [1:0] X_ENTRY = 2'd1;  // captured elem word
  localparam logic [1:0] X_ZERO = 2'd2;
  localparam logic [1:0] X_ONE = 2'd3;    // x = 1.0 and r = 0

  localparam logic [1:0] PREFETCH_IDLE = 2'd0;
  localparam logic [1:0] PREFETCH_WAIT = 2'd1;
  localparam logic [1:0] PREFETCH_BUSY = 2'd2;
  localparam logic [1:0] PREFETCH_VALID = 2'd3;

  localparam logic [1:0] DEST_PREFETCH = 2'd0;
  localparam logic [1:0] DEST_QUEUE_R = 2'd1;
  localparam logic [1:0] DEST_QUEUE_X = 2'd2;

  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
  localparam int FIFO_DEPTH = 8;

  // FUNCTIONS

  // Local column of the first element of a row, 4 when only the beam column is left.
  function automatic logic [2:0] first_column(input logic [3:0] row, input logic [1:0] k);
    logic [3:0] offset;
    offset = row - {2'b00, k};
    if (row < {2'b00, k}) begin
      return 3'd0;
    end
    return {1'b0, offset[3:2]} + 3'd1;
  endfunction

  // Column after q in a row, as {exists, q}.
  function automatic logic [3:0] next_column(input logic [2:0] q, input logic [1:0] mode,
                                             input logic [1:0] beam, input logic [1:0] k);
    if (q < 3'd3) begin
      return {1'b1, q + 3'd1};
    end
    if (q == 3'd3 && (mode != MODE_STEER || beam == k)) begin
      return {1'b1, 3'd4};
    end
    return 4'b0000;
  endfunction

  // Write-backs of a row in this cell.
  function automatic logic [3:0] row_writes(input logic [2:0] first_q, input logic [1:0] mode,
                                            input logic [1:0] beam, input logic [1:0] k);
    logic [3:0] channels;
    logic       beam_element;
    channels = (first_q < 3'd4) ? 4'd4 - {1'b0, first_q} : 4'd0;
    beam_element = mode != MODE_STEER || beam == k;
    case (mode)
      MODE_UPDATE: return {channels[2:0], 1'b0} + 4'd2;
      MODE_UNIT: return channels + 4'd1;
      default: return channels + {3'd0, beam_element};
    endcase
  endfunction

  function automatic logic [8:0] subband_base(input logic [2:0] s);
    return {1'b0, s, 5'd0} + {2'b00, s, 4'd0} + {4'd0, s, 2'd0};
  endfunction

  function automatic logic [8:0] r_address(input logic [2:0] s, input logic [5:0] offset,
                                           input logic [3:0] row);
    return subband_base(s) + {3'd0, offset} + {5'd0, row};
  endfunction

  function automatic logic [5:0] offset_of(input logic [4:0][5:0] offsets, input logic [2:0] q);
    case (q)
      3'd0: return offsets[0];
      3'd1: return offsets[1];
      3'd2: return offsets[2];
      3'd3: return offsets[3];
      default: return offsets[4];
    endcase
  endfunction

  function automatic logic [8:0] x_address(input logic [2:0] s, input logic set, input logic [2:0] q);
    return 9'd416 + {3'd0, s, set, 2'b00} + {5'd0, s, set} + {6'd0, q};
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (one_hot[s]) begin
        index = index | 3'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [8:0] pick_address(input logic [7:0] pick, input logic [8:0] address [8]);
    logic [8:0] value;
    value = 9'd0;
    for (int s = 0; s < 8; s++) begin
      if (pick[s]) begin
        value = value | address[s];
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  // Oldest requester by angle arrival; older[a][b] is set when a's angle arrived before b's.
  function automatic logic [7:0] oldest(input logic [7:0] mask, input logic [7:0][7:0] older);
    logic [7:0] pick;
    logic       blocked;
    for (int s = 0; s < 8; s++) begin
      blocked = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (t != s && mask[t] && older[t][s]) begin
          blocked = 1'b1;
        end
      end
      pick[s] = mask[s] && !blocked;
    end
    return pick;
  endfunction

  // COLUMN OFFSETS
  // Offsets of the cell's columns within a subband's R words (base_k), from the tied index.
  logic [4:0][5:0] column_offset;

  always_ff @(posedge clk) begin
    column_offset[0] <= 6'd0;
    column_offset[1] <= {4'd0, cell_number};
    column_offset[2] <= {3'd0, cell_number, 1'b0} + 6'd4;
    column_offset[3] <= {3'd0, cell_number, 1'b0} + {4'd0, cell_number} + 6'd12;
    column_offset[4] <= {2'd0, cell_number, 2'b00} + 6'd24;
  end

  // SUBBAND STATE
  logic [7:0]       active;              // row received and not yet reported done
  logic [7:0]       beat0_valid;
  logic [7:0]       beat1_valid;
  logic [7:0]       beat2_valid;
  logic [1:0]       row_mode [8];
  logic [7:0]       row_entry;
  logic [7:0]       row_set;
  logic [3:0]       row_index [8];
  logic [1:0]       row_beam [8];
  logic [3:0]       pending [8];         // write-backs of the row still to land
  logic [7:0]       first_a;             // first element, x' half still to issue
  logic [7:0]       first_b;             // first element, r' half still to issue
  logic [7:0]       first_pivot;
  logic [7:0]       first_slow;          // first element goes through the queue
  logic [7:0]       first_beam;
  logic [2:0]       first_q [8];
  logic [1:0]       first_x [8];
  logic [7:0]       read_more;
  logic [2:0]       read_q [8];
  logic [3:0]       prefetch_row [8];
  logic [8:0]       prefetch_address [8];
  logic [1:0]       prefetch_state [8];
  logic [7:0]       forward_valid;       // x of the next first element forwarded
  logic [15:0]      entry_valid;
  logic [3:0]       entry_row [8];
  logic [7:0][7:0]  older;

  // ARRIVING ANGLE
  logic [2:0] arrive_subband;
  logic [1:0] arrive_mode;
  logic       arrive_entry;
  logic       arrive_set;
  logic [3:0] arrive_row;
  logic [1:0] arrive_beam;
  logic       arrive_row_start;
  logic [2:0] arrive_first_q;
  logic       arrive_channel;
  logic       arrive_steer_beam;
  logic       arrive_has_first;
  logic       arrive_need_a;
  logic       arrive_need_b;
  logic       arrive_pivot;
  logic [1:0] arrive_x_source;
  logic       arrive_r_ready;
  logic       arrive_x_ready;
  logic       arrive_fast;
  logic [3:0] arrive_writes;
  logic [3:0] arrive_next;

  always_comb begin
    arrive_subband = angle_tag[8:6];
    arrive_mode = angle_tag[12:11];
    arrive_entry = angle_tag[10];
    arrive_set = angle_tag[9];
    arrive_row = angle_tag[5:2];
    arrive_beam = angle_tag[1:0];
    arrive_row_start = angle_valid && angle_beat == 2'd0;
    arrive_first_q = first_column(arrive_row, cell_number);
    arrive_channel = arrive_first_q != 3'd4;
    arrive_steer_beam = arrive_mode == MODE_STEER && !arrive_channel;
    arrive_has_first = arrive_channel || arrive_mode != MODE_STEER || arrive_beam == cell_number;
    arrive_need_a = !arrive_steer_beam;
    arrive_need_b = arrive_mode == MODE_UPDATE || arrive_steer_beam;
    arrive_pivot = arrive_channel && {arrive_first_q[1:0], cell_number} == arrive_row + 4'd1;
    if (arrive_steer_beam) begin
      arrive_x_source = X_ONE;
    end else if (arrive_entry && (arrive_mode == MODE_UNIT || !arrive_channel)) begin
      arrive_x_source = X_ZERO;
    end else if (arrive_entry) begin
      arrive_x_source = X_ENTRY;
    end else begin
      arrive_x_source = X_DATA;
    end
    arrive_r_ready = arrive_steer_beam
                     || (prefetch_row[arrive_subband] == arrive_row
                         && prefetch_state[arrive_subband] != PREFETCH_IDLE);
    case (arrive_x_source)
      X_ENTRY: arrive_x_ready = entry_valid[{arrive_subband, arrive_set}];
      X_DATA: arrive_x_ready = forward_valid[arrive_subband];
      default: arrive_x_ready = 1'b1;
    endcase
    arrive_fast = arrive_has_first && arrive_r_ready && arrive_x_ready;
    arrive_writes = row_writes(arrive_first_q, arrive_mode, arrive_beam, cell_number);
    arrive_next = next_column(arrive_first_q, arrive_mode, arrive_beam, cell_number);
  end

  // ELEM FIFO STATE
  logic [6:0]  fifo_tag [FIFO_DEPTH];
  logic [7:0]  fifo_valid;
  logic [2:0]  fifo_tail;
  logic [3:0]  fifo_count;
  logic        fifo_pop;
  logic [15:0] elem_waiting;             // elem words not yet written, per subband and set
  logic [15:0] elem_waiting_q;

  always_comb begin
    elem_waiting = 16'd0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_valid[e]) begin
        elem_waiting[{fifo_tag[e][5:3], fifo_tag[e][6]}] = 1'b1;
      end
    end
    if (elem_valid) begin
      elem_waiting[{elem_tag[5:3], elem_tag[6]}] = 1'b1;
    end
  end

  // OPERATION PIPELINE STATE
  typedef struct packed {
    logic       valid;
    logic       restart;
    logic       last;
    logic       is_r;
    logic       pivot;
    logic       beam;
    logic       forward;
    logic       set;
    logic [2:0] subband;
    logic [8:0] address;                 // stage 2: offset within the subband's words
  } stage_t;

  logic [2:0]  slot_q;
  logic        slot_restart;
  logic        slot_last;
  logic [5:0]  slot_count;
  stage_t      stage [2:LATENCY];
  stage_t      stage_in;
  stage_t      stage_address;
  logic [3:0]  hole_count;               // bubbles in stages 2 to LATENCY
  logic        op_hold;

  // QUEUE STATE
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic [2:0]  queue_subband [QUEUE_DEPTH];
  logic [2:0]  queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_need_a;
  logic [QUEUE_DEPTH-1:0] queue_need_b;
  logic [1:0]  queue_x [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_ready;

  // READ RETURN STATE
  logic [4:1]  return_valid;
  logic [4:1]  return_read;
  logic [1:0]  return_dest [4:1];
  logic [2:0]  return_index [4:1];
  logic [3:0]  return_row [4:1];

  // RESTART AND INJECT STATE
  logic [7:0]  restart_pending;
  logic        restart_active;
  logic [2:0]  restart_subband;
  logic [5:0]  restart_count;
  logic        restart_issued;
  logic        restart_done_request;
  logic [1:0]  inject_pending;
  logic [1:0]  inject_double;
  logic        restart_more;
  logic [5:0]  restart_last;

  assign restart_more = restart_active && !restart_issued;
  assign restart_last = 6'd39 + {2'b00, cell_number, 2'b00};

  // MULTIPLIER ARBITER
  logic [7:0] first_ready;
  logic [7:0] pivot_candidate;
  logic [7:0] first_b_ok;
  logic [7:0] first_a_ok;
  logic [7:0] first_candidate;
  logic [7:0] pivot_pick;
  logic [7:0] first_pick;
  logic       queue_head_ready;
  logic [2:0] head_subband;
  logic       head_beats;
  logic       bubble_request;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      first_ready[s] = prefetch_state[s] == PREFETCH_VALID || first_x[s] == X_ONE;
      pivot_candidate[s] = active[s] && first_a[s] && first_pivot[s] && beat0_valid[s] && first_ready[s];
      first_b_ok[s] = first_b[s] && beat1_valid[s] && (!first_beam[s] || beat2_valid[s]);
      first_a_ok[s] = first_a[s] && !first_b[s] && beat0_valid[s] && (!first_beam[s] || beat2_valid[s]);
      first_candidate[s] = active[s] && first_ready[s] && (first_b_ok[s] || first_a_ok[s]);
    end
    pivot_pick = oldest(pivot_candidate, older);
    first_pick = oldest(first_candidate, older);
    // Reads start with beat 0, so the head may still wait for its beats. Its x' half waits
    // for beat 1 too: the x' that it forwards would otherwise overwrite the operand of a
    // first element whose r' half is still to come.
    head_subband = queue_subband[queue_head];
    head_beats = (queue_q[queue_head] != 3'd4 || beat2_valid[head_subband])
                 && beat1_valid[head_subband];
    queue_head_ready = queue_count != '0 && head_beats
                       && (queue_ready[queue_head]
                           || (return_valid[4] && return_dest[4] == DEST_QUEUE_X
                               && return_index[4][QUEUE_BITS-1:0] == queue_head));
    bubble_request = fifo_count + {3'd0, elem_valid} > hole_count + {3'd0, !slot_valid};
  end

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_PIVOT,
    ISSUE_FIRST,
    ISSUE_QUEUE,
    ISSUE_RESTART
  } issue_t;

  issue_t     issue_kind;
  logic [2:0] issue_subband;
  logic       issue_b;
  logic [2:0] issue_q;
  logic [1:0] issue_x;
  logic       issue_beam;
  logic       queue_pop;

  // The first-element classes are decoded apart from the full priority chain, because the
  // prefetch state of every subband depends on them. A row whose first element is the pivot and
  // has its operands issues that x' half in the cycle in which its beat 0 is in the input
  // register, when no other pivot half is waiting (the beat is in the beat store for the
  // operand select of the next cycle).
  logic issue_pivot;
  logic issue_arrive;
  logic issue_first;

  assign issue_pivot = !op_hold && pivot_candidate != 8'd0;
  assign issue_arrive = !op_hold && OP_CYCLES == 1 && pivot_candidate == 8'd0
                        && arrive_row_start && arrive_pivot && arrive_fast && arrive_need_a
                        && prefetch_state[arrive_subband] == PREFETCH_VALID;
  assign issue_first = !op_hold && pivot_candidate == 8'd0 && !issue_arrive && !bubble_request
                       && first_candidate != 8'd0;

  always_comb begin
    issue_kind = ISSUE_NONE;
    if (op_hold) begin
      issue_kind = ISSUE_NONE;
    end else if (pivot_candidate != 8'd0 || issue_arrive) begin
      issue_kind = ISSUE_PIVOT;
    end else if (bubble_request) begin
      issue_kind = ISSUE_NONE;
    end else if (first_candidate != 8'd0) begin
      issue_kind = ISSUE_FIRST;
    end else if (restart_more) begin
      issue_kind = ISSUE_RESTART;
    end else if (queue_head_ready) begin
      issue_kind = ISSUE_QUEUE;
    end

    issue_subband = 3'd0;
    issue_b = 1'b0;
    issue_q = 3'd0;
    issue_x = X_DATA;
    queue_pop = 1'b0;
    case (issue_kind)
      ISSUE_PIVOT: begin
        issue_b = 1'b0;
        if (issue_arrive) begin
          issue_subband = arrive_subband;
          issue_q = arrive_first_q;
          issue_x = arrive_x_source;
        end else begin
          issue_subband = index_of(pivot_pick);
          issue_q = first_q[issue_subband];
          issue_x = first_x[issue_subband];
        end
      end
      ISSUE_FIRST: begin
        issue_subband = index_of(first_pick);
        issue_b = first_b_ok[issue_subband];
        issue_q = first_q[issue_subband];
        issue_x = first_x[issue_subband];
      end
      ISSUE_QUEUE: begin
        issue_subband = queue_subband[queue_head];
        issue_b = !queue_need_a[queue_head];
        issue_q = queue_q[queue_head];
        issue_x = queue_x[queue_head];
        queue_pop = issue_b || !queue_need_b[queue_head];
      end
      ISSUE_RESTART: begin
        issue_subband = restart_subband;
      end
      default: begin
      end
    endcase
    issue_beam = issue_q == 3'd4;
  end

  // READ ISSUER
  // Addresses are formed for every subband and then selected, to keep the arbitration out of
  // the adders' path. The element candidates are registered: an element read takes two
  // cycles, so a registered candidate is never stale when it is used, and a row that starts
  // is only seen a cycle later.
  logic        read_second;
  logic        second_read;
  logic [8:0]  second_address;
  logic [QUEUE_BITS-1:0] second_index;
  logic [7:0]  prefetch_candidate;
  logic [7:0]  prefetch_blocked;         // restart of the subband pending or running
  logic [7:0]  read_candidate;
  logic [7:0]  read_ready;               // read_candidate of the previous cycle
  logic [7:0]  slow_read;                // first element sent to the queue in the previous cycle
  logic [7:0]  read_slow;
  logic [2:0]  read_column [8];          // column of the next element read
  logic [7:0]  element_r_needed;
  logic [7:0]  element_x_needed;
  logic [8:0]  element_r_address [8];
  logic [8:0]  element_x_address [8];
  logic [7:0]  read_pick;
  logic [7:0]  prefetch_pick;
  logic        read_room;
  logic        read_element;
  logic        read_prefetch;
  logic [2:0]  read_subband;
  logic [2:0]  prefetch_subband;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      prefetch_candidate[s] = prefetch_state[s] == PREFETCH_WAIT && !prefetch_blocked[s];
      read_column[s] = first_slow[s] ? first_q[s] : read_q[s];
      element_r_needed[s] = !(row_mode[s] == MODE_STEER && read_column[s] == 3'd4);
      element_x_needed[s] = element_r_needed[s]
                            && !(row_entry[s] && (row_mode[s] == MODE_UNIT || read_column[s] == 3'd4));
      read_candidate[s] = active[s] && (read_more[s] || first_slow[s])
                          && !(element_x_needed[s] && elem_waiting_q[{3'(s), row_set[s]}]);
      element_r_address[s] = r_address(3'(s), offset_of(column_offset, read_column[s]), row_index[s]);
      element_x_address[s] = x_address(3'(s), row_set[s], read_column[s]);
    end
    read_slow = read_ready & first_slow;
    prefetch_pick = lowest(prefetch_candidate);
    prefetch_subband = index_of(prefetch_pick);
    read_pick = oldest(read_slow != 8'd0 ? read_slow : read_ready, older);
    read_subband = index_of(read_pick);
    read_room = queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH);
    read_prefetch = !read_second && prefetch_candidate != 8'd0;
    read_element = !read_second && read_room && prefetch_candidate == 8'd0 && read_ready != 8'd0;

    read_enable = read_second ? second_read : read_prefetch;
    read_address = read_second ? second_address : 9'd0;
    for (int s = 0; s < 8; s++) begin
      if (read_prefetch && prefetch_pick[s]) begin
        read_address = read_address | prefetch_address[s];
      end
      if (read_element && read_pick[s]) begin
        read_enable = read_enable | element_r_needed[s];
        read_address = read_address | element_r_address[s];
      end
    end
  end

  // FIRST ELEMENT CONSUMED
  // The prefetch buffer of a subband is free for its next row once the first element of the
  // current row has issued, has been read into the queue, or does not exist.
  logic [7:0] consume;
  logic [3:0] consume_row [8];
  logic [1:0] consume_mode [8];
  logic [3:0] consume_from [8];
  logic [3:0] consume_entry [8];
  logic [7:0] restart_request;
  logic [7:0] request;                   // consume or restart done of the previous cycle
  logic [3:0] request_row [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      consume[s] = 1'b0;
      if (arrive_row_start && arrive_subband == 3'(s) && !arrive_has_first) begin
        consume[s] = 1'b1;
      end
      if (issue_pivot && pivot_pick[s] && !first_b[s]) begin
        consume[s] = 1'b1;
      end
      if (issue_arrive && arrive_subband == 3'(s) && !arrive_need_b) begin
        consume[s] = 1'b1;
      end
      if (issue_first && first_pick[s] && (first_b_ok[s] ? !first_a[s] : !first_b[s])) begin
        consume[s] = 1'b1;
      end
      if (slow_read[s]) begin
        consume[s] = 1'b1;
      end
      // The next row that needs r: a steer pass skips the rows left with the beam column only.
      // After row 15 a unit pass is followed by the unit pass of the next entry row, any other
      // pass by one that enters at row 0. A wrong guess sends the first element to the queue.
      if (arrive_row_start && arrive_subband == 3'(s)) begin
        consume_mode[s] = arrive_mode;
        consume_from[s] = arrive_row;
        consume_entry[s] = arrive_entry ? arrive_row : entry_row[s];
      end else begin
        consume_mode[s] = row_mode[s];
        consume_from[s] = row_index[s];
        consume_entry[s] = entry_row[s];
      end
      if (consume_from[s] == 4'd15
          || (consume_mode[s] == MODE_STEER && first_column(consume_from[s] + 4'd1, cell_number) == 3'd4)) begin
        consume_row[s] = consume_mode[s] == MODE_UNIT ? consume_entry[s] + 4'd1 : 4'd0;
      end else begin
        consume_row[s] = consume_from[s] + 4'd1;
      end
    end
  end

  // DONE ARBITER
  logic [7:0] done_candidate;
  logic [7:0] done_pick;
  logic       done_restart;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      // The last write-back of a row and its done leave through their port registers together.
      done_candidate[s] = active[s]
                          && (pending[s] == 4'd0
                              || (pending[s] == 4'd1 && stage[LATENCY].valid && !stage[LATENCY].restart
                                  && stage[LATENCY].subband == 3'(s)));
    end
    done_restart = restart_done_request;
    done_pick = done_restart ? 8'd0 : lowest(done_candidate);
    done_fire = done_restart || done_candidate != 8'd0;
    if (done_restart) begin
      done_row_tag = {MODE_RESTART, 1'b0, 1'b0, restart_subband, 4'd0, 2'd0};
    end else begin
      done_row_tag = 13'd0;
      for (int s = 0; s < 8; s++) begin
        if (done_pick[s]) begin
          done_row_tag = done_row_tag | {row_mode[s], row_entry[s], row_set[s], 3'(s), row_index[s], row_beam[s]};
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      restart_request[s] = done_restart && restart_subband == 3'(s);
    end
  end

  // WRITE PORT
  logic [2:0] result_subband;
  logic [2:0] pivot_subband;

  always_comb begin
    fifo_pop = !stage[LATENCY].valid && fifo_count != 4'd0;
    write_enable = stage[LATENCY].valid || fifo_count != 4'd0;
    write_elem = !stage[LATENCY].valid;
    write_zero = stage[LATENCY].restart;
    if (stage[LATENCY].valid) begin
      write_address = stage[LATENCY].address;
    end else begin
      write_address = x_address(fifo_tag[fifo_head][5:3], fifo_tag[fifo_head][6], fifo_tag[fifo_head][2:0]);
    end
    write_flip_re = 2'b00;
    write_flip_im = 2'b00;
    if (stage[LATENCY].valid && stage[LATENCY].is_r) begin
      write_flip_re = {inject_pending[0] && inject_double[0], inject_pending[0]};
      write_flip_im = {inject_pending[1] && inject_double[1], inject_pending[1]};
    end
    result_subband = stage[LATENCY].subband;
    beam_fire = stage[LATENCY].valid && stage[LATENCY].beam;
    result_tag = {row_mode[result_subband], row_entry[result_subband], row_set[result_subband],
                  result_subband, row_index[result_subband], row_beam[result_subband]};
    // The pivot leaves on the result registers themselves, so its valid and tag are formed a stage
    // earlier. The row of an element in flight is still active, so its tag is the same then.
    pivot_subband = stage[LATENCY-1].subband;
    pivot_fire = stage[LATENCY-1].valid && stage[LATENCY-1].pivot;
    pivot_fire_tag = {row_mode[pivot_subband], row_entry[pivot_subband], row_set[pivot_subband],
                      pivot_subband, row_index[pivot_subband], row_beam[pivot_subband]};
  end

  // STORAGE WRITE ENABLES
  logic [2:0] entry_first_q;

  always_comb begin
    angle_write = 24'd0;
    if (angle_valid && angle_beat != 2'd3) begin
      angle_write[{angle_beat, arrive_subband}] = 1'b1;
    end
    entry_first_q = first_column(4'd0, cell_number);
    entry_write = 16'd0;
    if (elem_valid && elem_tag[2:0] == entry_first_q) begin
      entry_write[{elem_tag[5:3], elem_tag[6]}] = 1'b1;
    end
    fifo_write = 8'd0;
    if (elem_valid) begin
      fifo_write[fifo_tail] = 1'b1;
    end
    prefetch_r_write = 8'd0;
    queue_r_write = '0;
    queue_x_write = '0;
    if (return_valid[4]) begin
      case (return_dest[4])
        DEST_PREFETCH: begin
          if (prefetch_state[return_index[4]] == PREFETCH_BUSY
              && prefetch_row[return_index[4]] == return_row[4]) begin
            prefetch_r_write[return_index[4]] = 1'b1;
          end
        end
        DEST_QUEUE_R: queue_r_write[return_index[4][QUEUE_BITS-1:0]] = return_read[4];
        default: queue_x_write[return_index[4][QUEUE_BITS-1:0]] = return_read[4];
      endcase
    end
    prefetch_x_write = 8'd0;
    if (stage[LATENCY].valid && stage[LATENCY].forward) begin
      prefetch_x_write[stage[LATENCY].subband] = 1'b1;
    end
    return_enable = return_valid[4] && return_read[4];
  end

  // OPERAND SELECT FIELDS
  assign slot_set = row_set[slot_subband];

  // STAGE 2 TAG
  always_comb begin
    stage_in.valid = slot_valid;
    stage_in.restart = slot_restart;
    stage_in.last = slot_restart && slot_last;
    stage_in.is_r = slot_restart || slot_b;
    stage_in.subband = slot_subband;
    stage_in.pivot = slot_valid && !slot_restart && !slot_b && slot_q != 3'd4
                     && {slot_q[1:0], cell_number} == row_index[slot_subband] + 4'd1;
    stage_in.beam = slot_valid && !slot_restart && !slot_b && slot_q == 3'd4
                    && row_mode[slot_subband] == MODE_UNIT && row_index[slot_subband] == 4'd15;
    stage_in.forward = slot_valid && !slot_restart && !slot_b && row_index[slot_subband] != 4'd15
                       && slot_q == first_column(row_index[slot_subband] + 4'd1, cell_number);
    stage_in.set = row_set[slot_subband];
    if (slot_restart) begin
      stage_in.address = {3'd0, slot_count};
    end else if (slot_b) begin
      stage_in.address = {3'd0, offset_of(column_offset, slot_q)} + {5'd0, row_index[slot_subband]};
    end else begin
      stage_in.address = {6'd0, slot_q};
    end
  end

  // STAGE 3 ADDRESS
  always_comb begin
    stage_address = stage[2];
    if (stage[2].is_r) begin
      stage_address.address = subband_base(stage[2].subband) + stage[2].address;
    end else begin
      stage_address.address = x_address(stage[2].subband, stage[2].set, stage[2].address[2:0]);
    end
  end

  // SEQUENTIAL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 8'd0;
      beat0_valid <= 8'd0;
      beat1_valid <= 8'd0;
      beat2_valid <= 8'd0;
      row_entry <= 8'd0;
      row_set <= 8'd0;
      first_a <= 8'd0;
      first_b <= 8'd0;
      first_pivot <= 8'd0;
      first_slow <= 8'd0;
      first_beam <= 8'd0;
      read_more <= 8'd0;
      forward_valid <= 8'd0;
      entry_valid <= 16'd0;
      for (int s = 0; s < 8; s++) begin
        row_mode[s] <= MODE_UPDATE;
        row_index[s] <= 4'd0;
        row_beam[s] <= 2'd0;
        pending[s] <= 4'd0;
        first_q[s] <= 3'd0;
        first_x[s] <= X_DATA;
        read_q[s] <= 3'd0;
        prefetch_row[s] <= 4'd0;
        prefetch_address[s] <= 9'd0;
        prefetch_state[s] <= PREFETCH_IDLE;
        entry_row[s] <= 4'd0;
        for (int t = 0; t < 8; t++) begin
          older[s][t] <= s < t;
        end
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        // row start and beats
        if (arrive_row_start && arrive_subband == 3'(s)) begin
          active[s] <= 1'b1;
          beat0_valid[s] <= 1'b1;
          beat1_valid[s] <= 1'b0;
          beat2_valid[s] <= 1'b0;
          row_mode[s] <= arrive_mode;
          row_entry[s] <= arrive_entry;
          row_set[s] <= arrive_set;
          row_index[s] <= arrive_row;
          row_beam[s] <= arrive_beam;
          pending[s] <= arrive_writes;
          first_a[s] <= arrive_fast && arrive_need_a && !issue_arrive;
          first_b[s] <= arrive_fast && arrive_need_b;
          first_pivot[s] <= arrive_pivot;
          first_slow[s] <= arrive_has_first && !arrive_fast;
          first_beam[s] <= !arrive_channel;
          first_q[s] <= arrive_first_q;
          first_x[s] <= arrive_x_source;
          read_more[s] <= arrive_next[3];
          read_q[s] <= arrive_next[2:0];
          forward_valid[s] <= 1'b0;
          if (arrive_entry) begin
            entry_row[s] <= arrive_row;
          end
          for (int t = 0; t < 8; t++) begin
            if (t != s) begin
              older[s][t] <= 1'b0;
              older[t][s] <= 1'b1;
            end
          end
        end else begin
          if (angle_valid && angle_beat == 2'd1 && arrive_subband == 3'(s)) begin
            beat1_valid[s] <= 1'b1;
          end
          if (angle_valid && angle_beat == 2'd2 && arrive_subband == 3'(s)) begin
            beat2_valid[s] <= 1'b1;
          end
          if (stage[LATENCY].valid && !stage[LATENCY].restart && stage[LATENCY].subband == 3'(s)) begin
            pending[s] <= pending[s] - 4'd1;
          end
          if (issue_pivot && pivot_pick[s]) begin
            first_a[s] <= 1'b0;
          end
          if (issue_first && first_pick[s]) begin
            if (first_b_ok[s]) begin
              first_b[s] <= 1'b0;
            end else begin
              first_a[s] <= 1'b0;
            end
          end
          if (read_element && read_pick[s]) begin
            if (first_slow[s]) begin
              first_slow[s] <= 1'b0;
            end else begin
              {read_more[s], read_q[s]} <= next_column(read_q[s], row_mode[s], row_beam[s], cell_number);
            end
          end
          if (done_pick[s]) begin
            active[s] <= 1'b0;
          end
          if (stage[LATENCY].valid && stage[LATENCY].forward && stage[LATENCY].subband == 3'(s)) begin
            forward_valid[s] <= 1'b1;
          end
        end

        // prefetch of the next first element's r
        if (request[s]) begin
          prefetch_row[s] <= request_row[s];
          prefetch_address[s] <= r_address(3'(s), offset_of(column_offset, first_column(request_row[s], cell_number)),
                                           request_row[s]);
          if (prefetch_state[s] == PREFETCH_BUSY
              && !(return_valid[4] && return_dest[4] == DEST_PREFETCH && return_index[4] == 3'(s))) begin
            prefetch_state[s] <= PREFETCH_BUSY;
          end else begin
            prefetch_state[s] <= PREFETCH_WAIT;
          end
        end else if (return_valid[4] && return_dest[4] == DEST_PREFETCH && return_index[4] == 3'(s)) begin
          if (prefetch_state[s] == PREFETCH_BUSY) begin
            prefetch_state[s] <= prefetch_row[s] == return_row[4] ? PREFETCH_VALID : PREFETCH_WAIT;
          end
        end else if (read_prefetch && prefetch_pick[s]) begin
          prefetch_state[s] <= PREFETCH_BUSY;
        end
      end

      // captured elem words for entry rows
      for (int e = 0; e < 16; e++) begin
        if (entry_write[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (arrive_row_start && arrive_entry && {arrive_subband, arrive_set} == 4'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // PREFETCH REQUESTS
  // A request takes effect a cycle after the first element is consumed or the restart is
  // reported, to keep the arbitration out of the prefetch state's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        request_row[s] <= 4'd0;
      end
    end else begin
      request <= consume | restart_request;
      for (int s = 0; s < 8; s++) begin
        request_row[s] <= restart_request[s] ? 4'd0 : consume_row[s];
      end
    end
  end

  // ELEM FIFO
  // The read interlock uses the waiting words of the previous cycle. A word in the input
  // register is of a set that no pass uses yet, and a word leaves the FIFO with its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_waiting_q <= 16'd0;
      fifo_valid <= 8'd0;
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 4'd0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_tag[e] <= 7'd0;
      end
    end else begin
      elem_waiting_q <= elem_waiting;
      if (elem_valid) begin
        fifo_tag[fifo_tail] <= elem_tag;
        fifo_valid[fifo_tail] <= 1'b1;
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_valid[fifo_head] <= 1'b0;
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, elem_valid} - {3'd0, fifo_pop};
    end
  end

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_need_a <= '0;
      queue_need_b <= '0;
      queue_ready <= '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_subband[e] <= 3'd0;
        queue_q[e] <= 3'd0;
        queue_x[e] <= X_DATA;
      end
    end else begin
      if (issue_kind == ISSUE_QUEUE) begin
        if (issue_b) begin
          queue_need_b[queue_head] <= 1'b0;
        end else begin
          queue_need_a[queue_head] <= 1'b0;
        end
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (return_valid[4] && return_dest[4] == DEST_QUEUE_X) begin
        queue_ready[return_index[4][QUEUE_BITS-1:0]] <= 1'b1;
      end
      if (read_element) begin
        queue_subband[queue_tail] <= read_subband;
        queue_q[queue_tail] <= read_column[read_subband];
        queue_need_a[queue_tail] <= element_r_needed[read_subband];
        queue_need_b[queue_tail] <= row_mode[read_subband] == MODE_UPDATE || !element_r_needed[read_subband];
        if (!element_r_needed[read_subband]) begin
          queue_x[queue_tail] <= X_ONE;
        end else if (!element_x_needed[read_subband]) begin
          queue_x[queue_tail] <= X_ZERO;
        end else begin
          queue_x[queue_tail] <= X_DATA;
        end
        queue_ready[queue_tail] <= 1'b0;
        queue_tail <= queue_tail + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(read_element) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // READ SEQUENCE AND RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 8'd0;
      slow_read <= 8'd0;
      prefetch_blocked <= 8'd0;
      read_second <= 1'b0;
      second_read <= 1'b0;
      second_address <= 9'd0;
      second_index <= '0;
      return_valid <= 4'd0;
      return_read <= 4'd0;
      for (int n = 1; n <= 4; n++) begin
        return_dest[n] <= DEST_PREFETCH;
        return_index[n] <= 3'd0;
        return_row[n] <= 4'd0;
      end
    end else begin
      // A read issued in the cycle in which a restart is set lands before the restart's
      // first write, and the restart requests the word again when it is done.
      for (int s = 0; s < 8; s++) begin
        prefetch_blocked[s] <= restart_pending[s] || (restart_active && restart_subband == 3'(s));
      end
      read_ready <= read_candidate;
      slow_read <= read_element ? read_pick & first_slow : 8'd0;
      read_second <= read_element;
      if (read_element) begin
        second_read <= |(element_x_needed & read_pick);
        second_address <= pick_address(read_pick, element_x_address);
        second_index <= queue_tail;
      end
      return_valid[1] <= read_second || read_prefetch || read_element;
      return_read[1] <= read_enable;
      if (read_second) begin
        return_dest[1] <= DEST_QUEUE_X;
        return_index[1] <= 3'(second_index);
      end else if (read_prefetch) begin
        return_dest[1] <= DEST_PREFETCH;
        return_index[1] <= prefetch_subband;
      end else begin
        return_dest[1] <= DEST_QUEUE_R;
        return_index[1] <= 3'(queue_tail);
      end
      return_row[1] <= prefetch_row[prefetch_subband];
      for (int n = 2; n <= 4; n++) begin
        return_valid[n] <= return_valid[n-1];
        return_read[n] <= return_read[n-1];
        return_dest[n] <= return_dest[n-1];
        return_index[n] <= return_index[n-1];
        return_row[n] <= return_row[n-1];
      end
    end
  end

  // OPERATION PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_b <= 1'b0;
      slot_subband <= 3'd0;
      slot_q <= 3'd0;
      slot_queue <= 1'b0;
      slot_queue_index <= '0;
      slot_x_source <= X_DATA;
      slot_beam <= 1'b0;
      slot_restart <= 1'b0;
      slot_last <= 1'b0;
      slot_count <= 6'd0;
      op_hold <= 1'b0;
      hole_count <= 4'(LATENCY - 1);
      for (int n = 2; n <= LATENCY; n++) begin
        stage[n] <= '0;
      end
    end else begin
      slot_valid <= issue_kind != ISSUE_NONE;
      slot_b <= issue_b;
      slot_subband <= issue_subband;
      slot_q <= issue_q;
      slot_queue <= issue_kind == ISSUE_QUEUE;
      slot_queue_index <= queue_head;
      slot_x_source <= issue_x;
      slot_beam <= issue_beam;
      slot_restart <= issue_kind == ISSUE_RESTART;
      slot_last <= restart_count == restart_last;
      slot_count <= restart_count;
      op_hold <= OP_CYCLES > 1 && issue_kind != ISSUE_NONE;
      hole_count <= hole_count + {3'd0, !slot_valid} - {3'd0, !stage[LATENCY].valid};
      stage[2] <= stage_in;
      stage[3] <= stage_address;
      for (int n = 4; n <= LATENCY; n++) begin
        stage[n] <= stage[n-1];
      end
    end
  end

  // RESTART AND INJECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 8'd0;
      restart_active <= 1'b0;
      restart_subband <= 3'd0;
      restart_count <= 6'd0;
      restart_issued <= 1'b0;
      restart_done_request <= 1'b0;
      inject_pending <= 2'b00;
      inject_double <= 2'b00;
    end else begin
      if (!restart_active && restart_pending != 8'd0) begin
        restart_active <= 1'b1;
        restart_subband <= index_of(lowest(restart_pending));
        restart_count <= 6'd0;
        restart_issued <= 1'b0;
        restart_pending <= restart_pending & ~lowest(restart_pending);
      end
      if (issue_kind == ISSUE_RESTART) begin
        restart_count <= restart_count + 6'd1;
        if (restart_count == restart_last) begin
          restart_issued <= 1'b1;
        end
      end
      if (stage[LATENCY].valid && stage[LATENCY].last) begin
        restart_done_request <= 1'b1;
      end
      if (done_restart) begin
        restart_done_request <= 1'b0;
        restart_active <= 1'b0;
      end
      if (cmd_valid && cmd_op == 2'd1) begin
        restart_pending[cmd_arg] <= 1'b1;
      end

      if (stage[LATENCY].valid && stage[LATENCY].is_r) begin
        inject_pending <= 2'b00;
      end
      if (cmd_valid && cmd_op[1]) begin
        inject_pending[cmd_arg[0]] <= 1'b1;
        inject_double[cmd_arg[0]] <= cmd_op[0];
      end
    end
  end

  // ASSERTIONS
  logic [7:0] pivot_uncontended;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pivot_uncontended[s] = arrive_row_start && arrive_subband == 3'(s) && arrive_fast && arrive_pivot
                             && prefetch_state[s] == PREFETCH_VALID
                             && (active & first_a & first_pivot) == 8'd0
                             && OP_CYCLES == 1;
    end
  end

  // A pivot half decided in cycle n is on the pivot port in cycle n + LATENCY, so issue in the
  // cycle in which beat 0 is in the input register meets the 7-cycle bound at the ports.
  for (genvar s = 0; s < 8; s++) begin : g_pivot_check
    a_pivot_latency: assert property (@(posedge clk) disable iff (!rst_n)
      $past(pivot_uncontended[s], 1) |-> !first_a[s]);
  end

  a_pivot_tag: assert property (@(posedge clk) disable iff (!rst_n)
    $past(pivot_fire) |-> stage[LATENCY].valid && stage[LATENCY].pivot && result_tag == $past(pivot_fire_tag));

  a_row_after_done: assert property (@(posedge clk) disable iff (!rst_n)
    arrive_row_start |-> !active[arrive_subband]);

  a_beat_of_row: assert property (@(posedge clk) disable iff (!rst_n)
    angle_valid && angle_beat != 2'd0
    |-> beat0_valid[arrive_subband] && row_index[arrive_subband] == arrive_row);

  a_angle_mode: assert property (@(posedge clk) disable iff (!rst_n)
    angle_valid |-> angle_beat != 2'd3 && arrive_mode != MODE_RESTART);

  a_fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
    elem_valid |-> fifo_count < 4'(FIFO_DEPTH) || fifo_pop);

  a_forward_free: assert property (@(posedge clk) disable iff (!rst_n)
    stage[LATENCY].valid && stage[LATENCY].forward
    |-> !((first_a[result_subband] || first_b[result_subband]) && first_x[result_subband] == X_DATA));

  a_restart_idle: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_valid && cmd_op == 2'd1 |-> !active[cmd_arg]);

endmodule
