module usrx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_start,
  output logic        mbist_running,
  output logic        mbist_done,
  output logic [9:0]  mbist_fail,
  output logic        bist_hold,
  output logic        bist_enable,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear,
  input  logic [9:0]  bist_fail,
  output logic        port_clear
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RAISE,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_LOWER,
    PHASE_SETTLE
  } phase_t;

  phase_t      phase;
  logic [2:0]  element;
  logic [2:0]  next_element;
  logic        gated_clk;
  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        next_down;
  logic        last_address;

  // clock gate
  usrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mbist_start | mbist_running | port_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_reads  = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign next_element   = element + 3'd1;
  assign next_down      = (element == 3'd2) | (element == 3'd3);
  assign last_address   = element_down ? (bist_address == 9'd0) : (bist_address == 9'd511);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      element       <= 3'd0;
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
      bist_hold     <= 1'b0;
      bist_enable   <= 1'b0;
      bist_valid    <= 1'b0;
      bist_write    <= 1'b0;
      bist_address  <= 9'd0;
      bist_pattern  <= 2'b00;
      bist_clear    <= 1'b0;
      port_clear    <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      port_clear <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (mbist_start) begin
            phase         <= PHASE_RAISE;
            mbist_running <= 1'b1;
            mbist_done    <= 1'b0;
            bist_hold     <= 1'b1;
            bist_clear    <= 1'b1;
            port_clear    <= 1'b1;
          end
        end

        PHASE_RAISE: begin
          phase       <= PHASE_ENTER;
          bist_enable <= 1'b1;
        end

        PHASE_ENTER: begin
          phase        <= PHASE_MARCH;
          bist_valid   <= 1'b1;
          bist_write   <= 1'b1;
          bist_address <= 9'd0;
          bist_pattern <= 2'b00;
          element      <= 3'd0;
        end

        PHASE_MARCH: begin
          if (!bist_write && element_writes) begin
            bist_write      <= 1'b1;
            bist_pattern[0] <= element[0];
          end else if (!last_address) begin
            bist_address    <= element_down ? bist_address - 9'd1 : bist_address + 9'd1;
            bist_write      <= ~element_reads;
            bist_pattern[0] <= element_reads ? ~element[0] : element[0];
          end else if (element != 3'd5) begin
            element         <= next_element;
            bist_address    <= next_down ? 9'd511 : 9'd0;
            bist_write      <= 1'b0;
            bist_pattern[0] <= ~next_element[0];
          end else if (!bist_pattern[1]) begin
            element      <= 3'd0;
            bist_address <= 9'd0;
            bist_write   <= 1'b1;
            bist_pattern <= 2'b10;
          end else begin
            phase      <= PHASE_DRAIN;
            bist_valid <= 1'b0;
          end
        end

        PHASE_DRAIN: begin
          phase       <= PHASE_LOWER;
          bist_enable <= 1'b0;
        end

        PHASE_LOWER: begin
          phase     <= PHASE_SETTLE;
          bist_hold <= 1'b0;
        end

        // the last read is compared in the collars during this cycle
        PHASE_SETTLE: begin
          phase         <= PHASE_IDLE;
          mbist_running <= 1'b0;
          mbist_done    <= 1'b1;
          port_clear    <= 1'b1;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign mbist_fail = bist_fail;

endmodule
