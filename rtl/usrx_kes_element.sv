module usrx_kes_element
  import usrx_gf_pkg::*;
(
  input  logic       clk,
  input  logic       load,
  input  logic       swap,
  input  logic [7:0] load_value,
  input  logic [7:0] discrepancy,
  input  logic [7:0] gamma,
  input  logic [7:0] delta_next,
  output logic [7:0] delta
);

  logic [7:0]  theta;
  logic [14:0] product;
  logic [7:0]  update;

  // Both products are summed unreduced and share one reduction, which is
  // smaller than reducing each multiple of the operands.
  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        product[i+j] = product[i+j] ^ (discrepancy[i] & theta[j]) ^ (gamma[i] & delta_next[j]);
      end
    end
    for (int k = 14; k >= 8; k--) begin
      if (product[k]) begin
        product = product ^ (15'(POLYNOMIAL) << (k - 8));
      end
    end
    update = product[7:0];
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
