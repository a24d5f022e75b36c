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
  input  logic [1:0]  push_full,
  input  logic [1:0]  push_spare,
  output logic [7:0]  push_onu [2],
  output logic [11:0] push_alloc [2],
  output logic [3:0]  push_frame [2],
  output logic [15:0] push_start [2],
  output logic [15:0] push_length [2],
  output logic [4:0]  push_flags [2],
  output logic [1:0]  push_dropped,
  output logic [1:0]  push_from_inputs,
  output logic [3:0]  buffer_frame,
  output logic [15:0] buffer_start
);

  logic        accept;
  logic [1:0]  port_select;
  logic [1:0]  held;
  logic [1:0]  blocked;
  logic [1:0]  kept;
  logic [1:0]  direct;
  logic [1:0]  room;
  logic [1:0]  held_next;
  logic        buffer_load;

  logic [7:0]  buffer_onu;
  logic [11:0] buffer_alloc;
  logic [15:0] buffer_length;
  logic [4:0]  buffer_flags;

  // one buffer, steered by port
  assign accept      = bwmap_valid & bwmap_ready;
  assign port_select = {bwmap_port, ~bwmap_port};
  assign blocked     = held & push_full;
  assign kept        = held & ~push_ready;
  assign buffer_load = accept & (blocked == 2'b00);

  // While the buffer waits for a full queue, a descriptor of the other port
  // goes straight to its own queue, and one of the same port is dropped.
  assign direct       = (accept && (blocked != 2'b00)) ? port_select & ~blocked : 2'b00;
  assign push_dropped = (accept && (blocked != 2'b00)) ? port_select & blocked : 2'b00;
  assign push_valid   = held | direct;

  // room in the next cycle, not counting this cycle's removals
  assign room = push_spare | (~push_full & ~direct);

  always_comb begin
    if (!core_ready) begin
      held_next = 2'b00;
    end else if (buffer_load) begin
      held_next = port_select;
    end else begin
      held_next = kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 2'b00;
      bwmap_ready <= 1'b0;
    end else begin
      held        <= held_next;
      bwmap_ready <= core_ready & ((held_next == 2'b00) | (kept[0] & room[1]) | (kept[1] & room[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_onu    <= bwmap_onu_id;
      buffer_alloc  <= bwmap_alloc_id;
      buffer_frame  <= bwmap_frame;
      buffer_start  <= bwmap_start;
      buffer_length <= bwmap_length;
      buffer_flags  <= bwmap_flags;
    end
  end

  // A port takes the inputs whenever the other port's queue holds the buffer,
  // so the select comes from registers and the inputs meet one multiplexer.
  for (genvar port = 0; port < 2; port++) begin : g_push
    assign push_from_inputs[port] = blocked[1 - port];
    assign push_onu[port]    = blocked[1 - port] ? bwmap_onu_id : buffer_onu;
    assign push_alloc[port]  = blocked[1 - port] ? bwmap_alloc_id : buffer_alloc;
    assign push_frame[port]  = blocked[1 - port] ? bwmap_frame : buffer_frame;
    assign push_start[port]  = blocked[1 - port] ? bwmap_start : buffer_start;
    assign push_length[port] = blocked[1 - port] ? bwmap_length : buffer_length;
    assign push_flags[port]  = blocked[1 - port] ? bwmap_flags : buffer_flags;
  end

endmodule
