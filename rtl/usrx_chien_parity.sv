module usrx_chien_parity
  import usrx_gf_pkg::*;
(
  input  logic        clk,
  input  logic        search_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [71:0] lambda,
  output logic [4:0]  root_count
);

  logic [7:0] term [1:8];
  logic [2:0] remaining;
  logic [7:0] scaled [4][1:8];
  logic [7:0] value [4];
  logic [2:0] zeros;

  // positions 4c to 4c + 3 in the c-th cycle after the load
  for (genvar i = 1; i <= 8; i++) begin : g_term
    for (genvar m = 0; m < 4; m++) begin : g_position
      localparam logic [7:0] OFFSET = gf_alpha_power(-m * i);

      assign scaled[m][i] = gf_multiply(term[i], OFFSET);
    end

    localparam logic [7:0] STEP = gf_alpha_power(-4 * i);

    always_ff @(posedge search_clk) begin
      if (load) begin
        term[i] <= lambda[8 * i +: 8];
      end else begin
        term[i] <= gf_multiply(term[i], STEP);
      end
    end
  end

  always_comb begin
    zeros = 3'd0;
    for (int m = 0; m < 4; m++) begin
      value[m] = lambda[7:0];
      for (int i = 1; i <= 8; i++) begin
        value[m] = value[m] ^ scaled[m][i];
      end
      zeros = zeros + 3'(value[m] == 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining  <= 3'd0;
      root_count <= 5'd0;
    end else if (clear) begin
      remaining  <= 3'd0;
      root_count <= 5'd0;
    end else if (load) begin
      remaining  <= 3'd4;
      root_count <= 5'd0;
    end else if (remaining != 3'd0) begin
      remaining  <= remaining - 3'd1;
      root_count <= root_count + 5'(zeros);
    end
  end

endmodule
