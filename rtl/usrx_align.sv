module usrx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_window,
  input  logic        ready,
  input  logic [23:0] cfg_delimiter,
  input  logic [2:0]  cfg_threshold,
  input  logic        desc_valid,
  output logic        desc_take,
  output logic        desc_idle,
  input  logic [15:0] current_length,
  input  logic [4:0]  current_flags,
  input  logic [7:0]  current_onu,
  output logic        desc_commit,
  output logic        desc_drop,
  output logic [1:0]  a_valid,
  output logic [15:0] a_data,
  output logic [1:0]  a_burst_first,
  output logic [1:0]  a_burst_last,
  output logic [1:0]  a_cw_first,
  output logic [1:0]  a_cw_last,
  output logic [1:0]  a_parity,
  output logic [1:0]  a_cw_data_last,
  output logic [1:0]  a_burst_data_last,
  output logic        bip_valid,
  output logic [7:0]  bip_onu,
  output logic [7:0]  bip_received,
  output logic [7:0]  bip_computed,
  output logic        event_no_descriptor,
  output logic        event_no_burst
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    BURST,
    WAIT_LOW
  } state_t;

  function automatic logic within_threshold(input logic [23:0] difference, input logic [2:0] limit);
    logic [7:0][1:0] triple;
    logic [3:0][2:0] sextet;
    logic [1:0][3:0] half;
    logic [4:0]      distance;
    for (int group = 0; group < 8; group++) begin
      triple[group] = 2'(difference[3*group]) + 2'(difference[3*group+1]) + 2'(difference[3*group+2]);
    end
    for (int group = 0; group < 4; group++) begin
      sextet[group] = 3'(triple[2*group]) + 3'(triple[2*group+1]);
    end
    for (int group = 0; group < 2; group++) begin
      half[group] = 4'(sextet[2*group]) + 4'(sextet[2*group+1]);
    end
    distance = 5'(half[0]) + 5'(half[1]);
    return distance <= 5'(limit);
  endfunction

  function automatic logic [7:0] capped(input logic [15:0] count);
    return (count[15:8] != 8'd0) ? 8'd255 : count[7:0];
  endfunction

  // Synthesis keeps this encoding, so that the final netlist holds the RTL's state bits.
  (* fsm_encoding = "none" *) state_t state;
  state_t      state_next;

  logic        line_valid;
  logic        line_window;
  logic [15:0] line_data;
  logic [15:0] history_last;
  logic [6:0]  history_before;

  logic [23:0] delimiter;
  logic [2:0]  threshold;

  logic [38:0] search_bits;
  logic [15:0] search_hit;
  logic        search_word;
  logic        search_lost;

  logic [15:0] match;
  logic        word_valid;
  logic [15:0] word_data;
  logic [6:0]  word_residue;

  logic        lock;
  logic [3:0]  lock_position;
  logic        lock_byte;
  logic [2:0]  shift;
  logic [15:0] aligned;

  logic [15:0] bytes_after;
  logic [7:0]  codeword_left;
  logic        codeword_tail;
  logic        codeword_start;
  logic        burst_first_next;
  logic        fec;
  logic [2:0]  bit_shift;
  logic        window_fell;

  logic [15:0] step1_after;
  logic        step1_new;
  logic [7:0]  step1_left;
  logic        step1_tail;
  logic [15:0] step2_after;
  logic        step2_new;
  logic [7:0]  step2_left;
  logic        step2_tail;

  logic        burst_word;
  logic        word_active;
  logic        burst_end;
  logic        window_low_seen;
  logic [1:0]  lane_valid;
  logic [1:0]  lane_burst_last;
  logic [1:0]  lane_cw_first;
  logic [1:0]  lane_cw_last;
  logic [1:0]  lane_parity;
  logic [1:0]  lane_cw_data_last;
  logic [1:0]  lane_burst_data_last;

  logic [7:0]  bip_lane0;
  logic [7:0]  bip_lane1;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid  <= 1'b0;
      line_window <= 1'b0;
    end else if (clear) begin
      line_valid  <= 1'b0;
      line_window <= 1'b0;
    end else begin
      line_valid  <= phy_valid;
      line_window <= phy_window;
    end
  end

  always_ff @(posedge clk) begin
    line_data <= phy_data;
    if (line_valid) begin
      history_last   <= line_data;
      history_before <= history_last[6:0];
    end
  end

  // window rise and configuration sample
  assign desc_take = (state == IDLE) && line_window && ready && desc_valid;
  assign desc_idle = state == IDLE;

  // sampled while idle, so the value of the last idle cycle is held
  always_ff @(posedge clk) begin
    if (desc_idle) begin
      delimiter <= cfg_delimiter;
      threshold <= cfg_threshold;
    end
  end

  // hamming search
  // the word registered with the rising window is not searched, since the
  // descriptor and configuration are sampled in that cycle and the window
  // rises 96 bits ahead of the delimiter end
  assign search_bits = {history_before, history_last, line_data};
  assign search_word = (state == SEARCH) && line_valid && line_window;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      search_hit[position] = within_threshold(search_bits[38-position -: 24] ^ delimiter, threshold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match      <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      match      <= '0;
      word_valid <= 1'b0;
    end else begin
      match      <= search_word ? search_hit : '0;
      word_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data    <= line_data;
    word_residue <= history_last[6:0];
  end

  // earliest end position
  assign lock = (state == SEARCH) && (match != '0);

  always_comb begin
    lock_position = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (match[position]) begin
        lock_position = 4'(position);
      end
    end
  end

  assign lock_byte = ~lock_position[3];
  assign shift     = lock ? ~lock_position[2:0] : bit_shift;
  assign aligned   = 16'({word_residue, word_data} >> shift);

  // byte framing
  // the descriptor loads as a virtual byte ahead of the burst, which the lock
  // word carries in lane 0 with the burst's first byte in lane 1
  assign step1_after = bytes_after - 16'd1;
  assign step1_new   = codeword_left == 8'd1;
  assign step1_left  = step1_new ? capped(bytes_after) : codeword_left - 8'd1;
  assign step1_tail  = step1_new ? (bytes_after <= 16'd16) : codeword_tail;

  assign step2_after = bytes_after - 16'd2;
  assign step2_new   = step1_left == 8'd1;
  assign step2_left  = step2_new ? capped(step1_after) : step1_left - 8'd1;
  assign step2_tail  = step2_new ? (step1_after <= 16'd16) : step1_tail;

  assign burst_word    = (state == BURST) && word_valid;
  assign word_active   = lock || burst_word;
  assign lane_valid[0] = burst_word;
  assign lane_valid[1] = (lock ? lock_byte : burst_word) && (bytes_after != 16'd0);
  assign burst_end     = word_active && (lane_valid[1] ? (bytes_after == 16'd1) : (bytes_after == 16'd0));

  // lane marks
  // a last codeword of 1 to 16 bytes goes out as parity without codeword
  // marks, and the burst's last data byte is then the previous codeword's last
  assign lane_burst_last[0]   = bytes_after == 16'd0;
  assign lane_burst_last[1]   = bytes_after == 16'd1;
  assign lane_cw_first[0]     = fec && codeword_start && !codeword_tail;
  assign lane_cw_first[1]     = fec && step1_new && !step1_tail;
  assign lane_cw_last[0]      = fec && (codeword_left == 8'd1) && !codeword_tail;
  assign lane_cw_last[1]      = fec && (step1_left == 8'd1) && !step1_tail;
  assign lane_parity[0]       = fec && (codeword_left <= 8'd16);
  assign lane_parity[1]       = fec && (step1_left <= 8'd16);
  assign lane_cw_data_last[0] = fec && (codeword_left == 8'd17);
  assign lane_cw_data_last[1] = fec && (step1_left == 8'd17);

  assign lane_burst_data_last[0] = fec ? (lane_cw_data_last[0] && (bytes_after <= 16'd32)) : lane_burst_last[0];
  assign lane_burst_data_last[1] = fec ? (lane_cw_data_last[1] && (step1_after <= 16'd32)) : lane_burst_last[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_after      <= '0;
      codeword_left    <= '0;
      codeword_tail    <= 1'b0;
      codeword_start   <= 1'b0;
      burst_first_next <= 1'b0;
      fec              <= 1'b0;
      bit_shift        <= '0;
    end else if (clear) begin
      bytes_after      <= '0;
      codeword_left    <= '0;
      codeword_tail    <= 1'b0;
      codeword_start   <= 1'b0;
      burst_first_next <= 1'b0;
      fec              <= 1'b0;
      bit_shift        <= '0;
    end else if ((state == SEARCH) && !lock) begin
      bytes_after      <= current_length;
      codeword_left    <= 8'd1;
      codeword_tail    <= 1'b0;
      codeword_start   <= 1'b0;
      burst_first_next <= 1'b0;
      fec              <= current_flags[2] && (current_length >= 16'd17);
    end else if (lane_valid[1]) begin
      bytes_after      <= step2_after;
      codeword_left    <= step2_left;
      codeword_tail    <= step2_tail;
      codeword_start   <= step2_new;
      burst_first_next <= 1'b0;
      if (lock) begin
        bit_shift <= shift;
      end
    end else if (word_active) begin
      bytes_after      <= step1_after;
      codeword_left    <= step1_left;
      codeword_tail    <= step1_tail;
      codeword_start   <= step1_new;
      burst_first_next <= lock;
      if (lock) begin
        bit_shift <= shift;
      end
    end
  end

  // window state
  assign window_low_seen = ((state == BURST) && window_fell) || !line_window;
  assign search_lost     = (state == SEARCH) && !lock && !line_window;

  // the casts keep a conditional of two states typed as state_t, which Icarus requires
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (line_window) begin
          state_next = state_t'(desc_take ? SEARCH : WAIT_LOW);
        end
      end
      SEARCH: begin
        if (lock) begin
          state_next = BURST;
        end else if (!line_window) begin
          state_next = IDLE;
        end
      end
      WAIT_LOW: begin
        if (!line_window) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase
    if (burst_end) begin
      state_next = state_t'(window_low_seen ? IDLE : WAIT_LOW);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      window_fell         <= 1'b0;
      desc_commit         <= 1'b0;
      desc_drop           <= 1'b0;
      event_no_descriptor <= 1'b0;
      event_no_burst      <= 1'b0;
    end else if (clear) begin
      state               <= IDLE;
      window_fell         <= 1'b0;
      desc_commit         <= 1'b0;
      desc_drop           <= 1'b0;
      event_no_descriptor <= 1'b0;
      event_no_burst      <= 1'b0;
    end else begin
      state               <= state_next;
      window_fell         <= window_low_seen;
      desc_commit         <= lock && (bytes_after != 16'd0);
      desc_drop           <= (lock && (bytes_after == 16'd0)) || search_lost;
      event_no_descriptor <= (state == IDLE) && line_window && ready && !desc_valid;
      event_no_burst      <= search_lost;
    end
  end

  // aligned output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid           <= '0;
      a_burst_first     <= '0;
      a_burst_last      <= '0;
      a_cw_first        <= '0;
      a_cw_last         <= '0;
      a_parity          <= '0;
      a_cw_data_last    <= '0;
      a_burst_data_last <= '0;
    end else if (clear) begin
      a_valid           <= '0;
      a_burst_first     <= '0;
      a_burst_last      <= '0;
      a_cw_first        <= '0;
      a_cw_last         <= '0;
      a_parity          <= '0;
      a_cw_data_last    <= '0;
      a_burst_data_last <= '0;
    end else begin
      a_valid           <= lane_valid;
      a_burst_first     <= {lock, burst_first_next} & lane_valid;
      a_burst_last      <= lane_burst_last & lane_valid;
      a_cw_first        <= lane_cw_first & lane_valid;
      a_cw_last         <= lane_cw_last & lane_valid;
      a_parity          <= lane_parity & lane_valid;
      a_cw_data_last    <= lane_cw_data_last & lane_valid;
      a_burst_data_last <= lane_burst_data_last & lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_active) begin
      a_data <= {aligned[7:0], aligned[15:8]};
    end
  end

  // bip-8
  assign bip_lane0 = (a_valid[0] && !a_burst_first[0]) ? a_data[7:0] : 8'd0;
  assign bip_lane1 = (a_valid[1] && !a_burst_first[1]) ? a_data[15:8] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bip_valid <= 1'b0;
    end else if (clear) begin
      bip_valid <= 1'b0;
    end else begin
      bip_valid <= a_burst_last != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (lock) begin
      bip_onu <= current_onu;
    end
    if (a_burst_first[0]) begin
      bip_received <= a_data[7:0];
    end else if (a_burst_first[1]) begin
      bip_received <= a_data[15:8];
    end
    bip_computed <= ((a_burst_first != 2'b00) ? 8'd0 : bip_computed) ^ bip_lane0 ^ bip_lane1;
  end

endmodule
