module usrx_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phy_valid,
  input  logic        phy_frame,
  input  logic [3:0]  phy_frame_number,
  input  logic [7:0]  cfg_match_range,
  input  logic [7:0]  cfg_late_margin,
  output logic        up,
  output logic [3:0]  frame,
  output logic [15:0] late_floor,
  output logic        up_next,
  output logic [3:0]  frame_next,
  output logic [15:0] late_floor_next,
  output logic [14:0] reach_next,
  output logic        wrap_reach_below,
  output logic [15:0] fit_floor_next,
  output logic        fit_wrap_below,
  output logic        event_slip
);

  localparam logic [13:0] LAST_WORD  = 14'd9719;
  localparam logic [5:0]  IDLE_LIMIT = 6'd63;
  localparam logic [17:0] FRAME_BYTES = 18'd19440;
  // the latest window of a burst on time lies 17 bytes ahead of its start
  localparam logic [15:0] ON_TIME_LEAD = 16'd17;

  logic        line_valid;
  logic        line_pulse;
  logic [3:0]  line_number;

  logic [13:0] index;
  logic [13:0] index_step;
  logic [13:0] index_next;
  logic        expected;
  logic        candidate;
  logic [13:0] candidate_mark;
  logic        candidate_due;
  logic        realign;
  logic [5:0]  idle_count;
  logic        idle;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_pulse <= 1'b0;
    end else begin
      line_valid <= phy_valid;
      line_pulse <= phy_frame & phy_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_number <= phy_frame_number;
  end

  // word count and frame number
  // The candidate keeps the index held before its pulse instead of a count of
  // its own, since the index comes back to that value exactly one frame later.
  assign expected      = index == LAST_WORD;
  assign index_step    = expected ? 14'd0 : index + 14'd1;
  assign candidate_due = candidate && (index == candidate_mark);
  assign realign       = line_pulse && (!up || expected || candidate_due);
  assign idle          = !line_valid && (idle_count == IDLE_LIMIT);
  assign event_slip    = line_pulse && up && !expected;

  // next index
  always_comb begin
    if (idle) begin
      index_next = index;
    end else if (realign) begin
      index_next = 14'd0;
    end else if (line_valid && up) begin
      index_next = index_step;
    end else begin
      index_next = index;
    end
  end

  // The bounds of the next cycle go to the descriptor queue, which judges its
  // entries a cycle ahead. They are formed for the held, the stepped and the
  // first position beside each other and selected last, since the selection
  // waits for the frame pulse and the valid flag. The stepped bounds add 2 to
  // the held ones, so that synthesis does not share one adder behind a
  // multiplexer. A bound that is not negative lies below 2**15, so each is
  // held in 15 bits and a sign.
  //
  // The bounds past the frame's end are the reach and the fit floor less
  // 19,440. Since 19,440 is a multiple of 16, their low bits follow from the
  // bounds themselves, and only whether each lies below 19,440 is formed here.
  always_comb begin
    logic [15:0] fit_offset;
    logic [15:0] fit_hold;
    logic [15:0] late_hold;
    logic [14:0] reach_hold;
    logic        first;
    logic        step;
    // The fit bound adds an offset of the configuration alone to the
    // position, so that it is one adder from registers.
    fit_offset = ON_TIME_LEAD - {8'd0, cfg_late_margin};
    fit_hold   = {1'b0, index, 1'b0} + fit_offset;
    late_hold  = {1'b0, index, 1'b0} - {8'd0, cfg_late_margin};
    reach_hold = {index, 1'b0} + {7'd0, cfg_match_range};
    first      = !idle && (realign || (line_valid && up && expected));
    step       = !idle && !realign && line_valid && up && !expected;
    if (first) begin
      late_floor_next  = 16'd0 - {8'd0, cfg_late_margin};
      reach_next       = {7'd0, cfg_match_range};
      wrap_reach_below = 1'b1;
      fit_floor_next   = fit_offset;
      fit_wrap_below   = 1'b1;
    end else if (step) begin
      late_floor_next  = late_hold + 16'd2;
      reach_next       = reach_hold + 15'd2;
      wrap_reach_below = reach_hold < (FRAME_BYTES[14:0] - 15'd2);
      fit_floor_next   = fit_hold + 16'd2;
      fit_wrap_below   = $signed(fit_hold) < $signed(FRAME_BYTES[15:0] - 16'd2);
    end else begin
      late_floor_next  = late_hold;
      reach_next       = reach_hold;
      wrap_reach_below = reach_hold < FRAME_BYTES[14:0];
      fit_floor_next   = fit_hold;
      fit_wrap_below   = $signed(fit_hold) < $signed(FRAME_BYTES[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    late_floor <= late_floor_next;
  end

  // port state of the next cycle
  always_comb begin
    up_next    = up;
    frame_next = frame;
    if (idle) begin
      up_next = 1'b0;
    end else if (realign) begin
      up_next    = 1'b1;
      frame_next = line_number;
    end else if (line_valid && up && expected) begin
      frame_next = frame + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up         <= 1'b0;
      index      <= 14'd0;
      frame      <= 4'd0;
      candidate  <= 1'b0;
      idle_count <= 6'd0;
    end else begin
      if (line_valid) begin
        idle_count <= 6'd0;
      end else if (!idle) begin
        idle_count <= idle_count + 6'd1;
      end

      up    <= up_next;
      frame <= frame_next;
      if (idle) begin
        candidate <= 1'b0;
      end else if (realign) begin
        index     <= index_next;
        candidate <= 1'b0;
      end else if (line_valid && up) begin
        index <= index_next;
        if (line_pulse) begin
          candidate <= 1'b1;
        end else if (candidate_due) begin
          candidate <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_slip && !candidate_due) begin
      candidate_mark <= index;
    end
  end

endmodule
