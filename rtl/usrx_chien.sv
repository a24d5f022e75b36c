module usrx_chien
  import usrx_gf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          scan_en,
  input  logic [1:0]    x_valid,
  input  logic [15:0]   x_data,
  input  logic [1:0]    x_burst_first,
  input  logic [1:0]    x_cw_first,
  input  logic [1:0]    x_parity,
  input  logic [1:0]    x_cw_data_last,
  input  logic [1:0]    x_burst_data_last,
  input  logic          kes_start,
  input  logic [7:0]    kes_length,
  input  logic          kes_done,
  input  logic [71:0]   kes_lambda,
  input  logic [63:0]   kes_omega,
  input  logic [4:0]    kes_degree,
  input  logic          kes_fail,
  input  logic          kes_zero,
  output logic [1:0]    y_valid,
  output logic [15:0]   y_data,
  output logic [1:0]    y_burst_first,
  output logic [1:0]    y_burst_data_last,
  output logic [1:0]    y_error,
  output logic          cw_stats_valid,
  output logic [3:0]    cw_corrected,
  output logic          cw_uncorrectable
);

  // Terms 0 to 7 hold lambda_1..8 x^i and terms 8 to 15 hold omega_0..7 x^(i+16)
  // for the first codeword byte of the word in stage 4, so the omega sum is
  // already x^16 Omega(x).
  localparam int SEARCH_STAGE = 4;
  localparam int LAST_STAGE   = 6;

  function automatic int term_exponent(input int q);
    return q < 8 ? q + 1 : q + 8;
  endfunction

  logic          search_clk;
  logic          search_enable;
  logic          searching;
  logic          pending;
  logic          loading;
  logic [3:0]    load_turn;
  logic [15:0]   start_values;
  logic [4:0]    parity_roots;

  logic          fec_burst;
  logic          fec_middle;
  logic [1:0]    x_in_cw;

  logic [15:0]   stage_data [1:LAST_STAGE];
  logic [1:0]    stage_valid [1:LAST_STAGE];
  logic [1:0]    stage_burst_first [1:LAST_STAGE];
  logic [1:0]    stage_burst_data_last [1:LAST_STAGE];
  logic [1:0]    stage_data_last [1:LAST_STAGE];
  logic [1:0]    stage_in_cw [1:SEARCH_STAGE];
  logic [1:0]    stage_first [1:SEARCH_STAGE + 1];

  logic [15:0][7:0] term;
  logic [7:0]    term_next1 [16];
  logic [7:0]    term_next2 [16];
  logic [7:0]    start_term [16];
  logic          lane1_follows;
  logic [1:0]    search_steps;
  logic [7:0]    point_odd [2];
  logic [7:0]    point_even [2];
  logic [7:0]    point_omega [2];
  logic [1:0]    point_root;
  logic [7:0]    lane_odd [2];
  logic [7:0]    lane_omega [2];
  logic [1:0]    lane_root;

  logic [7:0]    odd_sum [2];
  logic [7:0]    omega_sum [2];
  logic [1:0]    root_flag;
  logic [7:0]    odd_inverse [2];
  logic [7:0]    denominator [2];
  logic [7:0]    numerator [2];
  logic [7:0]    borrowed_multiplicand [2];
  logic [7:0]    borrowed_multiplier [2];
  logic [7:0]    forney_multiplicand [2];
  logic [7:0]    forney_multiplier [2];
  logic [1:0]    correct_flag;
  logic [3:0]    data_roots;
  logic [4:0]    data_roots_next;
  logic [7:0]    error_value [2];

  logic          word_last;
  logic [4:0]    total_roots;
  logic          uncorrectable;

  // search clock
  assign search_enable = pending | searching;

  usrx_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  usrx_chien_start u_start (
    .clk                   (clk),
    .search_clk            (search_clk),
    .rst_n                 (rst_n),
    .clear                 (clear),
    .kes_start             (kes_start),
    .kes_length            (kes_length),
    .coefficients          ({kes_omega, kes_lambda[71:8]}),
    .pending               (pending),
    .loading               (loading),
    .load_turn             (load_turn),
    .start_values          (start_values),
    .borrowed_multiplicand (borrowed_multiplicand),
    .borrowed_multiplier   (borrowed_multiplier)
  );

  usrx_chien_parity u_parity (
    .clk        (clk),
    .search_clk (search_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .load       (kes_done),
    .lambda     (kes_lambda),
    .root_count (parity_roots)
  );

  // codeword membership
  assign x_in_cw[0] = x_valid[0] & (x_cw_first[0] | (fec_burst & ~x_burst_first[0]));
  assign fec_middle = x_valid[0] ? x_in_cw[0] : fec_burst;
  assign x_in_cw[1] = x_valid[1] & (x_cw_first[1] | (fec_middle & ~x_burst_first[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_burst <= 1'b0;
      searching <= 1'b0;
    end else if (clear) begin
      fec_burst <= 1'b0;
      searching <= 1'b0;
    end else begin
      fec_burst <= x_valid[1] ? x_in_cw[1] : fec_middle;
      // a codeword with kes_zero or kes_fail needs no search
      if (kes_done) begin
        searching <= ~kes_zero & ~kes_fail;
      end else if (|stage_data_last[SEARCH_STAGE + 1]) begin
        searching <= 1'b0;
      end
    end
  end

  // byte pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage_valid[s]           <= 2'b00;
        stage_burst_first[s]     <= 2'b00;
        stage_burst_data_last[s] <= 2'b00;
        stage_data_last[s]       <= 2'b00;
      end
      for (int s = 1; s <= SEARCH_STAGE; s++) begin
        stage_in_cw[s] <= 2'b00;
      end
      for (int s = 1; s <= SEARCH_STAGE + 1; s++) begin
        stage_first[s] <= 2'b00;
      end
    end else if (clear) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage_valid[s]           <= 2'b00;
        stage_burst_first[s]     <= 2'b00;
        stage_burst_data_last[s] <= 2'b00;
        stage_data_last[s]       <= 2'b00;
      end
      for (int s = 1; s <= SEARCH_STAGE; s++) begin
        stage_in_cw[s] <= 2'b00;
      end
      for (int s = 1; s <= SEARCH_STAGE + 1; s++) begin
        stage_first[s] <= 2'b00;
      end
    end else begin
      stage_valid[1]           <= x_valid & ~x_parity;
      stage_burst_first[1]     <= x_burst_first;
      stage_burst_data_last[1] <= x_burst_data_last;
      stage_data_last[1]       <= x_cw_data_last;
      stage_in_cw[1]           <= x_in_cw;
      stage_first[1]           <= x_cw_first;
      for (int s = 2; s <= LAST_STAGE; s++) begin
        stage_valid[s]           <= stage_valid[s - 1];
        stage_burst_first[s]     <= stage_burst_first[s - 1];
        stage_burst_data_last[s] <= stage_burst_data_last[s - 1];
        stage_data_last[s]       <= stage_data_last[s - 1];
      end
      for (int s = 2; s <= SEARCH_STAGE; s++) begin
        stage_in_cw[s] <= stage_in_cw[s - 1];
      end
      for (int s = 2; s <= SEARCH_STAGE + 1; s++) begin
        stage_first[s] <= stage_first[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data[1] <= x_data;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      stage_data[s] <= stage_data[s - 1];
    end
  end

  // Lane 1 follows lane 0 unless lane 0 is idle or ends the previous codeword.
  // The terms stand still while the start values are loaded, which is only ever
  // over parity bytes of the previous codeword.
  assign lane1_follows = stage_in_cw[SEARCH_STAGE][0] & ~stage_first[SEARCH_STAGE][1];
  assign search_steps  = loading ? 2'd0 : 2'(stage_in_cw[SEARCH_STAGE][1]) + 2'(lane1_follows);

  for (genvar q = 0; q < 16; q++) begin : g_term
    localparam logic [7:0] STEP        = gf_alpha_power(term_exponent(q));
    localparam logic [7:0] DOUBLE_STEP = gf_alpha_power(2 * term_exponent(q));

    assign term_next1[q] = gf_multiply(term[q], STEP);
    assign term_next2[q] = gf_multiply(term[q], DOUBLE_STEP);

    if (q < 8) begin : g_own
      assign start_term[q] = start_values[8 * (q / 4) +: 8];
    end else begin : g_borrowed
      assign start_term[q] = error_value[q / 4 - 2];
    end

    always_ff @(posedge search_clk) begin
      if (load_turn[q % 4]) begin
        term[q] <= start_term[q];
      end else if (search_steps == 2'd1) begin
        term[q] <= term_next1[q];
      end else if (search_steps == 2'd2) begin
        term[q] <= term_next2[q];
      end
    end
  end

  // sums at the term position and the one after
  always_comb begin
    point_odd[0]   = 8'd0;
    point_even[0]  = kes_lambda[7:0];
    point_omega[0] = 8'd0;
    point_odd[1]   = 8'd0;
    point_even[1]  = kes_lambda[7:0];
    point_omega[1] = 8'd0;
    for (int q = 0; q < 8; q += 2) begin
      point_odd[0]  = point_odd[0] ^ term[q];
      point_even[0] = point_even[0] ^ term[q + 1];
      point_odd[1]  = point_odd[1] ^ term_next1[q];
      point_even[1] = point_even[1] ^ term_next1[q + 1];
    end
    for (int q = 8; q < 16; q++) begin
      point_omega[0] = point_omega[0] ^ term[q];
      point_omega[1] = point_omega[1] ^ term_next1[q];
    end
    for (int k = 0; k < 2; k++) begin
      point_root[k] = point_odd[k] == point_even[k];
    end
  end

  assign lane_odd[0]   = point_odd[0];
  assign lane_omega[0] = point_omega[0];
  assign lane_root[0]  = point_root[0];
  assign lane_odd[1]   = lane1_follows ? point_odd[1] : point_odd[0];
  assign lane_omega[1] = lane1_follows ? point_omega[1] : point_omega[0];
  assign lane_root[1]  = lane1_follows ? point_root[1] : point_root[0];

  // forney stages
  always_ff @(posedge search_clk) begin
    for (int l = 0; l < 2; l++) begin
      odd_sum[l]     <= lane_odd[l];
      omega_sum[l]   <= lane_omega[l];
      denominator[l] <= odd_inverse[l];
      numerator[l]   <= omega_sum[l];
    end
  end

  // While the start values are loaded, stage 6 holds only parity bytes of the
  // previous codeword, so its two Forney multipliers make the omega products.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    usrx_gf_inverse u_inverse (
      .value   (odd_sum[l]),
      .inverse (odd_inverse[l])
    );

    assign forney_multiplicand[l] = loading ? borrowed_multiplicand[l] : numerator[l];
    assign forney_multiplier[l]   = loading ? borrowed_multiplier[l] : denominator[l];
    assign error_value[l]         = gf_multiply(forney_multiplicand[l], forney_multiplier[l]);
  end

  // data root count
  assign data_roots_next = (|stage_first[SEARCH_STAGE + 1] ? 5'd0 : 5'(data_roots)) + 5'(root_flag[0]) + 5'(root_flag[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_flag    <= 2'b00;
      correct_flag <= 2'b00;
      data_roots   <= 4'd0;
    end else if (clear) begin
      root_flag    <= 2'b00;
      correct_flag <= 2'b00;
      data_roots   <= 4'd0;
    end else begin
      root_flag    <= lane_root & stage_in_cw[SEARCH_STAGE] & stage_valid[SEARCH_STAGE];
      correct_flag <= root_flag;
      data_roots   <= data_roots_next > 5'd15 ? 4'd15 : data_roots_next[3:0];
    end
  end

  // The solver results are read directly up to stage 6, because the next kes_done
  // comes at least eight cycles after a codeword's last data byte on X. Saturating
  // the data root count at 15 keeps the decision exact, since L is at most 8
  // without kes_fail.
  assign word_last     = |stage_data_last[LAST_STAGE];
  assign total_roots   = 5'(data_roots) + parity_roots;
  assign uncorrectable = kes_fail | (~kes_zero & total_roots != kes_degree);

  // y stream and statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid           <= 2'b00;
      y_burst_first     <= 2'b00;
      y_burst_data_last <= 2'b00;
      y_error           <= 2'b00;
      cw_stats_valid    <= 1'b0;
      cw_corrected      <= 4'd0;
      cw_uncorrectable  <= 1'b0;
    end else if (clear) begin
      y_valid           <= 2'b00;
      y_burst_first     <= 2'b00;
      y_burst_data_last <= 2'b00;
      y_error           <= 2'b00;
      cw_stats_valid    <= 1'b0;
      cw_corrected      <= 4'd0;
      cw_uncorrectable  <= 1'b0;
    end else begin
      y_valid           <= stage_valid[LAST_STAGE];
      y_burst_first     <= stage_burst_first[LAST_STAGE];
      y_burst_data_last <= stage_burst_data_last[LAST_STAGE];
      y_error           <= uncorrectable ? stage_data_last[LAST_STAGE] : 2'b00;
      cw_stats_valid    <= word_last;
      cw_corrected      <= word_last && !uncorrectable ? kes_degree[3:0] : 4'd0;
      cw_uncorrectable  <= word_last & uncorrectable;
    end
  end

  // correction register
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (correct_flag[l] && !kes_fail && !kes_zero) begin
        y_data[8 * l +: 8] <= stage_data[LAST_STAGE][8 * l +: 8] ^ error_value[l];
      end else begin
        y_data[8 * l +: 8] <= stage_data[LAST_STAGE][8 * l +: 8];
      end
    end
  end

endmodule
