package usrx_gf_pkg;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] POLYNOMIAL = 9'h11D;

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ (15'(a) << i);
      end
    end
    for (int i = 14; i >= 8; i--) begin
      if (product[i]) begin
        product = product ^ (15'(POLYNOMIAL) << (i - 8));
      end
    end
    return product[7:0];
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = ((exponent % 255) + 255) % 255;
    value = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

endpackage
