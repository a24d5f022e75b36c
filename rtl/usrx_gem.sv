module usrx_gem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [1:0]  p_valid,
  input  logic [15:0] p_data,
  input  logic [1:0]  p_first,
  input  logic [1:0]  p_last,
  input  logic [1:0]  p_error,
  input  logic [1:0]  y_burst_first,
  input  logic        y_cw_end,
  output logic [1:0]  gem_valid,
  output logic [15:0] gem_data,
  output logic [11:0] gem_port_id,
  output logic        gem_sof,
  output logic        gem_eof,
  output logic        gem_error,
  output logic        sweep_done,
  output logic        event_hec,
  output logic        event_port_range,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] HEADER  = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] DECODE  = 2'd3;

  localparam int OPEN_BIT  = 15;
  localparam int ERROR_BIT = 14;

  logic gated_clk;
  logic clock_enable;

  // delineation state
  logic [1:0]  mode;
  logic        decoding;
  logic [2:0]  header_count;
  logic [39:8] header;
  logic        header_error;
  logic [11:0] remaining;
  logic        fragment_drop;
  logic        fragment_first;
  logic        fragment_error;
  logic        deferred_valid;
  logic        deferred_last;
  logic        ended_on_header;

  // corrected header, then the header of the current fragment
  logic [11:0] decode_pli;
  logic [11:0] decode_port;
  logic        decode_frame_end;
  logic        decode_bad;
  logic [9:0]  info_port;
  logic [11:0] info_pli;
  logic        info_end;
  logic        info_error;

  // context access
  logic        access_read;
  logic        access_wait;
  logic        access_write;
  logic        fix_valid;
  logic        fix_cut;
  logic        fix_error;
  logic        merge_cut;
  logic        merge_error;
  logic [8:0]  sweep_address;

  // fragment left open inside the codeword in flight
  logic        codeword_end;
  logic        previous_end;
  logic        codeword_fail;
  logic        word_closing;
  logic        held_valid;
  logic        held_fail;
  logic [9:0]  held_port;
  logic [9:0]  ending_port;
  logic        ending_end;
  logic        held_set;
  logic        hold_candidate;
  logic        held_merge;
  logic        held_write;

  // frame state for the output stage
  logic [9:0]  record_port;
  logic        record_new;
  logic        record_error;
  logic        record_over;
  logic        record_end;
  logic        accumulated_error;

  // delay stages 1 to 6
  logic [15:0] stage_data  [1:6];
  logic [1:0]  stage_valid [1:6];
  logic [1:0]  stage_error [1:6];
  logic        stage_first [1:6];
  logic        stage_last  [1:6];
  logic        stage_cut   [1:6];

  // input lanes, ignored while the sweep runs
  logic [1:0] lane_valid;
  logic [1:0] lane_first;

  assign lane_valid = p_valid & {2{sweep_done}};
  assign lane_first = p_first & {2{sweep_done}};

  // The header is corrected in the cycle of its last byte and registered, so
  // the cycle after it, which classifies the following bytes, starts from
  // registered fields. A header never completes in that cycle.
  logic [39:0] arriving;
  logic [11:0] corrected_pli;
  logic [11:0] corrected_port;
  logic        corrected_end;
  logic        corrected_bad;

  always_comb begin
    logic [2:0] position;
    arriving = {header, 8'd0};
    position = header_count;
    for (int lane = 0; lane < 2; lane++) begin
      if (p_valid[lane]) begin
        for (int index = 0; index < 5; index++) begin
          if (position == 3'(index)) begin
            arriving[39-8*index -: 8] = p_data[8*lane +: 8];
          end
        end
        position = position + 3'd1;
      end
    end
  end

  usrx_gem_hec u_hec (
    .received      (arriving),
    .pli           (corrected_pli),
    .port_id       (corrected_port),
    .frame_end     (corrected_end),
    .uncorrectable (corrected_bad)
  );

  // The byte after a header that ends in lane 0 is deferred by one cycle,
  // until the corrected PLI says whether it is payload or the next header.
  // The walk takes the deferred byte first, then lanes 0 and 1.
  logic [1:0]  next_mode;
  logic [2:0]  next_count;
  logic [11:0] next_remaining;
  logic        next_drop;
  logic        next_first;
  logic        next_fragment_error;
  logic        next_header_error;
  logic        next_deferred_last;
  logic        next_ended_on_header;
  logic [2:0]  byte_valid;
  logic [2:0]  byte_payload;
  logic [2:0]  byte_first;
  logic [2:0]  byte_last;
  logic [2:0]  byte_cut;
  logic [2:0]  byte_deferred;
  logic [2:0]  header_write;
  logic [2:0]  header_position [3];
  logic [7:0]  byte_data [3];
  logic        access_start;
  logic        hec_event;
  logic        range_event;
  logic        end_event;
  logic        end_cut;
  logic        end_error;

  // payload bytes left after 0 to 3 bytes of this cycle
  logic [11:0] left;
  logic [11:0] left_after [4];
  logic [3:0]  left_final;

  assign left = decoding ? decode_pli : remaining;

  always_comb begin
    for (int taken = 0; taken < 4; taken++) begin
      left_after[taken] = left - 12'(taken);
      left_final[taken] = left == 12'(taken);
    end
  end

  always_comb begin
    logic [1:0]  state;
    logic [2:0]  count;
    logic [1:0]  taken;
    logic        drop;
    logic        first_pending;
    logic        fragment_errors;
    logic        header_errors;
    logic        byte_error;
    logic        byte_end;
    logic        byte_start;

    state                = mode;
    count                = header_count;
    taken                = 2'd0;
    drop                 = fragment_drop;
    first_pending        = fragment_first;
    fragment_errors      = fragment_error;
    header_errors        = header_error;
    access_start         = 1'b0;
    hec_event            = 1'b0;
    range_event          = 1'b0;
    end_event            = 1'b0;
    end_cut              = 1'b0;
    end_error            = 1'b0;
    next_deferred_last   = 1'b0;
    next_ended_on_header = 1'b0;

    // header of the last cycle
    if (decoding) begin
      if (decode_bad) begin
        state     = IDLE;
        hec_event = 1'b1;
      end else if (decode_pli == 12'd0) begin
        state = HEADER;
        count = 3'd0;
      end else begin
        state           = PAYLOAD;
        drop            = |decode_port[11:10];
        first_pending   = 1'b1;
        fragment_errors = 1'b0;
        access_start    = ~drop;
        range_event     = drop;
      end
      if (ended_on_header) begin
        if (state == PAYLOAD && !drop) begin
          end_event = 1'b1;
          end_cut   = 1'b1;
        end
        state = IDLE;
      end
    end

    byte_valid[0] = decoding & deferred_valid;
    byte_valid[1] = lane_valid[0] & ~lane_first[1];
    byte_valid[2] = lane_valid[1];
    byte_data[0]  = stage_data[1][15:8];
    byte_data[1]  = p_data[7:0];
    byte_data[2]  = p_data[15:8];

    for (int slot = 0; slot < 3; slot++) begin
      byte_error = (slot == 0) ? stage_error[1][1] : p_error[slot-1];
      byte_end   = (slot == 0) ? deferred_last : p_last[slot-1];
      byte_start = (slot == 0) ? 1'b0 : lane_first[slot-1];

      byte_payload[slot]  = 1'b0;
      byte_first[slot]    = 1'b0;
      byte_last[slot]     = 1'b0;
      byte_cut[slot]      = 1'b0;
      byte_deferred[slot] = 1'b0;
      header_write[slot]  = 1'b0;

      if (byte_start) begin
        state = HEADER;
        count = 3'd0;
      end
      header_position[slot] = count;

      if (byte_valid[slot]) begin
        case (state)
          HEADER: begin
            header_write[slot] = 1'b1;
            header_errors      = ((count == 3'd0) ? 1'b0 : header_errors) | byte_error;
            if (count == 3'd4) begin
              state = DECODE;
            end else begin
              count = count + 3'd1;
            end
          end
          PAYLOAD: begin
            byte_payload[slot] = ~drop;
            byte_first[slot]   = first_pending;
            first_pending      = 1'b0;
            fragment_errors    = fragment_errors | byte_error;
            taken              = taken + 2'd1;
            if (left_final[taken]) begin
              byte_last[slot] = 1'b1;
              end_event       = ~drop;
              end_error       = fragment_errors;
              state           = HEADER;
              count           = 3'd0;
            end
          end
          DECODE: begin
            byte_deferred[slot] = 1'b1;
          end
          default: begin
          end
        endcase

        // end of the burst
        if (byte_end) begin
          if (state == PAYLOAD) begin
            byte_last[slot] = 1'b1;
            byte_cut[slot]  = 1'b1;
            end_event       = ~drop;
            end_cut         = 1'b1;
            end_error       = fragment_errors;
            state           = IDLE;
          end else if (state == DECODE) begin
            next_deferred_last   = byte_deferred[slot];
            next_ended_on_header = ~byte_deferred[slot];
          end else begin
            state = IDLE;
          end
        end
      end
    end

    next_mode           = state;
    next_count          = count;
    next_remaining      = left_after[taken];
    next_drop           = drop;
    next_first          = first_pending;
    next_fragment_error = fragment_errors;
    next_header_error   = header_errors;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode            <= IDLE;
      decoding        <= 1'b0;
      header_count    <= 3'd0;
      header_error    <= 1'b0;
      remaining       <= 12'd0;
      fragment_drop   <= 1'b0;
      fragment_first  <= 1'b0;
      fragment_error  <= 1'b0;
      deferred_valid  <= 1'b0;
      deferred_last   <= 1'b0;
      ended_on_header <= 1'b0;
    end else if (clear) begin
      mode            <= IDLE;
      decoding        <= 1'b0;
      header_count    <= 3'd0;
      header_error    <= 1'b0;
      remaining       <= 12'd0;
      fragment_drop   <= 1'b0;
      fragment_first  <= 1'b0;
      fragment_error  <= 1'b0;
      deferred_valid  <= 1'b0;
      deferred_last   <= 1'b0;
      ended_on_header <= 1'b0;
    end else begin
      mode            <= next_mode;
      decoding        <= next_mode == DECODE;
      header_count    <= next_count;
      header_error    <= next_header_error;
      remaining       <= next_remaining;
      fragment_drop   <= next_drop;
      fragment_first  <= next_first;
      fragment_error  <= next_fragment_error;
      deferred_valid  <= byte_deferred[2];
      deferred_last   <= next_deferred_last;
      ended_on_header <= next_ended_on_header;
    end
  end

  // header bytes, first byte in [39:32]
  // the fifth byte completes the header in the cycle it arrives, so it is not stored
  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int position = 0; position < 4; position++) begin
        if (header_write[slot] && header_position[slot] == 3'(position)) begin
          header[39-8*position -: 8] <= byte_data[slot];
        end
      end
    end
    if (decoding) begin
      info_port  <= decode_port[9:0];
      info_pli   <= decode_pli;
      info_end   <= decode_frame_end;
      info_error <= header_error;
    end else begin
      decode_pli       <= corrected_pli;
      decode_port      <= corrected_port;
      decode_frame_end <= corrected_end;
      decode_bad       <= corrected_bad;
    end
  end

  // Context accesses: read in cycle t + 2 of a header ending in cycle t, and
  // write back in t + 4. Headers that access a context end at least three
  // cycles apart (five header bytes and one payload byte), so every write-back
  // lands before the next read, and a header of the same Port-ID reads the
  // state that the previous one wrote from the memory itself.
  logic        sweeping;
  logic        fix_need;
  logic        fix_alone;
  logic        bank;
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data [2];

  // A fragment that continues in a later burst but saw a payload error, or
  // was cut by the end of its burst, is fixed up in its context one cycle
  // after its last byte. Before the write-back the fix-up is merged into it,
  // after it the fix-up is written alone, still ahead of the next read.
  assign sweeping  = ~sweep_done;
  assign fix_need  = fix_valid & ~info_end & (fix_cut | fix_error);
  assign fix_alone = fix_need & ~access_read & ~access_wait & ~access_write;
  assign bank      = info_port[0];

  // A codeword's failure is marked on its last data byte, so a fragment that
  // ended earlier in it without ending its frame is held until the codeword
  // ends. One fragment is held, the last to end: a fragment that ends while
  // another is held replaces it. The last data byte's word holds no byte of
  // the next codeword, so a fragment that ends in that word takes the mark
  // with its own fix-up. A fragment whose last byte is the deferred byte
  // belongs to the header being decoded, and its word is the one before p.
  // The error bit of a held fragment is set in a free memory cycle, or merged
  // into the write-back of its own Port-ID when that context has been read
  // already. That takes a few cycles, and the next codeword's data follows
  // its parity, so no fragment of it has ended by then (asserted below).
  assign codeword_fail  = |p_error;
  assign ending_port    = decoding ? decode_port[9:0] : info_port;
  assign ending_end     = decoding ? decode_frame_end : info_end;
  assign word_closing   = byte_last[0] ? (previous_end | deferred_last) : (codeword_end | (|p_last));
  assign hold_candidate = end_event & ~end_cut & ~ending_end & ~word_closing;
  assign held_set       = hold_candidate & ~held_fail;
  assign held_merge     = held_fail & (access_read | access_wait) & (info_port == held_port);
  assign held_write     = held_fail & ~held_merge & ~access_read & ~access_write & ~fix_alone;

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(hold_candidate && held_fail))
      else $error("%m: a fragment to hold ended while a held failure waits for its write");
    end
  end

  logic [15:0] context_word;
  logic        context_open;
  logic [13:0] base_length;
  logic        base_error;
  logic [14:0] total_length;
  logic        close;
  logic        sticky_error;
  logic [15:0] writeback_word;

  assign context_word = bank ? ram_read_data[1][15:0] : ram_read_data[0][15:0];
  assign context_open = context_word[OPEN_BIT];
  assign base_length  = context_open ? context_word[13:0] : 14'd0;
  assign base_error   = context_open & context_word[ERROR_BIT];
  assign total_length = {1'b0, base_length} + {3'd0, info_pli};
  assign close        = info_end | merge_cut | (fix_need & fix_cut);
  assign sticky_error = base_error | info_error | merge_error | (fix_need & fix_error);

  always_comb begin
    writeback_word = 16'd0;
    if (!close) begin
      writeback_word[OPEN_BIT]  = 1'b1;
      writeback_word[ERROR_BIT] = sticky_error;
      writeback_word[13:0]      = total_length[14] ? 14'h3FFF : total_length[13:0];
    end
  end

  always_comb begin
    ram_enable     = 2'b00;
    ram_write      = 1'b0;
    ram_address    = info_port[9:1];
    ram_write_data = 64'd0;
    ram_write_mask = {64{1'b1}};
    if (sweeping) begin
      ram_enable  = 2'b11;
      ram_write   = 1'b1;
      ram_address = sweep_address;
    end else begin
      ram_enable[bank] = access_read | access_write | fix_alone;
      ram_write        = access_write | fix_alone;
      if (access_write) begin
        ram_write_data[15:0] = writeback_word;
      end else if (!fix_cut || held_write) begin
        ram_write_data[ERROR_BIT] = 1'b1;
        ram_write_mask            = 64'd1 << ERROR_BIT;
      end
      if (held_write) begin
        ram_enable[held_port[0]] = 1'b1;
        ram_write                = 1'b1;
        ram_address              = held_port[9:1];
      end
    end
  end

  usrx_sram_512x64 u_context_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (ram_enable[0]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data[0]),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  usrx_sram_512x64 u_context_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (ram_enable[1]),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data[1]),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // access sequence, fix-ups and sweep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read      <= 1'b0;
      access_wait      <= 1'b0;
      access_write     <= 1'b0;
      fix_valid        <= 1'b0;
      fix_cut          <= 1'b0;
      fix_error        <= 1'b0;
      merge_cut        <= 1'b0;
      merge_error      <= 1'b0;
      codeword_end     <= 1'b0;
      previous_end     <= 1'b0;
      held_valid       <= 1'b0;
      held_fail        <= 1'b0;
      sweep_address    <= 9'd0;
      sweep_done       <= 1'b0;
      event_hec        <= 1'b0;
      event_port_range <= 1'b0;
    end else if (clear) begin
      access_read      <= 1'b0;
      access_wait      <= 1'b0;
      access_write     <= 1'b0;
      fix_valid        <= 1'b0;
      fix_cut          <= 1'b0;
      fix_error        <= 1'b0;
      merge_cut        <= 1'b0;
      merge_error      <= 1'b0;
      codeword_end     <= 1'b0;
      previous_end     <= 1'b0;
      held_valid       <= 1'b0;
      held_fail        <= 1'b0;
      sweep_address    <= 9'd0;
      sweep_done       <= 1'b0;
      event_hec        <= 1'b0;
      event_port_range <= 1'b0;
    end else begin
      access_read  <= access_start;
      access_wait  <= access_read;
      access_write <= access_wait;
      fix_valid    <= end_event;
      fix_cut      <= end_cut;
      fix_error    <= end_error | (codeword_fail & ~(byte_last[0] & previous_end));
      if (access_write) begin
        merge_cut   <= 1'b0;
        merge_error <= 1'b0;
      end else if (fix_need && (access_read || access_wait)) begin
        merge_cut   <= merge_cut | fix_cut;
        merge_error <= merge_error | fix_error | held_merge;
      end else if (held_merge) begin
        merge_error <= 1'b1;
      end

      // held fragment
      codeword_end <= y_cw_end;
      previous_end <= codeword_end;
      if (held_merge || held_write) begin
        held_fail <= 1'b0;
      end
      if ((held_valid || held_set) && codeword_end) begin
        held_valid <= 1'b0;
        held_fail  <= codeword_fail;
      end else if (held_valid && (|p_last)) begin
        held_valid <= 1'b0;
      end else if (held_set) begin
        held_valid <= 1'b1;
      end
      if (sweeping) begin
        sweep_address <= sweep_address + 9'd1;
        sweep_done    <= sweep_address == 9'd511;
      end
      event_hec        <= hec_event;
      event_port_range <= range_event;
    end
  end

  // The limit of a burst travels in the word ahead of its first word, which is
  // in p_data while the first word is in y. Bursts are at least seven cycles
  // apart, so the last header of the previous burst has been judged by then.
  logic [13:0] limit;

  always_ff @(posedge gated_clk) begin
    if (|y_burst_first) begin
      limit <= p_data[13:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (held_set) begin
      held_port <= ending_port;
    end
  end

  // frame state, taken with the context
  always_ff @(posedge gated_clk) begin
    if (access_write) begin
      record_port  <= info_port;
      record_new   <= ~context_open;
      record_error <= base_error | info_error;
      record_over  <= total_length > {1'b0, limit};
      record_end   <= info_end;
    end
  end

  // delay stages; the deferred byte is resolved on the way into stage 2
  logic [1:0] resolved_valid;
  logic       resolved_first;
  logic       resolved_last;
  logic       resolved_cut;

  always_comb begin
    if (deferred_valid) begin
      resolved_valid = {byte_payload[0], 1'b0};
      resolved_first = byte_first[0];
      resolved_last  = byte_last[0];
      resolved_cut   = byte_cut[0];
    end else begin
      resolved_valid = stage_valid[1];
      resolved_first = stage_first[1];
      resolved_last  = stage_last[1];
      resolved_cut   = stage_cut[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_data[1]  <= p_data;
    stage_error[1] <= p_error;
    stage_data[2]  <= stage_data[1];
    stage_error[2] <= stage_error[1] & resolved_valid;
    for (int stage = 3; stage <= 6; stage++) begin
      stage_data[stage]  <= stage_data[stage-1];
      stage_error[stage] <= stage_error[stage-1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        stage_valid[stage] <= 2'b00;
        stage_first[stage] <= 1'b0;
        stage_last[stage]  <= 1'b0;
        stage_cut[stage]   <= 1'b0;
      end
    end else if (clear) begin
      for (int stage = 1; stage <= 6; stage++) begin
        stage_valid[stage] <= 2'b00;
        stage_first[stage] <= 1'b0;
        stage_last[stage]  <= 1'b0;
        stage_cut[stage]   <= 1'b0;
      end
    end else begin
      stage_valid[1] <= byte_payload[2:1];
      stage_first[1] <= |byte_first[2:1];
      stage_last[1]  <= |byte_last[2:1];
      stage_cut[1]   <= |byte_cut[2:1];
      stage_valid[2] <= resolved_valid;
      stage_first[2] <= resolved_first;
      stage_last[2]  <= resolved_last;
      stage_cut[2]   <= resolved_cut;
      for (int stage = 3; stage <= 6; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_last[stage]  <= stage_last[stage-1];
        stage_cut[stage]   <= stage_cut[stage-1];
      end
    end
  end

  // output stage
  logic word;
  logic last_error;
  logic any_error;
  logic frame_error;
  logic end_of_frame;

  assign word         = |stage_valid[6];
  assign last_error   = stage_valid[6][1] ? stage_error[6][1] : stage_error[6][0];
  assign any_error    = |stage_error[6];
  assign frame_error  = record_error | (accumulated_error & ~stage_first[6]) | any_error;
  assign end_of_frame = stage_last[6] & (record_end | stage_cut[6]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated_error <= 1'b0;
      gem_valid         <= 2'b00;
      gem_data          <= 16'd0;
      gem_port_id       <= 12'd0;
      gem_sof           <= 1'b0;
      gem_eof           <= 1'b0;
      gem_error         <= 1'b0;
    end else if (clear) begin
      accumulated_error <= 1'b0;
      gem_valid         <= 2'b00;
      gem_data          <= 16'd0;
      gem_port_id       <= 12'd0;
      gem_sof           <= 1'b0;
      gem_eof           <= 1'b0;
      gem_error         <= 1'b0;
    end else begin
      if (word) begin
        accumulated_error <= (accumulated_error & ~stage_first[6]) | any_error;
      end
      gem_valid   <= stage_valid[6];
      gem_data    <= stage_data[6] & {{8{stage_valid[6][1]}}, {8{stage_valid[6][0]}}};
      gem_port_id <= word ? {2'b00, record_port} : 12'd0;
      gem_sof     <= word & stage_first[6] & record_new;
      gem_eof     <= word & end_of_frame;
      gem_error   <= word & (last_error | (end_of_frame & (stage_cut[6] | record_over | frame_error)));
    end
  end

  // the gated registers hold between bursts once the pipeline has drained
  assign clock_enable = clear | sweeping | (|p_valid) | (mode != IDLE) |
                        (|stage_valid[1]) | (|stage_valid[2]) | (|stage_valid[3]) |
                        (|stage_valid[4]) | (|stage_valid[5]) | (|stage_valid[6]) |
                        (|gem_valid) | access_read | access_wait | access_write |
                        fix_valid | event_hec | event_port_range | (|y_burst_first) |
                        y_cw_end | codeword_end | held_fail;

  usrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
