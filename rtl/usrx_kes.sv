module usrx_kes #(
  parameter int KES_PE = 25
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         cw_open,
  input  logic         syn_valid,
  input  logic [127:0] syn_values,
  input  logic [7:0]   syn_length,
  output logic         kes_start,
  output logic [7:0]   kes_length,
  output logic         kes_done,
  output logic [71:0]  kes_lambda,
  output logic [63:0]  kes_omega,
  output logic [4:0]   kes_degree,
  output logic         kes_fail,
  output logic         kes_late,
  output logic         kes_zero
);

  localparam int T = (KES_PE - 1) / 3;
  localparam logic [4:0] LAST_STEP = 5'(2 * T + 1);

  logic         solver_clk;
  logic         gate_enable;
  logic         queue_pending;
  logic         load_ready;
  logic [127:0] load_values;

  logic [4:0]   step;
  logic [7:0]   gamma;
  logic [5:0]   k;
  logic         syndrome_zero;
  logic         swap;
  logic         finish;
  logic [4:0]   degree;
  logic [8*KES_PE+7:0] delta_bus;
  logic [8*KES_PE-1:0] load_bus;

  // clock gate
  assign gate_enable = clear | cw_open | syn_valid | queue_pending | (step != 5'd0) | kes_done;

  usrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  usrx_kes_queue u_queue (
    .clk         (solver_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .cw_open     (cw_open),
    .syn_valid   (syn_valid),
    .syn_values  (syn_values),
    .syn_length  (syn_length),
    .load_start  (kes_start),
    .load_ready  (load_ready),
    .load_length (kes_length),
    .load_values (load_values),
    .pending     (queue_pending)
  );

  // steps 1 to 16 are the iterations, LAST_STEP registers the result
  assign finish = step == LAST_STEP;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= '0;
      kes_done <= 1'b0;
    end else if (clear) begin
      step     <= '0;
      kes_done <= 1'b0;
    end else begin
      kes_done <= finish;
      if (kes_start) begin
        step <= 5'd1;
      end else if (finish) begin
        step <= 5'd0;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end
    end
  end

  // between codewords the elements keep iterating on stale values, which is
  // harmless because every codeword starts with a load
  assign swap = (delta_bus[7:0] != 8'd0) & ~k[5] & ~kes_start;

  always_ff @(posedge solver_clk) begin
    if (swap) begin
      gamma <= delta_bus[7:0];
    end else if (kes_start) begin
      gamma <= 8'd1;
    end
    if (kes_start) begin
      k <= 6'd0;
    end else if (swap) begin
      k <= ~k;
    end else begin
      k <= k + 6'd1;
    end
    if (step == 5'd1) begin
      syndrome_zero <= delta_bus[16*T-1:0] == '0;
    end
  end

  // processing elements
  for (genvar i = 0; i < KES_PE; i++) begin : g_load
    if (i < 2 * T) begin : g_syndrome
      assign load_bus[8*i +: 8] = load_values[8*i +: 8];
    end else if (i == KES_PE - 1) begin : g_one
      assign load_bus[8*i +: 8] = 8'd1;
    end else begin : g_zero
      assign load_bus[8*i +: 8] = 8'd0;
    end
  end

  assign delta_bus[8*KES_PE +: 8] = 8'd0;

  usrx_kes_element u_element [KES_PE-1:0] (
    .clk         (solver_clk),
    .load        (kes_start),
    .swap        (swap),
    .load_value  (load_bus),
    .discrepancy (delta_bus[7:0]),
    .gamma       (gamma),
    .delta_next  (delta_bus[8*KES_PE+7:8]),
    .delta       (delta_bus[8*KES_PE-1:0])
  );

  // result, with L = T - k / 2 exact because k is even after the last step
  assign degree = 5'(T) - k[5:1];

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      kes_degree <= '0;
      kes_fail   <= 1'b0;
      kes_late   <= 1'b0;
      kes_zero   <= 1'b0;
    end else if (finish) begin
      kes_degree <= load_ready ? degree : 5'd0;
      kes_fail   <= ~load_ready | (degree > 5'(T));
      kes_late   <= ~load_ready;
      kes_zero   <= load_ready & syndrome_zero;
    end
  end

  always_ff @(posedge solver_clk) begin
    if (finish) begin
      for (int i = 0; i <= T; i++) begin
        kes_lambda[8*i +: 8] <= load_ready ? delta_bus[8*(T+i) +: 8] : 8'd0;
      end
      for (int i = 0; i < T; i++) begin
        kes_omega[8*i +: 8] <= load_ready ? delta_bus[8*i +: 8] : 8'd0;
      end
    end
  end

endmodule
