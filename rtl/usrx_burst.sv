module usrx_burst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  y_valid,
  input  logic [15:0] y_data,
  input  logic [1:0]  y_burst_first,
  input  logic [1:0]  y_burst_data_last,
  input  logic [1:0]  y_error,
  input  logic        out_valid,
  input  logic [7:0]  out_onu,
  input  logic [11:0] out_alloc,
  input  logic [4:0]  out_flags,
  output logic        out_pop,
  output logic [1:0]  p_valid,
  output logic [15:0] p_data,
  output logic [1:0]  p_first,
  output logic [1:0]  p_last,
  output logic [1:0]  p_error,
  output logic        burst_done,
  output logic [7:0]  burst_onu,
  output logic        dba_valid,
  input  logic        dba_ready,
  output logic        dba_type,
  output logic [95:0] dba_data,
  output logic        event_ploam_crc,
  output logic        event_dbru_crc,
  output logic        event_dba_drop
);

  // The output register and the slots hold up to four messages, so one of
  // the four slots is always free for the message being received.
  localparam int SLOTS = 4;

  // crc-8, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  logic [7:0]  byte_count;
  logic [7:0]  crc;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [1:0]  slot_count;
  logic [95:0] slot_data [SLOTS];
  logic        slot_type [SLOTS];

  // burst layout from the descriptor flags
  logic       has_plsu;
  logic       has_ploam;
  logic [1:0] dbru_mode;
  logic       has_dbru;
  logic [7:0] dbru_start;
  logic [7:0] report_bytes;
  logic [7:0] dbru_check_index;
  logic [7:0] gem_start;

  assign has_plsu  = out_flags[4];
  assign has_ploam = out_flags[3];
  assign dbru_mode = out_flags[1:0];
  assign has_dbru  = dbru_mode != 2'd0;

  always_comb begin
    case (dbru_mode)
      2'd1:    report_bytes = 8'd1;
      2'd2:    report_bytes = 8'd2;
      2'd3:    report_bytes = 8'd4;
      default: report_bytes = 8'd0;
    endcase
  end

  assign dbru_start       = 8'd3 + (has_ploam ? 8'd13 : 8'd0) + (has_plsu ? 8'd120 : 8'd0);
  assign dbru_check_index = dbru_start + report_bytes;
  assign gem_start        = has_dbru ? dbru_check_index + 8'd1 : dbru_start;

  // byte index within the burst
  logic [7:0] lane_index [2];
  logic [7:0] count_next;

  always_comb begin
    lane_index[0] = y_burst_first[0] ? 8'd0 : byte_count;
    lane_index[1] = y_burst_first[1] ? 8'd0 : lane_index[0] + 8'(y_valid[0]);
    count_next    = lane_index[1] + 8'(y_valid[1]);
  end

  // lane classification
  logic [1:0] ploam_byte;
  logic [1:0] ploam_check;
  logic [1:0] ploam_first;
  logic [1:0] dbru_byte;
  logic [1:0] dbru_check;
  logic [1:0] dbru_first;
  logic [1:0] gem_byte;
  logic [7:0] dbru_offset [2];
  logic [3:0] message_position [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      dbru_offset[lane] = lane_index[lane] - dbru_start;
      ploam_byte[lane]  = y_valid[lane] & has_ploam & (lane_index[lane] >= 8'd3) & (lane_index[lane] <= 8'd14);
      ploam_check[lane] = y_valid[lane] & has_ploam & (lane_index[lane] == 8'd15);
      ploam_first[lane] = y_valid[lane] & has_ploam & (lane_index[lane] == 8'd3);
      dbru_byte[lane]   = y_valid[lane] & has_dbru & (lane_index[lane] >= dbru_start) &
                          (dbru_offset[lane] < report_bytes);
      dbru_check[lane]  = y_valid[lane] & has_dbru & (lane_index[lane] == dbru_check_index);
      dbru_first[lane]  = y_valid[lane] & has_dbru & (lane_index[lane] == dbru_start);
      gem_byte[lane]    = y_valid[lane] & (lane_index[lane] >= gem_start);
      // byte position in the slot: PLOAMu bytes descend from 11, DBRu reports ascend from 0
      message_position[lane] = ploam_byte[lane] ? 4'(8'd14 - lane_index[lane]) : dbru_offset[lane][3:0];
    end
  end

  // message stage: the CRC and the queue work one cycle behind Y
  logic [1:0]  stage_ploam_byte;
  logic [1:0]  stage_ploam_check;
  logic [1:0]  stage_ploam_first;
  logic [1:0]  stage_dbru_byte;
  logic [1:0]  stage_dbru_check;
  logic [1:0]  stage_dbru_first;
  logic [3:0]  stage_position [2];
  logic [7:0]  stage_onu;
  logic [11:0] stage_alloc;

  always_ff @(posedge clk) begin
    stage_onu   <= out_onu;
    stage_alloc <= out_alloc;
    for (int lane = 0; lane < 2; lane++) begin
      stage_position[lane] <= message_position[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ploam_byte  <= 2'b00;
      stage_ploam_check <= 2'b00;
      stage_ploam_first <= 2'b00;
      stage_dbru_byte   <= 2'b00;
      stage_dbru_check  <= 2'b00;
      stage_dbru_first  <= 2'b00;
    end else if (clear) begin
      stage_ploam_byte  <= 2'b00;
      stage_ploam_check <= 2'b00;
      stage_ploam_first <= 2'b00;
      stage_dbru_byte   <= 2'b00;
      stage_dbru_check  <= 2'b00;
      stage_dbru_first  <= 2'b00;
    end else begin
      stage_ploam_byte  <= ploam_byte;
      stage_ploam_check <= ploam_check;
      stage_ploam_first <= ploam_first;
      stage_dbru_byte   <= dbru_byte;
      stage_dbru_check  <= dbru_check;
      stage_dbru_first  <= dbru_first;
    end
  end

  // crc over both lanes, restarted at the first byte of each message
  logic [7:0] lane_crc [2];
  logic [1:0] crc_good;

  always_comb begin
    logic [7:0] running;
    running = crc;
    for (int lane = 0; lane < 2; lane++) begin
      if (stage_ploam_byte[lane] | stage_ploam_check[lane] | stage_dbru_byte[lane] | stage_dbru_check[lane]) begin
        running = crc_step((stage_ploam_first[lane] | stage_dbru_first[lane]) ? 8'd0 : running,
                           p_data[8*lane +: 8]);
      end
      lane_crc[lane] = running;
      crc_good[lane] = running == 8'd0;
    end
  end

  // queue; a complete message finds room unless four are waiting
  logic       room;
  logic       ploam_take;
  logic       ploam_pass;
  logic       ploam_fail;
  logic       dbru_defer;
  logic       dbru_held;
  logic [7:0] dbru_held_byte;
  logic       dbru_take;
  logic       dbru_pass;
  logic       dbru_fail;
  logic       passed;
  logic       commit;
  logic       dropped;
  logic       load;

  assign room       = (3'(dba_valid) + 3'(slot_count)) < 3'd4;
  assign ploam_take = |stage_ploam_first;
  assign ploam_pass = |(stage_ploam_check & crc_good);
  assign ploam_fail = |(stage_ploam_check & ~crc_good);

  // a first DBRu byte beside the PLOAMu check byte waits one cycle, so the
  // PLOAMu commit has moved write_slot before the DBRu is written
  assign dbru_defer = stage_ploam_check[0] & stage_dbru_first[1];
  assign dbru_take  = ((|stage_dbru_first) & ~dbru_defer) | dbru_held;
  assign dbru_pass  = |(stage_dbru_check & crc_good);
  assign dbru_fail  = |(stage_dbru_check & ~crc_good);

  assign passed  = ploam_pass | dbru_pass;
  assign commit  = passed & room;
  assign dropped = passed & ~room;
  assign load    = (~dba_valid | dba_ready) & (slot_count != 2'd0);

  // message bytes are written straight into the slot at write_slot
  logic [11:0] byte_write;
  logic [95:0] byte_bus;

  always_comb begin
    byte_bus   = {44'd0, stage_onu, stage_alloc, 24'd0, dbru_held_byte};
    byte_write = {{11{dbru_take}}, dbru_held};
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 12; position++) begin
        if ((stage_ploam_byte[lane] || (stage_dbru_byte[lane] && !(dbru_defer && lane == 1))) &&
            stage_position[lane] == 4'(position)) begin
          byte_write[position]      = 1'b1;
          byte_bus[8*position +: 8] = p_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    dbru_held_byte <= p_data[15:8];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_slot == 2'(slot)) begin
        for (int position = 0; position < 12; position++) begin
          if (byte_write[position]) begin
            slot_data[slot][8*position +: 8] <= byte_bus[8*position +: 8];
          end
        end
        if (ploam_take || dbru_take) begin
          slot_type[slot] <= dbru_take;
        end
      end
    end
  end

  // parser and queue control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count  <= 8'd0;
      crc         <= 8'd0;
      dbru_held   <= 1'b0;
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      slot_count  <= 2'd0;
    end else if (clear) begin
      byte_count  <= 8'd0;
      crc         <= 8'd0;
      dbru_held   <= 1'b0;
      write_slot  <= 2'd0;
      read_slot   <= 2'd0;
      slot_count  <= 2'd0;
    end else begin
      // the count stops once every overhead part is behind it
      if ((|y_burst_first) || !(byte_count[7] && byte_count[6])) begin
        byte_count <= count_next;
      end
      crc <= lane_crc[1];
      dbru_held <= dbru_defer;
      if (commit) begin
        write_slot <= write_slot + 2'd1;
      end
      if (load) begin
        read_slot <= read_slot + 2'd1;
      end
      slot_count <= slot_count + 2'(commit) - 2'(load);
    end
  end

  // oldest message, zero while none waits
  logic [95:0] read_data;
  logic        read_type;

  always_comb begin
    read_data = 96'd0;
    read_type = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load && read_slot == 2'(slot)) begin
        read_data = read_data | slot_data[slot];
        read_type = read_type | slot_type[slot];
      end
    end
  end

  // dba output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dba_valid <= 1'b0;
      dba_type  <= 1'b0;
      dba_data  <= 96'd0;
    end else if (clear) begin
      dba_valid <= 1'b0;
      dba_type  <= 1'b0;
      dba_data  <= 96'd0;
    end else if (!dba_valid || dba_ready) begin
      dba_valid <= load;
      dba_type  <= read_type;
      dba_data  <= read_data;
    end
  end

  // p stream and burst end
  logic burst_end;

  assign burst_end = |(y_valid & y_burst_data_last);
  assign out_pop   = out_valid & burst_end;

  always_ff @(posedge clk) begin
    p_data <= y_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid         <= 2'b00;
      p_first         <= 2'b00;
      p_last          <= 2'b00;
      p_error         <= 2'b00;
      burst_done      <= 1'b0;
      burst_onu       <= 8'd0;
      event_ploam_crc <= 1'b0;
      event_dbru_crc  <= 1'b0;
      event_dba_drop  <= 1'b0;
    end else if (clear) begin
      p_valid         <= 2'b00;
      p_first         <= 2'b00;
      p_last          <= 2'b00;
      p_error         <= 2'b00;
      burst_done      <= 1'b0;
      burst_onu       <= 8'd0;
      event_ploam_crc <= 1'b0;
      event_dbru_crc  <= 1'b0;
      event_dba_drop  <= 1'b0;
    end else begin
      p_valid <= gem_byte;
      for (int lane = 0; lane < 2; lane++) begin
        p_first[lane] <= gem_byte[lane] & (lane_index[lane] == gem_start);
      end
      p_last          <= gem_byte & y_burst_data_last;
      p_error         <= gem_byte & y_error;
      burst_done      <= burst_end;
      if (burst_end) begin
        burst_onu <= out_onu;
      end
      event_ploam_crc <= ploam_fail;
      event_dbru_crc  <= dbru_fail;
      event_dba_drop  <= dropped;
    end
  end

endmodule
