module usrx_apb (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         request_toggle,
  output logic         request_phase,
  output logic [1:0]   request_kind,
  output logic [56:0]  request_data,
  input  logic         acknowledge_toggle,
  input  logic         response_ok,
  input  logic         snap_wait,
  input  logic         config_loaded,
  input  logic         core_ready,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic [9:0]   mbist_fail,
  input  logic [1:0]   port_up,
  input  logic [63:9]  snap0_word,
  input  logic [143:0] snap0_events,
  input  logic [63:9]  snap1_word,
  input  logic [143:0] snap1_events
);

  localparam logic [1:0] REQUEST_CONFIG   = 2'd1;
  localparam logic [1:0] REQUEST_SNAPSHOT = 2'd2;
  localparam logic [1:0] REQUEST_MBIST    = 2'd3;

  localparam logic [4:0] INDEX_ID             = 5'd0;
  localparam logic [4:0] INDEX_DELIMITER      = 5'd1;
  localparam logic [4:0] INDEX_THRESHOLD      = 5'd2;
  localparam logic [4:0] INDEX_MAX_FRAME      = 5'd3;
  localparam logic [4:0] INDEX_STATUS         = 5'd4;
  localparam logic [4:0] INDEX_MBIST_CONTROL  = 5'd5;
  localparam logic [4:0] INDEX_MBIST_RESULT   = 5'd6;
  localparam logic [4:0] INDEX_UNLISTED       = 5'd7;
  localparam logic [4:0] INDEX_COUNTER_SELECT = 5'd8;
  localparam logic [4:0] INDEX_BIP_ERRORS     = 5'd9;
  localparam logic [4:0] INDEX_CORRECTED      = 5'd10;
  localparam logic [4:0] INDEX_UNCORRECTABLE  = 5'd11;
  localparam logic [4:0] INDEX_EVENT0         = 5'd12;
  localparam logic [4:0] INDEX_EVENT1         = 5'd13;
  localparam logic [4:0] INDEX_EVENT2         = 5'd14;
  localparam logic [4:0] INDEX_EVENT3         = 5'd15;
  localparam logic [4:0] INDEX_FRAME_MATCH    = 5'd16;
  localparam logic [4:0] INDEX_EVENT_SLIP     = 5'd17;

  logic         acknowledge_seen;
  logic         acknowledge_late;
  logic         response_ok_seen;
  logic         snap_wait_seen;
  logic         config_loaded_seen;
  logic         core_ready_seen;
  logic         mbist_running_seen;
  logic         mbist_done_seen;
  logic [1:0]   port_up_seen;

  logic [3:0]   settle_count;
  logic         settled;
  logic         load_pending;
  logic         wait_for_load;

  logic [23:0]  delimiter;
  logic [2:0]   threshold;
  logic [13:0]  max_frame;
  logic [7:0]   match_range;
  logic [7:0]   late_margin;
  logic [8:0]   counter_select;
  logic [14:0]  bip_errors;
  logic [23:0]  corrected;
  logic [15:0]  uncorrectable;
  logic [143:0] events;
  logic [9:0]   mbist_result;
  logic [9:0]   mbist_shown;
  logic [2:0]   mbist_done_history;
  logic         mbist_done_shown;

  logic [4:0]   register_index;
  logic         address_listed;
  logic         config_write;
  logic         snapshot_write;
  logic         mbist_write;
  logic         core_write;
  logic         launch_needed;
  logic         request_open;
  logic         core_request_open;
  logic         access_open;
  logic         hold_off;
  logic         access_now;
  logic         access_error;
  logic         complete_now;
  logic         channel_idle;
  logic         channel_free;
  logic         response;
  logic         complete_response;
  logic         abort_request;
  logic         load_needed;
  logic         launch_load;
  logic         launch_access;
  logic [31:0]  read_value;

  // clk status
  usrx_sync #(
    .WIDTH (9)
  ) u_status_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in ({acknowledge_toggle, response_ok, snap_wait, config_loaded, core_ready, mbist_running, mbist_done,
                port_up}),
    .sync_out ({acknowledge_seen, response_ok_seen, snap_wait_seen, config_loaded_seen, core_ready_seen,
                mbist_running_seen, mbist_done_seen, port_up_seen})
  );

  // Launches wait 15 cycles after reset, so that a request that clk took as presetn fell is
  // already seen in the synchronized acknowledge and snap_wait.
  assign settled = &settle_count;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // address decode
  assign register_index = apb_paddr[6:2];
  assign address_listed = (apb_paddr[11:7] == 5'd0) & (apb_paddr[1:0] == 2'd0) & (register_index != INDEX_UNLISTED)
                        & (register_index <= INDEX_EVENT_SLIP);
  assign config_write   = apb_pwrite & address_listed
                        & ((register_index == INDEX_DELIMITER) | (register_index == INDEX_THRESHOLD)
                           | (register_index == INDEX_MAX_FRAME) | (register_index == INDEX_FRAME_MATCH));
  assign snapshot_write = apb_pwrite & address_listed & (register_index == INDEX_COUNTER_SELECT);
  assign mbist_write    = apb_pwrite & address_listed & (register_index == INDEX_MBIST_CONTROL);
  assign core_write     = snapshot_write | mbist_write;
  assign launch_needed  = snapshot_write | (mbist_write & apb_pwdata[0]);

  // access sequencing
  assign core_request_open = request_open & request_kind[1];
  assign access_open  = apb_psel & ~apb_pready & ~core_request_open;
  assign hold_off     = ~settled | (wait_for_load & core_ready_seen);
  assign access_now   = access_open & ~hold_off;
  assign access_error = ~address_listed | (core_write & ~core_ready_seen);
  assign complete_now = access_now & ~(launch_needed & core_ready_seen);

  // request channel
  // A response is taken a cycle after the synchronized acknowledge, so response_ok_seen is
  // current even when rst_n cleared both together.
  assign channel_idle      = (acknowledge_seen == request_toggle) & (acknowledge_late == request_toggle)
                           & ~snap_wait_seen;
  assign channel_free      = ~request_open & channel_idle & settled;
  assign response          = request_open & (acknowledge_late == request_toggle);
  assign complete_response = response & request_kind[1];
  // core_ready also falls as the request's own MBIST run starts, so a request is ended on
  // config_loaded, which only rst_n clears.
  assign abort_request     = core_request_open & ~response & ~config_loaded_seen;
  assign load_needed       = load_pending | ~config_loaded_seen;
  assign launch_load       = channel_free & load_needed;
  assign launch_access     = channel_free & ~load_needed & access_now & launch_needed & core_ready_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_toggle   <= 1'b0;
      request_open     <= 1'b0;
      acknowledge_late <= 1'b0;
      load_pending     <= 1'b1;
      wait_for_load    <= 1'b1;
    end else begin
      acknowledge_late <= acknowledge_seen;

      if (launch_load || launch_access) begin
        request_toggle <= ~request_toggle;
        request_open   <= 1'b1;
      end else if (response || abort_request) begin
        request_open <= 1'b0;
      end

      // a write in the launch cycle is not in the launched copy, so it keeps the load pending
      if (complete_now && config_write) begin
        load_pending <= 1'b1;
      end else if (launch_load) begin
        load_pending <= 1'b0;
      end

      if (response && request_kind == REQUEST_CONFIG) begin
        wait_for_load <= 1'b0;
      end
    end
  end

  // Phase, kind and data have no reset, so that presetn leaves them as clk may still take them.
  // The phase is the toggle of the last launch, so a toggle that presetn cleared is told apart.
  always_ff @(posedge pclk) begin
    if (launch_load) begin
      request_phase <= ~request_toggle;
      request_kind  <= REQUEST_CONFIG;
      request_data  <= {late_margin, match_range, delimiter, threshold, max_frame};
    end else if (launch_access) begin
      request_phase     <= ~request_toggle;
      request_kind      <= snapshot_write ? REQUEST_SNAPSHOT : REQUEST_MBIST;
      request_data[8:0] <= apb_pwdata[8:0];
    end
  end

  // apb response
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel && apb_penable && apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (complete_now) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= access_error;
    end else if (complete_response) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= ~response_ok_seen;
    end else if (abort_request) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end
  end

  always_comb begin
    case (register_index)
      INDEX_ID:             read_value = 32'h55535258;
      INDEX_DELIMITER:      read_value = {8'd0, delimiter};
      INDEX_THRESHOLD:      read_value = {29'd0, threshold};
      INDEX_MAX_FRAME:      read_value = {18'd0, max_frame};
      INDEX_STATUS:         read_value = {26'd0, port_up_seen, |mbist_shown, mbist_done_shown, mbist_running_seen,
                                          core_ready_seen};
      INDEX_MBIST_RESULT:   read_value = {22'd0, mbist_shown};
      INDEX_COUNTER_SELECT: read_value = {23'd0, counter_select};
      INDEX_BIP_ERRORS:     read_value = {17'd0, bip_errors};
      INDEX_CORRECTED:      read_value = {8'd0, corrected};
      INDEX_UNCORRECTABLE:  read_value = {16'd0, uncorrectable};
      INDEX_EVENT0:         read_value = events[31:0];
      INDEX_EVENT1:         read_value = events[63:32];
      INDEX_EVENT2:         read_value = events[95:64];
      INDEX_EVENT3:         read_value = events[127:96];
      INDEX_FRAME_MATCH:    read_value = {16'd0, late_margin, match_range};
      INDEX_EVENT_SLIP:     read_value = {16'd0, events[143:128]};
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (complete_now && !apb_pwrite) begin
      apb_prdata <= read_value;
    end
  end

  // configuration registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      delimiter   <= 24'hAB5983;
      threshold   <= 3'd2;
      max_frame   <= 14'h2400;
      match_range <= 8'd24;
      late_margin <= 8'd8;
    end else if (complete_now && config_write) begin
      case (register_index)
        INDEX_DELIMITER: delimiter <= apb_pwdata[23:0];
        INDEX_THRESHOLD: threshold <= apb_pwdata[2:0];
        INDEX_MAX_FRAME: max_frame <= apb_pwdata[13:0];
        default: begin
          match_range <= apb_pwdata[7:0];
          late_margin <= apb_pwdata[15:8];
        end
      endcase
    end
  end

  // snapshot registers, taken from the port named by the request
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      counter_select <= 9'd0;
      bip_errors     <= 15'd0;
      corrected      <= 24'd0;
      uncorrectable  <= 16'd0;
      events         <= 144'd0;
    end else if (complete_response && request_kind == REQUEST_SNAPSHOT && response_ok_seen) begin
      counter_select <= request_data[8:0];
      if (request_data[8]) begin
        {uncorrectable, corrected, bip_errors} <= snap1_word;
        events                                 <= snap1_events;
      end else begin
        {uncorrectable, corrected, bip_errors} <= snap0_word;
        events                                 <= snap0_events;
      end
    end
  end

  // mbist result, taken when the synchronized done rises
  // Done and the result are shown only once done has stayed high for three more cycles, because
  // a rst_n at the taking edge can clear fail bits as they are taken, and done then falls in time.
  assign mbist_done_shown = mbist_done_seen & mbist_done_history[2];
  assign mbist_shown      = mbist_done_shown ? mbist_result : 10'd0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      mbist_done_history <= 3'd0;
      mbist_result       <= 10'd0;
    end else begin
      mbist_done_history <= {mbist_done_history[1:0], mbist_done_seen};
      if (!mbist_done_seen) begin
        mbist_result <= 10'd0;
      end else if (!mbist_done_history[0]) begin
        mbist_result <= mbist_fail;
      end
    end
  end

endmodule
