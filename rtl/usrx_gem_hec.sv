module usrx_gem_hec (
  input  logic [39:0] received,
  output logic [11:0] pli,
  output logic [11:0] port_id,
  output logic        frame_end,
  output logic        uncorrectable
);

  localparam logic [39:0] SCRAMBLE  = 40'hB6AB31E055;
  localparam logic [11:0] GENERATOR = 12'h539;

  // bch check of bit i (i = 1 to 39) is x^(i-1) mod g; bit 0 is the parity bit
  function automatic logic [11:0] bch_column(input int position);
    logic [11:0] value;
    value = 12'h001;
    for (int i = 1; i < position; i++) begin
      value = value[11] ? ((value << 1) ^ GENERATOR) : (value << 1);
    end
    return value;
  endfunction

  logic [39:0] header;
  logic [11:0] remainder;
  logic        parity;
  logic [39:0] flip;
  logic [39:0] corrected;

  assign header = received ^ SCRAMBLE;

  always_comb begin
    remainder = 12'd0;
    for (int position = 1; position < 40; position++) begin
      if (header[position]) begin
        remainder = remainder ^ bch_column(position);
      end
    end
    parity = ^header;
  end

  // single-bit errors flip the parity, so only odd syndromes are corrected
  always_comb begin
    flip[0] = parity & (remainder == 12'd0);
    for (int position = 1; position < 40; position++) begin
      flip[position] = parity & (remainder == bch_column(position));
    end
  end

  assign corrected     = header ^ flip;
  assign pli           = corrected[39:28];
  assign port_id       = corrected[27:16];
  assign frame_end     = corrected[13];
  assign uncorrectable = (parity | (remainder != 12'd0)) & ~(|flip);

endmodule
