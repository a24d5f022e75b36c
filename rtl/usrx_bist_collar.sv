module usrx_bist_collar #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [8:0]           bist_address,
  input  logic [1:0]           bist_pattern,
  input  logic                 bist_clear,
  input  logic [WIDTH-1:0]     read_data,
  output logic                 macro_enable,
  output logic                 macro_write,
  output logic                 macro_read,
  output logic [ADDR_BITS-1:0] macro_address,
  output logic [WIDTH-1:0]     macro_data,
  output logic                 read_capture,
  output logic                 bist_fail
);

  logic             in_range;
  logic             read_issued;
  logic             read_captured;
  logic [1:0]       pattern_issued;
  logic [1:0]       pattern_captured;
  logic [WIDTH-1:0] expected;

  // addresses beyond the depth of this macro are skipped
  assign in_range = (bist_address >> ADDR_BITS) == '0;

  assign macro_enable  = bist_valid & in_range;
  assign macro_write   = bist_valid & in_range & bist_write;
  assign macro_read    = bist_valid & in_range & ~bist_write;
  assign macro_address = bist_address[ADDR_BITS-1:0];

  // data background: solid, or alternating by bit position
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      macro_data[bit_index] = bist_pattern[0] ^ (bist_pattern[1] & bit_index[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued      <= 1'b0;
      read_captured    <= 1'b0;
      pattern_issued   <= 2'b00;
      pattern_captured <= 2'b00;
    end else begin
      read_issued      <= macro_read;
      read_captured    <= read_issued;
      pattern_issued   <= bist_pattern;
      pattern_captured <= pattern_issued;
    end
  end

  assign read_capture = read_issued;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expected[bit_index] = pattern_captured[0] ^ (pattern_captured[1] & bit_index[0]);
    end
  end

  // compare one cycle after the capture register takes the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (read_captured && (read_data != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
