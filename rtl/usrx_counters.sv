module usrx_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          scan_en,
  input  logic          bip_valid,
  input  logic [7:0]    bip_onu,
  input  logic [7:0]    bip_received,
  input  logic [7:0]    bip_computed,
  input  logic          cw_stats_valid,
  input  logic [3:0]    cw_corrected,
  input  logic          cw_uncorrectable,
  input  logic          burst_done,
  input  logic [7:0]    burst_onu,
  input  logic          event_no_descriptor,
  input  logic          event_no_burst,
  input  logic          event_hec,
  input  logic          event_port_range,
  input  logic          event_ploam_crc,
  input  logic          event_dbru_crc,
  input  logic          event_dba_drop,
  input  logic          event_late,
  input  logic          event_slip,
  input  logic          snap_request,
  input  logic [7:0]    snap_onu,
  output logic          snap_done,
  output logic [63:0]   snap_word,
  output logic [143:0]  snap_events,
  output logic          sweep_done,
  input  logic          bist_hold,
  input  logic          bist_enable,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,
  output logic          bist_fail
);

  localparam logic [1:0] ACCESS_NONE     = 2'd0;
  localparam logic [1:0] ACCESS_INPUT    = 2'd1;
  localparam logic [1:0] ACCESS_OUTPUT   = 2'd2;
  localparam logic [1:0] ACCESS_SNAPSHOT = 2'd3;

  logic         gated_clk;
  logic         clock_enable;
  logic         snap_onu_clk;
  logic         snap_capture_clk;

  logic [7:0]   sweep_address;

  logic         input_pending;
  logic [7:0]   input_onu;
  logic [7:0]   input_received;
  logic [7:0]   input_computed;

  logic         output_pending;
  logic [7:0]   output_onu;
  logic [11:0]  corrected_sum;
  logic [8:0]   uncorrectable_sum;

  logic         snap_pending;
  logic [7:0]   snap_address;

  logic [1:0]   read_stage1;
  logic [1:0]   read_stage2;

  logic         write_input;
  logic         write_output;
  logic         slot_free;
  logic         read_input;
  logic         read_output;
  logic         read_snapshot;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_write_mask;
  logic [63:0]  ram_read_data;

  logic [3:0]   bip_mismatch;
  logic [15:0]  bip_total;
  logic [24:0]  corrected_total;
  logic [16:0]  uncorrectable_total;
  logic [63:0]  updated_word;

  logic         staged_clear;
  logic         staged_bip_valid;
  logic [7:0]   staged_bip_onu;
  logic [7:0]   staged_bip_received;
  logic [7:0]   staged_bip_computed;
  logic         staged_cw_stats_valid;
  logic [3:0]   staged_cw_corrected;
  logic         staged_cw_uncorrectable;
  logic         staged_burst_done;
  logic [7:0]   staged_burst_onu;
  logic         staged_snap_request;
  logic [7:0]   staged_snap_onu;
  logic         staged_event_no_descriptor;
  logic         staged_event_no_burst;
  logic         staged_event_hec;
  logic         staged_event_port_range;
  logic         staged_event_ploam_crc;
  logic         staged_event_dbru_crc;
  logic         staged_event_dba_drop;
  logic         staged_event_late;
  logic         staged_event_slip;
  logic [8:0]   event_pulse;
  logic [15:0]  event_count [9];

  // Every input is registered on the free clock first, so that the gate
  // enable comes from flip-flops of this unit and not from units across the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_clear               <= 1'b0;
      staged_bip_valid           <= 1'b0;
      staged_cw_stats_valid      <= 1'b0;
      staged_burst_done          <= 1'b0;
      staged_snap_request        <= 1'b0;
      staged_event_no_descriptor <= 1'b0;
      staged_event_no_burst      <= 1'b0;
      staged_event_hec           <= 1'b0;
      staged_event_port_range    <= 1'b0;
      staged_event_ploam_crc     <= 1'b0;
      staged_event_dbru_crc      <= 1'b0;
      staged_event_dba_drop      <= 1'b0;
      staged_event_late          <= 1'b0;
      staged_event_slip          <= 1'b0;
    end else begin
      staged_clear               <= clear;
      staged_bip_valid           <= bip_valid;
      staged_cw_stats_valid      <= cw_stats_valid;
      staged_burst_done          <= burst_done;
      staged_snap_request        <= snap_request;
      staged_event_no_descriptor <= event_no_descriptor;
      staged_event_no_burst      <= event_no_burst;
      staged_event_hec           <= event_hec;
      staged_event_port_range    <= event_port_range;
      staged_event_ploam_crc     <= event_ploam_crc;
      staged_event_dbru_crc      <= event_dbru_crc;
      staged_event_dba_drop      <= event_dba_drop;
      staged_event_late          <= event_late;
      staged_event_slip          <= event_slip;
    end
  end

  always_ff @(posedge clk) begin
    staged_bip_onu          <= bip_onu;
    staged_bip_received     <= bip_received;
    staged_bip_computed     <= bip_computed;
    staged_cw_corrected     <= cw_corrected;
    staged_cw_uncorrectable <= cw_uncorrectable;
    staged_burst_onu        <= burst_onu;
  end

  // The ONU number is held by the APB handshake and taken with the synchronized request.
  // on clk, since the unit's enable leaves snap_request out
  usrx_clock_gate u_snap_onu_gate (
    .clk         (clk),
    .enable      (snap_request),
    .test_enable (scan_en),
    .gated_clk   (snap_onu_clk)
  );

  always_ff @(posedge snap_onu_clk) begin
    staged_snap_onu <= snap_onu;
  end

  // clock gate
  assign event_pulse = {staged_event_slip, staged_event_late, staged_event_dba_drop, staged_event_dbru_crc,
                        staged_event_ploam_crc, staged_event_port_range, staged_event_hec, staged_event_no_burst,
                        staged_event_no_descriptor};

  assign clock_enable = staged_clear | ~sweep_done | snap_done
                      | staged_bip_valid | staged_cw_stats_valid | staged_burst_done | staged_snap_request | (|event_pulse)
                      | input_pending | output_pending | snap_pending
                      | (|read_stage1) | (|read_stage2);

  usrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sweep after reset and staged_clear
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done    <= 1'b0;
      sweep_address <= 8'd0;
    end else if (staged_clear) begin
      sweep_done    <= 1'b0;
      sweep_address <= 8'd0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // memory slot arbitration
  // each write takes the slot two cycles after its read, without a bypass, because
  // requests of one side for the same onu are at least 20 cycles apart
  assign write_input   = read_stage2 == ACCESS_INPUT;
  assign write_output  = read_stage2 == ACCESS_OUTPUT;
  assign slot_free     = sweep_done & ~write_input & ~write_output;
  assign read_input    = slot_free & input_pending;
  assign read_output   = slot_free & ~input_pending & output_pending;
  assign read_snapshot = slot_free & ~input_pending & ~output_pending & snap_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= ACCESS_NONE;
      read_stage2 <= ACCESS_NONE;
    end else if (staged_clear) begin
      read_stage1 <= ACCESS_NONE;
      read_stage2 <= ACCESS_NONE;
    end else begin
      if (read_input) begin
        read_stage1 <= ACCESS_INPUT;
      end else if (read_output) begin
        read_stage1 <= ACCESS_OUTPUT;
      end else if (read_snapshot) begin
        read_stage1 <= ACCESS_SNAPSHOT;
      end else begin
        read_stage1 <= ACCESS_NONE;
      end
      read_stage2 <= read_stage1;
    end
  end

  // input side request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pending <= 1'b0;
    end else if (staged_clear) begin
      input_pending <= 1'b0;
    end else if (staged_bip_valid) begin
      input_pending <= 1'b1;
    end else if (read_input) begin
      input_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (staged_bip_valid) begin
      input_onu      <= staged_bip_onu;
      input_received <= staged_bip_received;
      input_computed <= staged_bip_computed;
    end
  end

  // output side sums and request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending    <= 1'b0;
      corrected_sum     <= 12'd0;
      uncorrectable_sum <= 9'd0;
    end else if (staged_clear) begin
      output_pending    <= 1'b0;
      corrected_sum     <= 12'd0;
      uncorrectable_sum <= 9'd0;
    end else begin
      if (staged_burst_done) begin
        output_pending <= 1'b1;
      end else if (read_output) begin
        output_pending <= 1'b0;
      end
      if (write_output) begin
        corrected_sum     <= staged_cw_stats_valid ? 12'(staged_cw_corrected) : 12'd0;
        uncorrectable_sum <= staged_cw_stats_valid ? 9'(staged_cw_uncorrectable) : 9'd0;
      end else if (staged_cw_stats_valid) begin
        corrected_sum     <= corrected_sum + 12'(staged_cw_corrected);
        uncorrectable_sum <= uncorrectable_sum + 9'(staged_cw_uncorrectable);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (staged_burst_done) begin
      output_onu <= staged_burst_onu;
    end
  end

  // snapshot request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pending <= 1'b0;
    end else if (staged_clear) begin
      snap_pending <= 1'b0;
    end else if (staged_snap_request) begin
      snap_pending <= 1'b1;
    end else if (read_snapshot) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (staged_snap_request) begin
      snap_address <= staged_snap_onu;
    end
  end

  // field updates
  always_comb begin
    bip_mismatch = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bip_mismatch = bip_mismatch + 4'(input_received[bit_index] ^ ram_read_data[bit_index]);
    end
  end

  assign bip_total           = {1'b0, ram_read_data[23:9]} + (ram_read_data[8] ? 16'(bip_mismatch) : 16'd0);
  assign corrected_total     = {1'b0, ram_read_data[47:24]} + 25'(corrected_sum);
  assign uncorrectable_total = {1'b0, ram_read_data[63:48]} + 17'(uncorrectable_sum);

  assign updated_word[7:0]   = input_computed;
  assign updated_word[8]     = 1'b1;
  assign updated_word[23:9]  = bip_total[15] ? 15'h7FFF : bip_total[14:0];
  assign updated_word[47:24] = corrected_total[24] ? 24'hFFFFFF : corrected_total[23:0];
  assign updated_word[63:48] = uncorrectable_total[16] ? 16'hFFFF : uncorrectable_total[15:0];

  // memory port
  assign ram_enable     = ~sweep_done | write_input | write_output | read_input | read_output | read_snapshot;
  assign ram_write      = ~sweep_done | write_input | write_output;
  assign ram_write_data = sweep_done ? updated_word : 64'd0;
  assign ram_write_mask = {{40{~sweep_done | write_output}}, {24{~sweep_done | write_input}}};

  always_comb begin
    if (!sweep_done) begin
      ram_address = sweep_address;
    end else if (write_input || read_input) begin
      ram_address = input_onu;
    end else if (write_output || read_output) begin
      ram_address = output_onu;
    end else begin
      ram_address = snap_address;
    end
  end

  usrx_sram_256x64 u_counter_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (ram_enable),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (ram_read_data),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // event counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 9; index++) begin
        event_count[index] <= 16'd0;
      end
    end else if (staged_clear) begin
      for (int index = 0; index < 9; index++) begin
        event_count[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (event_pulse[index] && event_count[index] != 16'hFFFF) begin
          event_count[index] <= event_count[index] + 16'd1;
        end
      end
    end
  end

  // snapshot result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_done <= 1'b0;
    end else if (staged_clear) begin
      snap_done <= 1'b0;
    end else begin
      snap_done <= read_stage2 == ACCESS_SNAPSHOT;
    end
  end

  // under the unit gate, whose enable holds read_stage2
  usrx_clock_gate u_snap_capture_gate (
    .clk         (gated_clk),
    .enable      (read_stage2 == ACCESS_SNAPSHOT),
    .test_enable (scan_en),
    .gated_clk   (snap_capture_clk)
  );

  always_ff @(posedge snap_capture_clk) begin
    snap_word <= ram_read_data;
    for (int index = 0; index < 9; index++) begin
      snap_events[16*index +: 16] <= event_count[index];
    end
  end

endmodule
