module usrx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         ready,
  output logic         sweep_done,

  input  logic [15:0]  phy_data,
  input  logic         phy_valid,
  input  logic         phy_window,
  input  logic         phy_frame,
  input  logic [3:0]   phy_frame_number,
  output logic         frame_up,

  input  logic [23:0]  cfg_delimiter,
  input  logic [2:0]   cfg_threshold,
  input  logic [13:0]  cfg_max_frame,
  input  logic [7:0]   cfg_match_range,
  input  logic [7:0]   cfg_late_margin,

  input  logic         push_valid,
  output logic         push_ready,
  output logic         push_full,
  output logic         push_spare,
  input  logic         push_dropped,
  input  logic [7:0]   push_onu,
  input  logic [11:0]  push_alloc,
  input  logic [3:0]   push_frame,
  input  logic [15:0]  push_start,
  input  logic         push_from_inputs,
  input  logic [3:0]   input_frame,
  input  logic [15:0]  input_start,
  input  logic [3:0]   buffer_frame,
  input  logic [15:0]  buffer_start,
  input  logic [15:0]  push_length,
  input  logic [4:0]   push_flags,

  output logic [1:0]   gem_valid,
  output logic [15:0]  gem_data,
  output logic [11:0]  gem_port_id,
  output logic         gem_sof,
  output logic         gem_eof,
  output logic         gem_error,

  output logic         dba_valid,
  input  logic         dba_ready,
  output logic         dba_type,
  output logic [95:0]  dba_data,

  input  logic         snap_request,
  input  logic [7:0]   snap_onu,
  output logic         snap_done,
  output logic [63:0]  snap_word,
  output logic [143:0] snap_events,

  input  logic         bist_hold,
  input  logic         bist_enable,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [4:0]   bist_fail
);

  // frame reference
  logic [3:0]   frame_number;
  logic [15:0]  late_floor;
  logic         frame_up_next;
  logic [3:0]   frame_number_next;
  logic [15:0]  late_floor_next;
  logic [14:0]  reach_next;
  logic         wrap_reach_below;
  logic [15:0]  fit_floor_next;
  logic         fit_wrap_below;
  logic         event_slip;

  // descriptor handshake
  logic         desc_valid;
  logic         desc_take;
  logic         desc_idle;
  logic         desc_commit;
  logic         desc_drop;
  logic [15:0]  current_length;
  logic [4:0]   current_flags;
  logic [7:0]   current_onu;
  logic         out_valid;
  logic         out_pop;
  logic [7:0]   out_onu;
  logic [11:0]  out_alloc;
  logic [4:0]   out_flags;

  // aligned stream
  logic [1:0]   a_valid;
  logic [15:0]  a_data;
  logic [1:0]   a_burst_first;
  logic [1:0]   a_burst_last;
  logic [1:0]   a_cw_first;
  logic [1:0]   a_cw_last;
  logic [1:0]   a_parity;
  logic [1:0]   a_cw_data_last;
  logic [1:0]   a_burst_data_last;

  // delayed stream
  logic [1:0]   x_valid;
  logic [15:0]  x_data;
  logic [1:0]   x_burst_first;
  logic [1:0]   x_cw_first;
  logic [1:0]   x_parity;
  logic [1:0]   x_cw_data_last;
  logic [1:0]   x_burst_data_last;

  // corrected stream
  logic [1:0]   y_valid;
  logic [15:0]  y_data;
  logic [1:0]   y_burst_first;
  logic [1:0]   y_burst_data_last;
  logic [1:0]   y_error;

  // payload stream
  logic [1:0]   p_valid;
  logic [15:0]  p_data;
  logic [1:0]   p_first;
  logic [1:0]   p_last;
  logic [1:0]   p_error;

  // decoder
  logic         cw_open;
  logic         syn_valid;
  logic [127:0] syn_values;
  logic [7:0]   syn_length;
  logic         kes_start;
  logic [7:0]   kes_length;
  logic         kes_done;
  logic [71:0]  kes_lambda;
  logic [63:0]  kes_omega;
  logic [4:0]   kes_degree;
  logic         kes_fail;
  logic         kes_late;
  logic         kes_zero;

  // statistics
  logic         bip_valid;
  logic [7:0]   bip_onu;
  logic [7:0]   bip_received;
  logic [7:0]   bip_computed;
  logic         cw_stats_valid;
  logic [3:0]   cw_corrected;
  logic         cw_uncorrectable;
  logic         burst_done;
  logic [7:0]   burst_onu;
  logic         event_no_descriptor;
  logic         event_no_burst;
  logic         event_discard;
  logic [1:0]   event_stale;
  logic [2:0]   lost_sources;
  logic [2:0]   lost_early;
  logic [3:0]   lost_total;
  logic [3:0]   lost_pending;
  logic         event_lost_descriptor;
  logic         event_hec;
  logic         event_port_range;
  logic         event_ploam_crc;
  logic         event_dbru_crc;
  logic         event_dba_drop;
  logic         gem_sweep_done;
  logic         counter_sweep_done;

  assign sweep_done = gem_sweep_done & counter_sweep_done;

  // descriptors without a burst
  // Up to four sources can meet in one cycle, so they are summed into a
  // register and counted one a cycle from a pending count. The register cuts
  // the path from the bandwidth map inputs (a drop or a discard on intake) to
  // the count. Pending and summed counts together stay below 12, since a port
  // holds at most ten uncounted descriptors (eight waiting, the current one
  // and the one in the intake buffer), each is counted once, and a port takes
  // at most one a cycle.
  // the intake's discard comes late from the inputs and is added last
  assign lost_early = 3'(event_no_burst) + 3'(push_dropped) + 3'(event_stale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_sources <= 3'd0;
    end else if (clear) begin
      lost_sources <= 3'd0;
    end else begin
      lost_sources <= event_discard ? lost_early + 3'd1 : lost_early;
    end
  end

  assign lost_total            = lost_pending + 4'(lost_sources);
  assign event_lost_descriptor = lost_total != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 4'd0;
    end else if (clear) begin
      lost_pending <= 4'd0;
    end else begin
      lost_pending <= lost_total - 4'(event_lost_descriptor);
    end
  end

  // reset by the core reset alone, so the frame count runs on through an MBIST run
  usrx_frame u_frame (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phy_valid           (phy_valid),
    .phy_frame           (phy_frame),
    .phy_frame_number    (phy_frame_number),
    .cfg_match_range     (cfg_match_range),
    .cfg_late_margin     (cfg_late_margin),
    .up                  (frame_up),
    .frame               (frame_number),
    .late_floor          (late_floor),
    .up_next             (frame_up_next),
    .frame_next          (frame_number_next),
    .late_floor_next     (late_floor_next),
    .reach_next          (reach_next),
    .wrap_reach_below    (wrap_reach_below),
    .fit_floor_next      (fit_floor_next),
    .fit_wrap_below      (fit_wrap_below),
    .event_slip          (event_slip)
  );

  usrx_desc_queue u_desc_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear               (clear),
    .push_valid          (push_valid),
    .push_ready          (push_ready),
    .push_full           (push_full),
    .push_spare          (push_spare),
    .push_onu            (push_onu),
    .push_alloc          (push_alloc),
    .push_frame          (push_frame),
    .push_start          (push_start),
    .push_from_inputs    (push_from_inputs),
    .input_frame         (input_frame),
    .input_start         (input_start),
    .buffer_frame        (buffer_frame),
    .buffer_start        (buffer_start),
    .push_length         (push_length),
    .push_flags          (push_flags),
    .frame_up            (frame_up),
    .frame_number        (frame_number),
    .late_floor          (late_floor),
    .frame_up_next       (frame_up_next),
    .frame_number_next   (frame_number_next),
    .late_floor_next     (late_floor_next),
    .reach_next          (reach_next),
    .wrap_reach_below    (wrap_reach_below),
    .fit_floor_next      (fit_floor_next),
    .fit_wrap_below      (fit_wrap_below),
    .event_discard       (event_discard),
    .event_stale         (event_stale),
    .desc_valid          (desc_valid),
    .desc_take           (desc_take),
    .desc_idle           (desc_idle),
    .current_length      (current_length),
    .current_flags       (current_flags),
    .current_onu         (current_onu),
    .desc_commit         (desc_commit),
    .desc_drop           (desc_drop),
    .out_valid           (out_valid),
    .out_onu             (out_onu),
    .out_alloc           (out_alloc),
    .out_flags           (out_flags),
    .out_pop             (out_pop)
  );

  usrx_align u_align (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .phy_data            (phy_data),
    .phy_valid           (phy_valid),
    .phy_window          (phy_window),
    .ready               (ready),
    .cfg_delimiter       (cfg_delimiter),
    .cfg_threshold       (cfg_threshold),
    .desc_valid          (desc_valid),
    .desc_take           (desc_take),
    .desc_idle           (desc_idle),
    .current_length      (current_length),
    .current_flags       (current_flags),
    .current_onu         (current_onu),
    .desc_commit         (desc_commit),
    .desc_drop           (desc_drop),
    .a_valid             (a_valid),
    .a_data              (a_data),
    .a_burst_first       (a_burst_first),
    .a_burst_last        (a_burst_last),
    .a_cw_first          (a_cw_first),
    .a_cw_last           (a_cw_last),
    .a_parity            (a_parity),
    .a_cw_data_last      (a_cw_data_last),
    .a_burst_data_last   (a_burst_data_last),
    .bip_valid           (bip_valid),
    .bip_onu             (bip_onu),
    .bip_received        (bip_received),
    .bip_computed        (bip_computed),
    .event_no_descriptor (event_no_descriptor),
    .event_no_burst      (event_no_burst)
  );

  usrx_syndrome u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .a_valid    (a_valid),
    .a_data     (a_data),
    .a_cw_first (a_cw_first),
    .a_cw_last  (a_cw_last),
    .cw_open    (cw_open),
    .syn_valid  (syn_valid),
    .syn_values (syn_values),
    .syn_length (syn_length)
  );

  usrx_kes u_kes (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (scan_en),
    .cw_open    (cw_open),
    .syn_valid  (syn_valid),
    .syn_values (syn_values),
    .syn_length (syn_length),
    .kes_start  (kes_start),
    .kes_length (kes_length),
    .kes_done   (kes_done),
    .kes_lambda (kes_lambda),
    .kes_omega  (kes_omega),
    .kes_degree (kes_degree),
    .kes_fail   (kes_fail),
    .kes_late   (kes_late),
    .kes_zero   (kes_zero)
  );

  usrx_delay u_delay (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .a_valid           (a_valid),
    .a_data            (a_data),
    .a_burst_first     (a_burst_first),
    .a_cw_first        (a_cw_first),
    .a_parity          (a_parity),
    .a_cw_data_last    (a_cw_data_last),
    .a_burst_data_last (a_burst_data_last),
    .a_idle            (desc_idle),
    .cfg_max_frame     (cfg_max_frame),
    .x_valid           (x_valid),
    .x_data            (x_data),
    .x_burst_first     (x_burst_first),
    .x_cw_first        (x_cw_first),
    .x_parity          (x_parity),
    .x_cw_data_last    (x_cw_data_last),
    .x_burst_data_last (x_burst_data_last),
    .bist_hold         (bist_hold),
    .bist_enable       (bist_enable),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1:0])
  );

  usrx_chien u_chien (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .scan_en           (scan_en),
    .x_valid           (x_valid),
    .x_data            (x_data),
    .x_burst_first     (x_burst_first),
    .x_cw_first        (x_cw_first),
    .x_parity          (x_parity),
    .x_cw_data_last    (x_cw_data_last),
    .x_burst_data_last (x_burst_data_last),
    .kes_start         (kes_start),
    .kes_length        (kes_length),
    .kes_done          (kes_done),
    .kes_lambda        (kes_lambda),
    .kes_omega         (kes_omega),
    .kes_degree        (kes_degree),
    .kes_fail          (kes_fail),
    .kes_zero          (kes_zero),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_burst_first     (y_burst_first),
    .y_burst_data_last (y_burst_data_last),
    .y_error           (y_error),
    .cw_stats_valid    (cw_stats_valid),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable)
  );

  usrx_burst u_burst (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_burst_first     (y_burst_first),
    .y_burst_data_last (y_burst_data_last),
    .y_error           (y_error),
    .out_valid         (out_valid),
    .out_onu           (out_onu),
    .out_alloc         (out_alloc),
    .out_flags         (out_flags),
    .out_pop           (out_pop),
    .p_valid           (p_valid),
    .p_data            (p_data),
    .p_first           (p_first),
    .p_last            (p_last),
    .p_error           (p_error),
    .burst_done        (burst_done),
    .burst_onu         (burst_onu),
    .dba_valid         (dba_valid),
    .dba_ready         (dba_ready),
    .dba_type          (dba_type),
    .dba_data          (dba_data),
    .event_ploam_crc   (event_ploam_crc),
    .event_dbru_crc    (event_dbru_crc),
    .event_dba_drop    (event_dba_drop)
  );

  usrx_gem u_gem (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (scan_en),
    .p_valid          (p_valid),
    .p_data           (p_data),
    .p_first          (p_first),
    .p_last           (p_last),
    .p_error          (p_error),
    .y_burst_first    (y_burst_first),
    .y_cw_end         (cw_stats_valid),
    .gem_valid        (gem_valid),
    .gem_data         (gem_data),
    .gem_port_id      (gem_port_id),
    .gem_sof          (gem_sof),
    .gem_eof          (gem_eof),
    .gem_error        (gem_error),
    .sweep_done       (gem_sweep_done),
    .event_hec        (event_hec),
    .event_port_range (event_port_range),
    .bist_hold        (bist_hold),
    .bist_enable      (bist_enable),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3:2])
  );

  usrx_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .scan_en             (scan_en),
    .bip_valid           (bip_valid),
    .bip_onu             (bip_onu),
    .bip_received        (bip_received),
    .bip_computed        (bip_computed),
    .cw_stats_valid      (cw_stats_valid),
    .cw_corrected        (cw_corrected),
    .cw_uncorrectable    (cw_uncorrectable),
    .burst_done          (burst_done),
    .burst_onu           (burst_onu),
    .event_no_descriptor (event_no_descriptor),
    .event_no_burst      (event_lost_descriptor),
    .event_hec           (event_hec),
    .event_port_range    (event_port_range),
    .event_ploam_crc     (event_ploam_crc),
    .event_dbru_crc      (event_dbru_crc),
    .event_dba_drop      (event_dba_drop),
    .event_late          (kes_done & kes_late),
    .event_slip          (event_slip),
    .snap_request        (snap_request),
    .snap_onu            (snap_onu),
    .snap_done           (snap_done),
    .snap_word           (snap_word),
    .snap_events         (snap_events),
    .sweep_done          (counter_sweep_done),
    .bist_hold           (bist_hold),
    .bist_enable         (bist_enable),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[4])
  );

endmodule
