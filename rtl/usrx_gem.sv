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

  // context row: open, error and length in [15:0], pending and tag in
  // [28:16], verdicts of points in [39:32]
  localparam int OPEN_BIT    = 15;
  localparam int ERROR_BIT   = 14;
  localparam int PENDING_BIT = 16;
  localparam int TAG_LOW     = 17;
  localparam int TAG_BITS    = 12;
  localparam int VERDICT_LOW = 32;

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

  // fragments left pending on a codeword's verdict
  logic        codeword_end;
  logic        previous_end;
  logic        codeword_fail;
  logic        word_closing;
  logic        ending_end;
  logic        hold_candidate;
  logic        fix_hold;
  logic        merge_hold;
  logic        point;
  logic        point_fail;
  logic [11:0] serial;
  logic [11:0] previous_serial;
  logic [11:0] next_serial;
  logic        last_fail;
  logic [1:0]  verdict_pending;
  logic        hold_since_point;
  logic        late_read;
  logic        late_wait;
  logic        late_valid;
  logic        late_row;
  logic        late_defer;
  logic [2:0]  scrub_state;
  logic        scrub_bank;
  logic        scrub_credit;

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
  // state that the previous one wrote from the memory itself. The two banks
  // have their own address, so one can read a verdict while the other writes.
  logic        sweeping;
  logic        fix_need;
  logic        fix_alone;
  logic        bank;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [8:0]  ram_address    [2];
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data  [2];

  // A fragment that continues in a later burst but saw a payload error, was
  // cut by the end of its burst, or waits for its codeword's verdict, is fixed
  // up in its context one cycle after its last byte. Before the write-back the
  // fix-up is merged into it, after it the fix-up is written alone, still
  // ahead of the next read.
  assign sweeping  = ~sweep_done;
  assign fix_need  = fix_valid & ~info_end & (fix_cut | fix_error | fix_hold);
  assign fix_alone = fix_need & ~access_read & ~access_wait & ~access_write;
  assign bank      = info_port[0];

  // A codeword's failure is marked on its last data byte, after the contexts
  // of fragments that ended earlier in it without ending their frames. Each
  // such fragment leaves its context pending on the codeword: the pending bit
  // and the codeword's serial number. A verdict point is a codeword's end, or
  // the end of a burst without FEC in which a fragment was left pending; the
  // serial counts the points, and each point's verdict (failed or not) is
  // written into both banks, bit 32 + s[2:0] of row s[11:3]. A header that
  // reads a pending context resolves it by the last verdict register if its
  // point was the last one, and by a read of the verdict in the other bank in
  // the cycle of the write-back if it was older. If its point has not come,
  // the write-back clears it: the header's fragment then ends open before the
  // point and is held again, holds the codeword's last data byte, or ends its
  // frame inside the codeword, which leaves without the failure.
  // That verdict is known two cycles later: it is applied to the frame's end
  // at the output, and its error bit is merged into the next access of the
  // same Port-ID or written alone. A fragment that ends in the word of the
  // last data byte, or of the burst's last byte, takes the failure with its
  // own fix-up. A fragment whose last byte is the deferred byte belongs to the
  // header being decoded, and its word is the one before p.
  assign codeword_fail  = |p_error;
  assign ending_end     = decoding ? decode_frame_end : info_end;
  assign word_closing   = byte_last[0] ? (previous_end | deferred_last) : (codeword_end | (|p_last));
  assign hold_candidate = end_event & ~end_cut & ~ending_end & ~word_closing;
  assign point          = sweep_done & (codeword_end | ((|p_last) & hold_since_point));
  assign point_fail     = codeword_end & codeword_fail;
  // The serial steps as a 12-bit LFSR (x^12 + x^6 + x^4 + x + 1, period
  // 4,095, never zero), so that the point before it follows by a shift.
  assign next_serial     = {serial[10:0], serial[11] ^ serial[5] ^ serial[3] ^ serial[0]};
  assign previous_serial = {serial[0] ^ serial[6] ^ serial[4] ^ serial[1], serial[11:1]};

  // The row under examination: the context at its write-back, the context
  // whose late verdict arrives, or the scrub's context. The tag checks and the
  // verdict pick are shared by the three, which never meet in one cycle.
  logic        exam_bank;
  logic [31:0] exam_row;
  logic [11:0] exam_tag;
  logic        tag_current;
  logic        tag_previous;
  logic [7:0]  verdicts;
  logic        verdict_bit;

  assign exam_bank    = access_write ? bank : (late_valid ? record_port[0] : scrub_bank);
  assign exam_row     = exam_bank ? ram_read_data[1][31:0] : ram_read_data[0][31:0];
  assign exam_tag     = exam_row[TAG_LOW +: TAG_BITS];
  assign tag_current  = exam_tag == serial;
  assign tag_previous = exam_tag == previous_serial;
  assign verdicts     = exam_bank ? ram_read_data[0][VERDICT_LOW +: 8] : ram_read_data[1][VERDICT_LOW +: 8];
  assign verdict_bit  = verdicts[exam_tag[2:0]];

  logic [15:0] context_word;
  logic        context_open;
  logic [13:0] base_length;
  logic        base_error;
  logic [14:0] total_length;
  logic        close;
  logic        sticky_error;
  logic [31:0] writeback_word;
  logic        row_pending;
  logic        resolved_now;
  logic        new_pending;

  assign context_word = exam_row[15:0];
  assign context_open = context_word[OPEN_BIT];
  assign base_length  = context_open ? context_word[13:0] : 14'd0;
  assign base_error   = context_open & context_word[ERROR_BIT];
  assign total_length = {1'b0, base_length} + {3'd0, info_pli};
  assign close        = info_end | merge_cut | (fix_need & fix_cut);
  assign row_pending  = context_open & exam_row[PENDING_BIT];
  assign resolved_now = row_pending & tag_previous & last_fail;
  assign late_read    = access_write & row_pending & ~tag_current & ~tag_previous;
  assign new_pending  = merge_hold | (fix_need & fix_hold);
  assign sticky_error = base_error | info_error | merge_error | (fix_need & fix_error) | resolved_now;

  always_comb begin
    writeback_word = 32'd0;
    if (!close) begin
      writeback_word[OPEN_BIT]             = 1'b1;
      writeback_word[ERROR_BIT]            = sticky_error;
      writeback_word[13:0]                 = total_length[14] ? 14'h3FFF : total_length[13:0];
      writeback_word[PENDING_BIT]          = new_pending;
      writeback_word[TAG_LOW +: TAG_BITS]  = serial;
    end
  end

  // Verdict read for the header in its write-back, seen in t + 6. The bank
  // that holds the context is not read again before t + 7, so its read data
  // still gives the tag. The error bit goes into a header of the same Port-ID
  // that has read its context already, or is written in t + 6, or in t + 7
  // when a header of another Port-ID reads the same bank in t + 6.
  logic       late_bank;
  logic       late_fail;
  logic       late_set;
  logic       late_merge;
  logic       late_conflict;
  logic       late_write;

  assign late_bank     = record_port[0];
  assign late_fail     = late_valid & verdict_bit;
  assign late_set      = late_fail & late_row;
  assign late_merge    = late_set & (access_read | access_wait) & (info_port == record_port);
  assign late_conflict = access_read & (bank == late_bank);
  assign late_write    = (late_set & ~late_merge & ~late_conflict) | late_defer;

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(late_write && (access_write || (fix_alone && info_port != record_port))))
      else $error("%m: a late verdict's write meets another access");
      assert (!(point && (verdict_pending != 2'b00)))
      else $error("%m: a verdict point comes before the last one's verdict is written");
    end
  end

  // The scrub visits one context a verdict point, in a quiet stretch: it
  // resolves a context left pending by a Port-ID that has not been read since,
  // long before the serial comes round again. Any other access aborts it.
  localparam logic [2:0] SCRUB_IDLE    = 3'd0;
  localparam logic [2:0] SCRUB_READ    = 3'd1;
  localparam logic [2:0] SCRUB_LOOK    = 3'd2;
  localparam logic [2:0] SCRUB_VERDICT = 3'd3;
  localparam logic [2:0] SCRUB_WRITE   = 3'd4;

  logic       quiet;
  logic [2:0] scrub_next;
  logic       scrub_advance;
  logic [1:0] verdict_go;
  logic [1:0] verdict_select;
  logic       sweep_select;

  assign quiet = sweep_done & ~access_start & ~access_read & ~access_wait & ~access_write & ~fix_valid &
                 ~late_wait & ~late_valid & ~late_defer & (verdict_pending == 2'b00) & ~point;

  // One write-data bus and one mask serve both banks: a write goes to one bank
  // at a time, except the sweep and a verdict written into both at once. The
  // verdict bits always carry the last verdict, and the mask picks the bit.
  always_comb begin
    ram_enable     = 2'b00;
    ram_write      = 2'b00;
    ram_write_data = {24'd0, {8{last_fail}}, 32'd0};
    ram_write_mask = 64'd0;
    verdict_go     = 2'b00;
    verdict_select = 2'b00;
    sweep_select   = sweeping;
    scrub_next     = SCRUB_IDLE;
    scrub_advance  = 1'b0;
    ram_write_data[PENDING_BIT]         = fix_hold;
    ram_write_data[TAG_LOW +: TAG_BITS] = serial;
    ram_write_data[ERROR_BIT]           = ~fix_cut;
    if (sweeping) begin
      ram_enable     = 2'b11;
      ram_write      = 2'b11;
      ram_write_data = 64'd0;
      ram_write_mask = {64{1'b1}};
    end else begin
      // header read and write-back, and the verdict read in the other bank
      if (access_read || access_write) begin
        ram_enable[bank] = 1'b1;
        ram_write[bank]  = access_write;
      end
      if (access_write) begin
        ram_write_data[31:0] = writeback_word;
        ram_write_mask[31:0] = 32'hFFFF_FFFF;
      end
      if (late_read) begin
        ram_enable[~bank]     = 1'b1;
        verdict_select[~bank] = 1'b1;
      end
      // fix-up alone, on the context of the header of its fragment
      if (fix_alone) begin
        ram_enable[bank] = 1'b1;
        ram_write[bank]  = 1'b1;
        if (fix_cut) begin
          ram_write_mask[31:0] = 32'hFFFF_FFFF;
        end else begin
          ram_write_mask[ERROR_BIT]           = fix_error;
          ram_write_mask[PENDING_BIT]         = fix_hold;
          ram_write_mask[TAG_LOW +: TAG_BITS] = {TAG_BITS{fix_hold}};
        end
      end
      // late verdict's error bit, with a fix-up of the same context
      if (late_write) begin
        ram_enable[late_bank]     = 1'b1;
        ram_write[late_bank]      = 1'b1;
        ram_write_data[ERROR_BIT] = 1'b1;
        ram_write_mask[ERROR_BIT] = 1'b1;
      end
      // verdict of the last point, in the free banks of a cycle without another write
      if (ram_write == 2'b00) begin
        for (int k = 0; k < 2; k++) begin
          if (verdict_pending[k] && !ram_enable[k]) begin
            verdict_go[k]     = 1'b1;
            verdict_select[k] = 1'b1;
            ram_enable[k]     = 1'b1;
            ram_write[k]      = 1'b1;
          end
        end
        if (verdict_go != 2'b00) begin
          ram_write_mask[VERDICT_LOW + 32'(previous_serial[2:0])] = 1'b1;
        end
      end
      // scrub
      if (quiet) begin
        case (scrub_state)
          SCRUB_IDLE: begin
            if (scrub_credit) begin
              ram_enable[scrub_bank]  = 1'b1;
              sweep_select            = 1'b1;
              scrub_next              = SCRUB_READ;
            end
          end
          SCRUB_READ: begin
            scrub_next = SCRUB_LOOK;
          end
          SCRUB_LOOK: begin
            if (!exam_row[PENDING_BIT] || tag_current || tag_previous) begin
              scrub_advance = 1'b1;
            end else begin
              ram_enable[~scrub_bank]     = 1'b1;
              verdict_select[~scrub_bank] = 1'b1;
              scrub_next                  = SCRUB_VERDICT;
            end
          end
          SCRUB_VERDICT: begin
            scrub_next = SCRUB_WRITE;
          end
          default: begin
            ram_enable[scrub_bank]      = 1'b1;
            ram_write[scrub_bank]       = 1'b1;
            sweep_select                = 1'b1;
            ram_write_mask[ERROR_BIT]   = verdict_bit;
            ram_write_mask[PENDING_BIT] = 1'b1;
            scrub_advance               = 1'b1;
          end
        endcase
      end
    end
  end


  // Addresses: a bank takes a bitmap row for a verdict read or write, the row
  // of the late verdict's context, or else the sweep's and scrub's row or the
  // current header's row.
  logic [8:0] own_address;
  logic [8:0] verdict_address;

  assign own_address     = sweep_select ? sweep_address : info_port[9:1];
  assign verdict_address = (verdict_go != 2'b00) ? previous_serial[11:3] : exam_tag[11:3];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (verdict_select[k]) begin
        ram_address[k] = verdict_address;
      end else if (late_write && late_bank == k[0]) begin
        ram_address[k] = record_port[9:1];
      end else begin
        ram_address[k] = own_address;
      end
    end
  end

  usrx_sram_512x64 u_context_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (ram_enable[0]),
    .write        (ram_write[0]),
    .address      (ram_address[0]),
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
    .write        (ram_write[1]),
    .address      (ram_address[1]),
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

  // access sequence, fix-ups, verdict points, scrub and sweep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read      <= 1'b0;
      access_wait      <= 1'b0;
      access_write     <= 1'b0;
      fix_valid        <= 1'b0;
      fix_cut          <= 1'b0;
      fix_error        <= 1'b0;
      fix_hold         <= 1'b0;
      merge_cut        <= 1'b0;
      merge_error      <= 1'b0;
      merge_hold       <= 1'b0;
      codeword_end     <= 1'b0;
      previous_end     <= 1'b0;
      serial           <= 12'd1;
      last_fail        <= 1'b0;
      verdict_pending  <= 2'b00;
      hold_since_point <= 1'b0;
      late_wait        <= 1'b0;
      late_valid       <= 1'b0;
      late_row         <= 1'b0;
      late_defer       <= 1'b0;
      scrub_state      <= SCRUB_IDLE;
      scrub_bank       <= 1'b0;
      scrub_credit     <= 1'b0;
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
      fix_hold         <= 1'b0;
      merge_cut        <= 1'b0;
      merge_error      <= 1'b0;
      merge_hold       <= 1'b0;
      codeword_end     <= 1'b0;
      previous_end     <= 1'b0;
      serial           <= 12'd1;
      last_fail        <= 1'b0;
      verdict_pending  <= 2'b00;
      hold_since_point <= 1'b0;
      late_wait        <= 1'b0;
      late_valid       <= 1'b0;
      late_row         <= 1'b0;
      late_defer       <= 1'b0;
      scrub_state      <= SCRUB_IDLE;
      scrub_bank       <= 1'b0;
      scrub_credit     <= 1'b0;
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
      fix_hold     <= hold_candidate & ~point;

      // fix-ups and verdicts merged into the write-back; a fragment left
      // pending whose point comes before the write-back takes its verdict
      if (access_write) begin
        merge_cut   <= 1'b0;
        merge_error <= 1'b0;
        merge_hold  <= 1'b0;
      end else begin
        if (fix_need && (access_read || access_wait)) begin
          merge_cut   <= merge_cut | fix_cut;
          merge_error <= merge_error | fix_error | late_merge |
                         ((merge_hold | fix_hold) & point & codeword_fail);
          merge_hold  <= (merge_hold | fix_hold) & ~point;
        end else begin
          merge_error <= merge_error | late_merge | (merge_hold & point & codeword_fail);
          merge_hold  <= merge_hold & ~point;
        end
      end

      // verdict points
      codeword_end <= y_cw_end;
      previous_end <= codeword_end;
      verdict_pending <= verdict_pending & ~verdict_go;
      if (point) begin
        serial           <= next_serial;
        last_fail        <= point_fail;
        verdict_pending  <= 2'b11;
        hold_since_point <= 1'b0;
        scrub_credit     <= 1'b1;
      end else if (hold_candidate) begin
        hold_since_point <= 1'b1;
      end

      // late verdict
      late_wait  <= late_read;
      late_valid <= late_wait;
      if (late_read) begin
        late_row <= ~close;
      end
      late_defer <= late_set & ~late_merge & late_conflict;

      // scrub
      scrub_state <= scrub_next;
      if (scrub_advance) begin
        {sweep_address, scrub_bank} <= {sweep_address, scrub_bank} + 10'd1;
        scrub_credit                <= 1'b0;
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

  // frame state, taken with the context
  always_ff @(posedge gated_clk) begin
    if (access_write) begin
      record_port  <= info_port;
      record_new   <= ~context_open;
      record_error <= base_error | info_error | merge_error | resolved_now;
      record_over  <= total_length > {1'b0, limit};
      record_end   <= info_end;
    end else if (late_fail) begin
      record_error <= 1'b1;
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
  assign frame_error  = record_error | late_fail | (accumulated_error & ~stage_first[6]) | any_error;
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
                        y_cw_end | codeword_end | (|verdict_pending) | late_wait | late_valid |
                        late_defer | scrub_credit | (scrub_state != SCRUB_IDLE);

  usrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
