module usrx_chien_start
  import usrx_gf_pkg::*;
(
  input  logic          clk,
  input  logic          search_clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          kes_start,
  input  logic [7:0]    kes_length,
  input  logic [127:0]  coefficients,
  output logic          pending,
  output logic          loading,
  output logic [3:0]    load_turn,
  output logic [15:0]   start_values,
  output logic [7:0]    borrowed_multiplicand [2],
  output logic [7:0]    borrowed_multiplier [2]
);

  // Powers of beta = alpha^-(n-1) are made one a cycle from phase 2 to 17 and
  // shifted through the chain, so the load in phases 18 to 21 reads four of them
  // at fixed places. The chain holds beta^1..8 and then beta^16..23, the factor
  // x^16 of the error value being folded into the omega terms.
  localparam logic [4:0] BASE_PHASE   = 5'd2;
  localparam logic [4:0] SQUARE_PHASE = 5'd10;
  localparam logic [4:0] LOAD_PHASE   = 5'd18;
  localparam logic [4:0] LAST_PHASE   = 5'd21;

  function automatic logic [127:0] power_table(input int stride);
    for (int k = 0; k < 16; k++) begin
      power_table[8 * k +: 8] = gf_alpha_power(stride * k);
    end
  endfunction

  localparam logic [127:0] HIGH_POWERS = power_table(-16);
  localparam logic [127:0] LOW_POWERS  = power_table(-1);

  logic [4:0]  phase;
  logic [15:0][7:0] chain;
  logic [7:0]  base;

  logic [7:0]  distance;
  logic [7:0]  multiplicand [4];
  logic [7:0]  multiplier [4];
  logic [7:0]  product [2];

  // phase and load turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 5'd0;
      loading   <= 1'b0;
      load_turn <= 4'd0;
    end else if (clear) begin
      phase     <= 5'd0;
      loading   <= 1'b0;
      load_turn <= 4'd0;
    end else begin
      if (kes_start) begin
        phase <= 5'd1;
      end else if (phase != 5'd0 && phase != LAST_PHASE) begin
        phase <= phase + 5'd1;
      end else begin
        phase <= 5'd0;
      end
      loading   <= phase >= LOAD_PHASE - 5'd1 && phase < LAST_PHASE;
      load_turn <= {load_turn[2:0], phase == LOAD_PHASE - 5'd1};
    end
  end

  assign pending  = phase >= BASE_PHASE;
  assign distance = kes_length - 8'd1;

  // operands
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      multiplicand[m] = 8'd0;
      for (int j = 0; j < 4; j++) begin
        multiplicand[m] = multiplicand[m] | (load_turn[j] ? coefficients[8 * (4 * m + j) +: 8] : 8'd0);
      end
      multiplier[m] = chain[4 * m];
    end
    if (!loading) begin
      if (phase == BASE_PHASE) begin
        multiplicand[0] = HIGH_POWERS[8 * distance[7:4] +: 8];
        multiplier[0]   = LOW_POWERS[8 * distance[3:0] +: 8];
      end else if (phase == SQUARE_PHASE) begin
        multiplicand[0] = chain[15];
        multiplier[0]   = chain[15];
      end else begin
        multiplicand[0] = chain[15];
        multiplier[0]   = base;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      product[m]               = gf_multiply(multiplicand[m], multiplier[m]);
      start_values[8 * m +: 8] = product[m];
      borrowed_multiplicand[m] = multiplicand[m + 2];
      borrowed_multiplier[m]   = multiplier[m + 2];
    end
  end

  // power chain
  always_ff @(posedge search_clk) begin
    for (int k = 0; k < 15; k++) begin
      chain[k] <= chain[k + 1];
    end
    chain[15] <= product[0];
    if (phase == BASE_PHASE) begin
      base <= product[0];
    end
  end

endmodule
