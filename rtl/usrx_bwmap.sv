module usrx_bwmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        bwmap_valid,
  output logic        bwmap_ready,
  input  logic        bwmap_port,
  input  logic [7:0]  bwmap_onu_id,
  input  logic [11:0] bwmap_alloc_id,
  input  logic [3:0]  bwmap_frame,
  input  logic [15:0] bwmap_start,
  input  logic [15:0] bwmap_length,
  input  logic [4:0]  bwmap_flags,
  output logic [1:0]  push_valid,
  input  logic [1:0]  push_ready,
  output logic [7:0]  push_onu,
  output logic [11:0] push_alloc,
  output logic [3:0]  push_frame,
  output logic [15:0] push_start,
  output logic [15:0] push_length,
  output logic [4:0]  push_flags,
  output logic [1:0]  push_expired
);

  // A descriptor that its port's queue has not taken within one upstream frame
  // (125 us, 14,688 cycles) is dropped. A port that is down discards at intake,
  // so this limit only backs up the frame match.
  localparam logic [13:0] WAIT_LIMIT = 14'd14687;

  logic        accept;
  logic        stalled;
  logic        expire;
  logic [13:0] wait_count;
  logic [1:0]  buffer_next;

  // one buffer, steered by port
  assign accept  = bwmap_valid & bwmap_ready;
  assign stalled = |(push_valid & ~push_ready);
  assign expire  = stalled & (wait_count == WAIT_LIMIT);

  always_comb begin
    if (!core_ready) begin
      buffer_next = 2'b00;
    end else if (accept) begin
      buffer_next = {bwmap_port, ~bwmap_port};
    end else if (expire) begin
      buffer_next = 2'b00;
    end else begin
      buffer_next = push_valid & ~push_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid   <= 2'b00;
      bwmap_ready  <= 1'b0;
      wait_count   <= 14'd0;
      push_expired <= 2'b00;
    end else begin
      push_valid   <= buffer_next;
      bwmap_ready  <= core_ready & (buffer_next == 2'b00);
      wait_count   <= (stalled & ~expire & core_ready) ? wait_count + 14'd1 : 14'd0;
      push_expired <= (expire & core_ready) ? push_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      push_onu    <= bwmap_onu_id;
      push_alloc  <= bwmap_alloc_id;
      push_frame  <= bwmap_frame;
      push_start  <= bwmap_start;
      push_length <= bwmap_length;
      push_flags  <= bwmap_flags;
    end
  end

endmodule
