module usrx_bwmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        bwmap_valid,
  output logic        bwmap_ready,
  input  logic        bwmap_port,
  input  logic [7:0]  bwmap_onu_id,
  input  logic [11:0] bwmap_alloc_id,
  input  logic [15:0] bwmap_length,
  input  logic [4:0]  bwmap_flags,
  output logic [1:0]  push_valid,
  input  logic [1:0]  push_ready,
  output logic [7:0]  push_onu,
  output logic [11:0] push_alloc,
  output logic [15:0] push_length,
  output logic [4:0]  push_flags
);

  logic       accept;
  logic [1:0] buffer_next;

  // one buffer, steered by port
  assign accept = bwmap_valid & bwmap_ready;

  always_comb begin
    if (!core_ready) begin
      buffer_next = 2'b00;
    end else if (accept) begin
      buffer_next = {bwmap_port, ~bwmap_port};
    end else begin
      buffer_next = push_valid & ~push_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid  <= 2'b00;
      bwmap_ready <= 1'b0;
    end else begin
      push_valid  <= buffer_next;
      bwmap_ready <= core_ready & (buffer_next == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      push_onu    <= bwmap_onu_id;
      push_alloc  <= bwmap_alloc_id;
      push_length <= bwmap_length;
      push_flags  <= bwmap_flags;
    end
  end

endmodule
