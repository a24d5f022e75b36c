module usrx_kes_element (
  input  logic       clk,
  input  logic       load,
  input  logic       swap,
  input  logic [7:0] load_value,
  input  logic [7:0] discrepancy,
  input  logic [7:0] gamma,
  input  logic [7:0] delta_next,
  output logic [7:0] delta
);

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
  endfunction

  logic [7:0] theta;
  logic [7:0] theta_power [8];
  logic [7:0] next_power  [8];
  logic [7:0] partial     [16];
  logic [7:0] sum_eight   [8];
  logic [7:0] sum_four    [4];
  logic [7:0] sum_two     [2];
  logic [7:0] update;

  // local operands times alpha^j
  always_comb begin
    theta_power[0] = theta;
    next_power[0]  = delta_next;
    for (int j = 1; j < 8; j++) begin
      theta_power[j] = times_alpha(theta_power[j-1]);
      next_power[j]  = times_alpha(next_power[j-1]);
    end
  end

  // the reduction is folded into the multiples, so a broadcast bit passes
  // one AND gate, four XOR levels and the load mux
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial[2*j]   = {8{discrepancy[j]}} & theta_power[j];
      partial[2*j+1] = {8{gamma[j]}} & next_power[j];
    end
    for (int j = 0; j < 8; j++) begin
      sum_eight[j] = partial[2*j] ^ partial[2*j+1];
    end
    for (int j = 0; j < 4; j++) begin
      sum_four[j] = sum_eight[2*j] ^ sum_eight[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      sum_two[j] = sum_four[2*j] ^ sum_four[2*j+1];
    end
    update = sum_two[0] ^ sum_two[1];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      delta <= load_value;
    end else begin
      delta <= update;
    end
  end

  // swap is low during a load
  always_ff @(posedge clk) begin
    if (swap) begin
      theta <= delta_next;
    end else if (load) begin
      theta <= load_value;
    end
  end

endmodule
