module usrx_syndrome
  import usrx_gf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,
  input  logic [1:0]    a_valid,
  input  logic [15:0]   a_data,
  input  logic [1:0]    a_cw_first,
  input  logic [1:0]    a_cw_last,
  output logic          cw_open,
  output logic          syn_valid,
  output logic [127:0]  syn_values,
  output logic [7:0]    syn_length
);

  logic          open;
  logic          restart;
  logic [7:0]    restart_byte;
  logic          closed;
  logic [7:0]    count;
  logic [127:0]  accumulator;
  logic          result_clk;

  logic          keep;
  logic          use0;
  logic          open_middle;
  logic          start1;
  logic          use1;
  logic          close;
  logic [7:0]    count_base;
  logic [7:0]    count0;
  logic [7:0]    count1;
  logic [127:0]  base;
  logic [127:0]  lane0;
  logic [127:0]  lane1;

  // lane use
  assign keep        = open & ~(a_valid[0] & a_cw_first[0]);
  assign use0        = a_valid[0] & (a_cw_first[0] | open);
  assign open_middle = use0 ? ~a_cw_last[0] : open;
  assign start1      = a_valid[1] & a_cw_first[1];
  assign use1        = a_valid[1] & ~a_cw_first[1] & open_middle;
  assign close       = (use0 & a_cw_last[0]) | (use1 & a_cw_last[1]);

  // A codeword that starts in lane 1 enters the accumulator one cycle late, as a
  // restart, because the accumulator must keep the syndromes of a codeword that
  // closes in the same cycle until the output register takes them.
  assign count_base = restart ? 8'd1 : count;
  assign count0     = use0 ? ((a_cw_first[0] ? 8'd0 : count_base) + 8'd1) : count_base;
  assign count1     = use1 ? count0 + 8'd1 : count0;

  // horner steps
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [7:0] ROOT = gf_alpha_power(j);

    assign base[8 * j +: 8]  = restart ? restart_byte : (keep ? accumulator[8 * j +: 8] : 8'd0);
    assign lane0[8 * j +: 8] = use0 ? gf_multiply(base[8 * j +: 8], ROOT) ^ a_data[7:0] : base[8 * j +: 8];
    assign lane1[8 * j +: 8] = use1 ? gf_multiply(lane0[8 * j +: 8], ROOT) ^ a_data[15:8] : lane0[8 * j +: 8];
  end

  // codeword state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open      <= 1'b0;
      restart   <= 1'b0;
      closed    <= 1'b0;
      count     <= 8'd0;
      cw_open   <= 1'b0;
      syn_valid <= 1'b0;
    end else if (clear) begin
      open      <= 1'b0;
      restart   <= 1'b0;
      closed    <= 1'b0;
      count     <= 8'd0;
      cw_open   <= 1'b0;
      syn_valid <= 1'b0;
    end else begin
      open      <= start1 | (use1 ? ~a_cw_last[1] : open_middle);
      restart   <= start1;
      closed    <= close;
      count     <= count1;
      cw_open   <= |(a_valid & a_cw_first);
      syn_valid <= closed;
    end
  end

  always_ff @(posedge clk) begin
    accumulator  <= lane1;
    restart_byte <= a_data[15:8];
  end

  // results of the codeword closed in the previous cycle
  usrx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (closed),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    syn_values <= accumulator;
    syn_length <= count;
  end

endmodule
