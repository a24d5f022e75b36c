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
  output logic [17:0] late_floor,
  output logic [16:0] reach,
  output logic [17:0] wrap_reach,
  output logic        event_slip
);

  localparam logic [13:0] LAST_WORD  = 14'd9719;
  localparam logic [5:0]  IDLE_LIMIT = 6'd63;
  localparam logic [17:0] FRAME_BYTES = 18'd19440;

  logic        line_valid;
  logic        line_pulse;
  logic [3:0]  line_number;

  logic [13:0] index;
  logic [13:0] index_step;
  logic [13:0] index_next;
  logic [14:0] position_next;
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

  // The window bounds around the position are registered from the next index, so
  // that the descriptor queue compares a start with them and adds nothing.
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

  assign position_next = {index_next, 1'b0};

  always_ff @(posedge clk) begin
    late_floor <= {3'b000, position_next} - {10'd0, cfg_late_margin};
    reach      <= {2'b00, position_next} + {9'd0, cfg_match_range};
    wrap_reach <= {3'b000, position_next} + {10'd0, cfg_match_range} - FRAME_BYTES;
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

      if (idle) begin
        up        <= 1'b0;
        candidate <= 1'b0;
      end else if (realign) begin
        up        <= 1'b1;
        index     <= index_next;
        frame     <= line_number;
        candidate <= 1'b0;
      end else if (line_valid && up) begin
        index <= index_next;
        if (expected) begin
          frame <= frame + 4'd1;
        end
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
