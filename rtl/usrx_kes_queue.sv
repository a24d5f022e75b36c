module usrx_kes_queue #(
  parameter int DEPTH          = 10,
  parameter int SCHEDULE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         cw_open,
  input  logic         syn_valid,
  input  logic [127:0] syn_values,
  input  logic [7:0]   syn_length,
  output logic         load_start,
  output logic         load_ready,
  output logic [7:0]   load_length,
  output logic [127:0] load_values,
  output logic         pending
);

  // an open in a0 + 1 falls due in a0 + 200, one cycle ahead of the load
  localparam logic [7:0] DUE_OFFSET = 8'd199;
  localparam logic [DEPTH-1:0] FIRST_SLOT = 1;

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return (entry == 4'(SCHEDULE_DEPTH - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  logic [7:0]   cycle_count;
  logic [7:0]   due_time [SCHEDULE_DEPTH];
  logic [SCHEDULE_DEPTH-1:0] lost;
  logic [3:0]   open_entry;
  logic [3:0]   head_entry;
  logic [3:0]   syndrome_entry;
  logic [3:0]   scheduled;
  logic [3:0]   received;
  logic         skip;

  logic [DEPTH-1:0][135:0] store;
  logic [135:0] store_head;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] store_clk;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]   stored;

  logic         open_accept;
  logic         syn_match;
  logic         head_due;
  logic         head_received;
  logic         head_match;
  logic         head_ready;
  logic         head_missing;
  logic         head_leaves_received;
  logic         store_pop;
  logic         store_room;
  logic         store_write;
  logic [7:0]   head_length;

  // the schedule has two entries more than the syndrome store, so codewords
  // opened 18 cycles apart keep their load cycle even when the store is full
  assign open_accept   = cw_open & (scheduled != 4'(SCHEDULE_DEPTH));
  assign head_due      = (scheduled != 4'd0) & (cycle_count == due_time[head_entry]);
  assign head_received = received != 4'd0;

  // syndromes arrive in codeword order
  assign syn_match  = syn_valid & ~skip & (received != scheduled);
  assign head_match = syn_match & ~head_received;

  // syndrome store
  assign store_pop   = load_start & load_ready;
  assign store_room  = (stored != 4'(DEPTH)) | store_pop;
  assign store_write = syn_match & store_room;

  // head decision, with syndromes of this cycle passed through
  assign head_ready           = head_received ? ~lost[head_entry] : head_match & store_room;
  assign head_missing         = head_due & ~head_received & ~head_match;
  assign head_leaves_received = head_due & (head_received | head_match);
  assign head_length          = head_received ? store_head[135:128] : syn_length;

  // store head, selected by the one-hot read slot
  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      store_head = store_head | (store[slot] & {136{read_slot[slot]}});
    end
  end

  assign load_values = store_head[127:0];
  assign pending     = (scheduled != 4'd0) | load_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count    <= '0;
      open_entry     <= '0;
      head_entry     <= '0;
      syndrome_entry <= '0;
      scheduled      <= '0;
      received       <= '0;
      skip           <= 1'b0;
      write_slot     <= FIRST_SLOT;
      read_slot      <= FIRST_SLOT;
      stored         <= '0;
      load_start     <= 1'b0;
      load_ready     <= 1'b0;
    end else if (clear) begin
      cycle_count    <= '0;
      open_entry     <= '0;
      head_entry     <= '0;
      syndrome_entry <= '0;
      scheduled      <= '0;
      received       <= '0;
      skip           <= 1'b0;
      write_slot     <= FIRST_SLOT;
      read_slot      <= FIRST_SLOT;
      stored         <= '0;
      load_start     <= 1'b0;
      load_ready     <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;

      // schedule
      if (open_accept) begin
        open_entry <= next_entry(open_entry);
      end
      if (head_due) begin
        head_entry <= next_entry(head_entry);
      end
      if (syn_match || head_missing) begin
        syndrome_entry <= next_entry(syndrome_entry);
      end
      scheduled <= scheduled + 4'(open_accept) - 4'(head_due);
      received  <= received + 4'(syn_match) - 4'(head_leaves_received);

      // a codeword loaded without its syndromes owes one syn_valid, which
      // comes before any later codeword's and is dropped
      if (head_missing) begin
        skip <= 1'b1;
      end else if (syn_valid) begin
        skip <= 1'b0;
      end

      // store
      if (store_write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (store_pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      stored <= stored + 4'(store_write) - 4'(store_pop);

      // load
      load_start <= head_due;
      if (head_due) begin
        load_ready <= head_ready;
      end
    end
  end

  // the length is a result, held through a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_length <= '0;
    end else if (head_due && !clear) begin
      load_length <= head_ready ? head_length : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SCHEDULE_DEPTH; entry++) begin
      if (open_accept && open_entry == 4'(entry)) begin
        due_time[entry] <= cycle_count + DUE_OFFSET;
        lost[entry]     <= 1'b0;
      end else if (syn_match && !store_room && syndrome_entry == 4'(entry)) begin
        lost[entry] <= 1'b1;
      end
    end
  end

  // store slots, gated by their write; the solver gate is open whenever
  // store_write is high, since store_write needs syn_valid
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_store
    usrx_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write & write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[slot])
    );

    logic [135:0] entry;

    always_ff @(posedge store_clk[slot]) begin
      entry <= {syn_length, syn_values};
    end

    assign store[slot] = entry;
  end

endmodule
