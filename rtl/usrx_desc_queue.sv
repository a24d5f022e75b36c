module usrx_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push_valid,
  output logic        push_ready,
  output logic        push_full,
  output logic        push_spare,
  input  logic [7:0]  push_onu,
  input  logic [11:0] push_alloc,
  input  logic [3:0]  push_frame,
  input  logic [15:0] push_start,
  input  logic        push_from_inputs,
  input  logic [3:0]  input_frame,
  input  logic [15:0] input_start,
  input  logic [3:0]  buffer_frame,
  input  logic [15:0] buffer_start,
  input  logic [15:0] push_length,
  input  logic [4:0]  push_flags,
  input  logic        frame_up,
  input  logic [3:0]  frame_number,
  input  logic [15:0] late_floor,
  input  logic        frame_up_next,
  input  logic [3:0]  frame_number_next,
  input  logic [15:0] late_floor_next,
  input  logic [14:0] reach_next,
  input  logic        wrap_reach_below,
  input  logic [15:0] fit_floor_next,
  input  logic        fit_wrap_below,
  output logic        event_discard,
  output logic [1:0]  event_stale,
  output logic        desc_valid,
  input  logic        desc_take,
  input  logic        desc_idle,
  output logic [15:0] current_length,
  output logic [4:0]  current_flags,
  output logic [7:0]  current_onu,
  input  logic        desc_commit,
  input  logic        desc_drop,
  output logic        out_valid,
  output logic [7:0]  out_onu,
  output logic [11:0] out_alloc,
  output logic [4:0]  out_flags,
  input  logic        out_pop
);

  localparam int WAITING_DEPTH = 8;
  localparam int RING_DEPTH    = 11;

  typedef struct packed {
    logic [3:0]  frame;
    logic [15:0] start;
    logic [7:0]  onu;
    logic [11:0] alloc;
    logic [15:0] length;
    logic [4:0]  flags;
  } waiting_t;

  typedef struct packed {
    logic [7:0]  onu;
    logic [11:0] alloc;
    logic [4:0]  flags;
  } flight_t;

  waiting_t [WAITING_DEPTH-1:0] waiting;
  logic [WAITING_DEPTH-1:0]     waiting_clk;
  logic                         waiting_load;
  logic [2:0]                   waiting_write;
  logic [2:0]                   waiting_read;
  logic [3:0]                   waiting_count;
  logic [2:0]                   read_after [4];
  logic [3:0]                   count_after [2][4];
  logic [1:0]                   any_after;
  logic                         waiting_any;
  logic                         push;
  logic                         take;
  logic                         remove;
  logic [1:0]                   leaving;

  // A bound that is not negative lies below 2**15. The bounds past the
  // frame's end keep their sign and the low bits that their compares need.
  typedef struct packed {
    logic        up;
    logic [3:0]  frame;
    logic [15:0] late_floor;
    logic [14:0] reach;
    logic        wrap_reach_below;
    logic [7:0]  wrap_reach;
    logic [15:0] fit_floor;
    logic        fit_wrap_below;
  } bounds_t;

  // an entry's standing against the port's frame and position
  typedef enum logic [1:0] {
    WAITS,
    STALE,
    MATCHES,
    FITS
  } judgement_t;

  bounds_t                      bounds_next;
  judgement_t                   incoming_judgement;
  judgement_t                   slot_judgement_next [WAITING_DEPTH];
  judgement_t                   ahead_judgement [6];
  logic [5:0]                   ahead_written;
  judgement_t                   next_judgement [3];
  logic [2:0]                   read_next;
  judgement_t                   head_judgement;
  judgement_t                   second_judgement;
  judgement_t                   third_judgement;
  logic                         head_stale;
  logic                         waiting_two;
  logic                         waiting_three;
  logic [1:0]                   choice;
  logic                         choice_valid;
  waiting_t                     chosen;
  logic                         push_discard;

  logic [11:0]                  current_alloc;
  logic                         current_held;

  flight_t [RING_DEPTH-1:0]     ring;
  logic [RING_DEPTH-1:0]        ring_clk;
  logic [3:0]                   ring_write;
  logic [3:0]                   ring_read;
  logic [3:0]                   ring_count;
  logic                         pop;
  logic                         commit;
  logic                         refill;
  logic                         head_load;
  logic                         ring_push;

  function automatic logic [3:0] ring_next(input logic [3:0] index);
    return (index == 4'(RING_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic at_or_above(input logic [15:0] start, input logic [15:0] floor);
    return floor[15] || start[15] || (start[14:0] >= floor[14:0]);
  endfunction

  // An entry matches inside its range, and fits when its burst, at most L
  // bytes late, can have raised a window at this position. A fitting entry
  // also matches.
  function automatic judgement_t judge(input logic [3:0] frame, input logic [15:0] start, input bounds_t bounds);
    logic [3:0]  difference;
    logic        late_ok;
    logic        near;
    logic        wrap_near;
    logic        fits;
    difference = frame - bounds.frame;
    late_ok    = at_or_above(start, bounds.late_floor);
    near       = !start[15] && (start[14:0] <= bounds.reach);
    // The wrapped bounds are at most 253 and 15 when not negative, so their
    // compares need only the low bits of the start.
    wrap_near  = !bounds.wrap_reach_below && (start[15:8] == 8'd0) && (start[7:0] <= bounds.wrap_reach);
    fits       = ((difference == 4'd0) && near && at_or_above(start, bounds.fit_floor))
                 || ((difference == 4'd1) && wrap_near
                     && (bounds.fit_wrap_below || (start[15:4] != 12'd0) || (start[3:0] >= bounds.fit_floor[3:0])));
    if (!bounds.up || difference[3] || ((difference == 4'd0) && !late_ok)) begin
      return STALE;
    end else if (fits) begin
      return FITS;
    end else if (((difference == 4'd0) && late_ok && near) || ((difference == 4'd1) && wrap_near)) begin
      return MATCHES;
    end
    return WAITS;
  endfunction

  // The head and the two entries after it are judged a cycle ahead, with the
  // bounds of the next cycle and the entries they will hold then, so that the
  // choice starts from registers.
  //
  // Past the frame's end the reach less 19,440 keeps the reach's low four
  // bits and adds 1 to the next four, since 19,440 is 0xf0 modulo 256. The fit
  // floor keeps its low four bits.
  assign bounds_next = {frame_up_next, frame_number_next, late_floor_next, reach_next, wrap_reach_below,
                        reach_next[7:4] + 4'd1, reach_next[3:0], fit_floor_next, fit_wrap_below};

  always_comb begin
    for (int slot = 0; slot < WAITING_DEPTH; slot++) begin
      slot_judgement_next[slot] = judge(waiting[slot].frame, waiting[slot].start, bounds_next);
    end
  end

  // The read pointer selects the six slots from the head first, and the
  // number of leaving entries, which comes from the choice, selects next. The
  // judgement of the intake's entry, which comes late from the inputs, takes
  // the place of the slot it writes last.
  assign incoming_judgement = judgement_t'(push_from_inputs ? judge(input_frame, input_start, bounds_next)
                                                           : judge(buffer_frame, buffer_start, bounds_next));

  always_comb begin
    for (int offset = 0; offset < 6; offset++) begin
      logic [2:0] slot;
      slot                    = clear ? 3'(offset) : waiting_read + 3'(offset);
      ahead_judgement[offset] = slot_judgement_next[slot];
      ahead_written[offset]   = waiting_load && (waiting_write == slot);
    end
    for (int position = 0; position < 3; position++) begin
      logic [2:0] offset;
      offset                   = clear ? 3'(position) : 3'(leaving) + 3'(position);
      next_judgement[position] = judgement_t'(ahead_written[offset] ? incoming_judgement : ahead_judgement[offset]);
    end
  end

  assign read_next = clear ? 3'd0 : read_after[leaving];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_judgement   <= WAITS;
      second_judgement <= WAITS;
      third_judgement  <= WAITS;
    end else begin
      head_judgement   <= next_judgement[0];
      second_judgement <= next_judgement[1];
      third_judgement  <= next_judgement[2];
    end
  end

  assign head_stale       = head_judgement == STALE;
  assign waiting_two      = waiting_count > 4'd1;
  assign waiting_three    = waiting_count > 4'd2;

  // A window takes the first of the three that fits, or else the first that
  // matches. The entries ahead of the one taken had no burst.
  always_comb begin
    choice       = 2'd0;
    choice_valid = 1'b1;
    if (head_judgement == FITS) begin
      choice = 2'd0;
    end else if (waiting_two && (second_judgement == FITS)) begin
      choice = 2'd1;
    end else if (waiting_three && (third_judgement == FITS)) begin
      choice = 2'd2;
    end else if (head_judgement == MATCHES) begin
      choice = 2'd0;
    end else if (waiting_two && (second_judgement == MATCHES)) begin
      choice = 2'd1;
    end else begin
      choice_valid = 1'b0;
    end
  end

  assign chosen = waiting[waiting_read + 3'(choice)];

  // intake
  // The intake's entry is the inputs or the buffer. Each is judged apart and
  // the source selects last, since the inputs arrive late in the cycle.
  function automatic logic stale_at_intake(input logic [3:0] frame, input logic [15:0] start,
                                           input logic up, input logic [3:0] number, input logic [15:0] floor);
    logic [3:0] difference;
    difference = frame - number;
    return !up || difference[3] || ((difference == 4'd0) && !at_or_above(start, floor));
  endfunction

  assign push_discard = push_from_inputs ? stale_at_intake(input_frame, input_start, frame_up, frame_number, late_floor)
                                         : stale_at_intake(buffer_frame, buffer_start, frame_up, frame_number, late_floor);

  // waiting list
  // a stale descriptor is taken at once and discarded, even into a full list
  assign push_ready    = ~waiting_count[3] | push_discard;
  assign push_full     = waiting_count[3];
  assign push_spare    = ~waiting_count[3] & (waiting_count[2:0] != 3'd7);
  assign push          = push_valid && push_ready && !push_discard;
  assign desc_valid    = waiting_any && choice_valid;
  assign take          = desc_take && desc_valid;
  assign remove        = waiting_any && head_stale;
  assign event_discard = push_valid && push_discard;
  assign event_stale   = take ? choice : 2'(remove);

  // Skipped entries and the taken one leave together. The pointer and count
  // after each number of leaving entries are formed ahead of the choice.
  assign leaving = take ? choice + 2'd1 : 2'(remove);

  // The intake's push comes late from the inputs, so it selects last.
  always_comb begin
    for (int count = 0; count < 4; count++) begin
      read_after[count]     = waiting_read + 3'(count);
      count_after[0][count] = waiting_count - 4'(count);
      count_after[1][count] = waiting_count + 4'd1 - 4'(count);
    end
    for (int pushed = 0; pushed < 2; pushed++) begin
      any_after[pushed] = count_after[pushed][leaving] != 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_write <= '0;
      waiting_read  <= '0;
      waiting_count <= '0;
      waiting_any   <= 1'b0;
    end else if (clear) begin
      waiting_write <= '0;
      waiting_read  <= '0;
      waiting_count <= '0;
      waiting_any   <= 1'b0;
    end else begin
      waiting_write <= waiting_write + 3'(push);
      waiting_read  <= read_next;
      waiting_count <= push ? count_after[1][leaving] : count_after[0][leaving];
      waiting_any   <= push ? any_after[1] : any_after[0];
    end
  end

  // the free slot is written ahead of the judgement, which then only decides
  // whether the write pointer moves on
  assign waiting_load = push_valid & ~waiting_count[3];

  for (genvar slot = 0; slot < WAITING_DEPTH; slot++) begin : g_waiting
    usrx_clock_gate u_waiting_gate (
      .clk         (clk),
      .enable      (waiting_load & (waiting_write == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (waiting_clk[slot])
    );

    waiting_t entry;

    always_ff @(posedge waiting_clk[slot]) begin
      entry <= {push_frame, push_start, push_onu, push_alloc, push_length, push_flags};
    end

    assign waiting[slot] = entry;
  end

  // current descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_held <= 1'b0;
    end else if (clear) begin
      current_held <= 1'b0;
    end else if (take) begin
      current_held <= 1'b1;
    end else if (desc_commit || desc_drop) begin
      current_held <= 1'b0;
    end
  end

  // The aligner leaves its idle state only with the window high, at the
  // window's rise or at the end of a burst during which the next window rose.
  // Loading the candidate in every idle cycle holds the one taken then, and
  // keeps the match off the load enables.
  always_ff @(posedge clk) begin
    if (desc_idle) begin
      current_onu    <= chosen.onu;
      current_alloc  <= chosen.alloc;
      current_length <= chosen.length;
      current_flags  <= chosen.flags;
    end
  end

  // in-flight list, head register and ring
  // a commit into a full list is lost, since window pairing cannot stall
  assign pop       = out_pop && out_valid;
  assign commit    = desc_commit && current_held && !(out_valid && (ring_count == 4'(RING_DEPTH)) && !pop);
  assign refill    = pop && (ring_count != 4'd0);
  assign head_load = commit && (!out_valid || (pop && (ring_count == 4'd0)));
  assign ring_push = commit && !head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read  <= '0;
      ring_count <= '0;
      out_valid  <= 1'b0;
    end else if (clear) begin
      ring_write <= '0;
      ring_read  <= '0;
      ring_count <= '0;
      out_valid  <= 1'b0;
    end else begin
      if (ring_push) begin
        ring_write <= ring_next(ring_write);
      end
      if (refill) begin
        ring_read <= ring_next(ring_read);
      end
      ring_count <= ring_count + 4'(ring_push) - 4'(refill);
      if (refill || head_load) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : g_ring
    usrx_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_push & (ring_write == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[slot])
    );

    flight_t entry;

    always_ff @(posedge ring_clk[slot]) begin
      entry <= {current_onu, current_alloc, current_flags};
    end

    assign ring[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      out_onu   <= ring[ring_read].onu;
      out_alloc <= ring[ring_read].alloc;
      out_flags <= ring[ring_read].flags;
    end else if (head_load) begin
      out_onu   <= current_onu;
      out_alloc <= current_alloc;
      out_flags <= current_flags;
    end
  end

endmodule
