module usrx_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The inverse is taken in GF((2^4)^2) with z^4 + z + 1 and y^2 + y + 0xF, which is
  // far smaller than a table. Each row gives the input bits whose parity forms one
  // output bit, row 0 in the lowest byte. Zero maps to zero.
  localparam logic [63:0] TO_COMPOSITE   = {8'h20, 8'h64, 8'h1A, 8'h90, 8'h42, 8'h80, 8'h92, 8'h2B};
  localparam logic [63:0] FROM_COMPOSITE = {8'h04, 8'h1A, 8'h80, 8'h14, 8'h26, 8'hDA, 8'h12, 8'hB5};
  localparam logic [3:0] NORM_SCALE = 4'hF;

  function automatic logic [3:0] nibble_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'b0010011 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    logic [3:0] result;
    case (a)
      4'h1:    result = 4'h1;
      4'h2:    result = 4'h9;
      4'h3:    result = 4'hE;
      4'h4:    result = 4'hD;
      4'h5:    result = 4'hB;
      4'h6:    result = 4'h7;
      4'h7:    result = 4'h6;
      4'h8:    result = 4'hF;
      4'h9:    result = 4'h2;
      4'hA:    result = 4'hC;
      4'hB:    result = 4'h5;
      4'hC:    result = 4'hA;
      4'hD:    result = 4'h4;
      4'hE:    result = 4'h3;
      4'hF:    result = 4'h8;
      default: result = 4'h0;
    endcase
    return result;
  endfunction

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] result;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      composite[r] = ^(value & TO_COMPOSITE[8 * r +: 8]);
    end
  end

  assign high         = composite[7:4];
  assign low          = composite[3:0];
  assign norm         = nibble_multiply(nibble_multiply(high, high), NORM_SCALE) ^ nibble_multiply(high, low) ^ nibble_multiply(low, low);
  assign norm_inverse = nibble_inverse(norm);
  assign result       = {nibble_multiply(high, norm_inverse), nibble_multiply(high ^ low, norm_inverse)};

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      inverse[r] = ^(result & FROM_COMPOSITE[8 * r +: 8]);
    end
  end

endmodule
