module usrx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [15:0]  phy0_data,
  input  logic         phy0_valid,
  input  logic         phy0_window,
  input  logic         phy0_frame,
  input  logic [3:0]   phy0_frame_number,
  input  logic [15:0]  phy1_data,
  input  logic         phy1_valid,
  input  logic         phy1_window,
  input  logic         phy1_frame,
  input  logic [3:0]   phy1_frame_number,

  input  logic         bwmap_valid,
  output logic         bwmap_ready,
  input  logic         bwmap_port,
  input  logic [7:0]   bwmap_onu_id,
  input  logic [11:0]  bwmap_alloc_id,
  input  logic [3:0]   bwmap_frame,
  input  logic [15:0]  bwmap_start,
  input  logic [15:0]  bwmap_length,
  input  logic [4:0]   bwmap_flags,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [1:0]   gem0_valid,
  output logic [15:0]  gem0_data,
  output logic [11:0]  gem0_port_id,
  output logic         gem0_sof,
  output logic         gem0_eof,
  output logic         gem0_error,
  output logic [1:0]   gem1_valid,
  output logic [15:0]  gem1_data,
  output logic [11:0]  gem1_port_id,
  output logic         gem1_sof,
  output logic         gem1_eof,
  output logic         gem1_error,

  output logic         dba0_valid,
  input  logic         dba0_ready,
  output logic         dba0_type,
  output logic [95:0]  dba0_data,
  output logic         dba1_valid,
  input  logic         dba1_ready,
  output logic         dba1_type,
  output logic [95:0]  dba1_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;

  // configuration and requests
  logic         request_toggle;
  logic         request_phase;
  logic [1:0]   request_kind;
  logic [56:0]  request_data;
  logic         acknowledge_toggle;
  logic         response_ok;
  logic         snap_wait;
  logic         config_loaded;
  logic         core_ready;
  logic [23:0]  cfg_delimiter;
  logic [2:0]   cfg_threshold;
  logic [13:0]  cfg_max_frame;
  logic [7:0]   cfg_match_range;
  logic [7:0]   cfg_late_margin;
  logic [1:0]   snap_request;
  logic [7:0]   snap_onu;
  logic [1:0]   snap_done;
  logic [63:0]  snap_word [2];
  logic [143:0] snap_events [2];
  logic [1:0]   sweep_done;
  logic [1:0]   port_up;

  // memory test
  logic         mbist_start;
  logic         mbist_running;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic         bist_hold;
  logic         bist_enable;
  logic         bist_valid;
  logic         bist_write;
  logic [8:0]   bist_address;
  logic [1:0]   bist_pattern;
  logic         bist_clear;
  logic [9:0]   bist_fail;
  logic         port_clear;

  // descriptors to the ports
  logic [1:0]   push_valid;
  logic [1:0]   push_ready;
  logic [1:0]   push_full;
  logic [1:0]   push_spare;
  logic [1:0]   push_dropped;
  logic [1:0]   push_from_inputs;
  logic [3:0]   buffer_frame;
  logic [15:0]  buffer_start;
  logic [7:0]   push_onu [2];
  logic [11:0]  push_alloc [2];
  logic [3:0]   push_frame [2];
  logic [15:0]  push_start [2];
  logic [15:0]  push_length [2];
  logic [4:0]   push_flags [2];

  // chains are stitched by the flow
  assign scan_out = '0;

  usrx_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  usrx_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  usrx_apb u_apb (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_phase      (request_phase),
    .request_kind       (request_kind),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_ok        (response_ok),
    .snap_wait          (snap_wait),
    .config_loaded      (config_loaded),
    .core_ready         (core_ready),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .port_up            (port_up),
    .snap0_word         (snap_word[0][63:9]),
    .snap0_events       (snap_events[0]),
    .snap1_word         (snap_word[1][63:9]),
    .snap1_events       (snap_events[1])
  );

  usrx_cdc u_cdc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request_toggle     (request_toggle),
    .request_phase      (request_phase),
    .request_kind       (request_kind),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_ok        (response_ok),
    .snap_wait          (snap_wait),
    .sweep_done         (sweep_done),
    .mbist_running      (mbist_running),
    .port_clear         (port_clear),
    .snap_done          (snap_done),
    .config_loaded      (config_loaded),
    .core_ready         (core_ready),
    .cfg_delimiter      (cfg_delimiter),
    .cfg_threshold      (cfg_threshold),
    .cfg_max_frame      (cfg_max_frame),
    .cfg_match_range    (cfg_match_range),
    .cfg_late_margin    (cfg_late_margin),
    .snap_request       (snap_request),
    .snap_onu           (snap_onu),
    .mbist_start        (mbist_start)
  );

  usrx_bwmap u_bwmap (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_ready     (core_ready),
    .bwmap_valid    (bwmap_valid),
    .bwmap_ready    (bwmap_ready),
    .bwmap_port     (bwmap_port),
    .bwmap_onu_id   (bwmap_onu_id),
    .bwmap_alloc_id (bwmap_alloc_id),
    .bwmap_frame    (bwmap_frame),
    .bwmap_start    (bwmap_start),
    .bwmap_length   (bwmap_length),
    .bwmap_flags    (bwmap_flags),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_full      (push_full),
    .push_spare     (push_spare),
    .push_onu       (push_onu),
    .push_alloc     (push_alloc),
    .push_frame     (push_frame),
    .push_start     (push_start),
    .push_length    (push_length),
    .push_flags     (push_flags),
    .push_dropped   (push_dropped),
    .push_from_inputs (push_from_inputs),
    .buffer_frame   (buffer_frame),
    .buffer_start   (buffer_start)
  );

  usrx_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mbist_start   (mbist_start),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .bist_hold     (bist_hold),
    .bist_enable   (bist_enable),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .port_clear    (port_clear)
  );

  usrx_port u_port0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (port_clear),
    .scan_en          (scan_en),
    .ready            (core_ready),
    .sweep_done       (sweep_done[0]),
    .phy_data         (phy0_data),
    .phy_valid        (phy0_valid),
    .phy_window       (phy0_window),
    .phy_frame        (phy0_frame),
    .phy_frame_number (phy0_frame_number),
    .frame_up         (port_up[0]),
    .cfg_delimiter    (cfg_delimiter),
    .cfg_threshold    (cfg_threshold),
    .cfg_max_frame    (cfg_max_frame),
    .cfg_match_range  (cfg_match_range),
    .cfg_late_margin  (cfg_late_margin),
    .push_valid       (push_valid[0]),
    .push_ready       (push_ready[0]),
    .push_full        (push_full[0]),
    .push_spare       (push_spare[0]),
    .push_dropped     (push_dropped[0]),
    .push_from_inputs (push_from_inputs[0]),
    .input_frame      (bwmap_frame),
    .input_start      (bwmap_start),
    .buffer_frame     (buffer_frame),
    .buffer_start     (buffer_start),
    .push_onu         (push_onu[0]),
    .push_alloc       (push_alloc[0]),
    .push_frame       (push_frame[0]),
    .push_start       (push_start[0]),
    .push_length      (push_length[0]),
    .push_flags       (push_flags[0]),
    .gem_valid        (gem0_valid),
    .gem_data         (gem0_data),
    .gem_port_id      (gem0_port_id),
    .gem_sof          (gem0_sof),
    .gem_eof          (gem0_eof),
    .gem_error        (gem0_error),
    .dba_valid        (dba0_valid),
    .dba_ready        (dba0_ready),
    .dba_type         (dba0_type),
    .dba_data         (dba0_data),
    .snap_request     (snap_request[0]),
    .snap_onu         (snap_onu),
    .snap_done        (snap_done[0]),
    .snap_word        (snap_word[0]),
    .snap_events      (snap_events[0]),
    .bist_hold        (bist_hold),
    .bist_enable      (bist_enable),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[4:0])
  );

  usrx_port u_port1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (port_clear),
    .scan_en          (scan_en),
    .ready            (core_ready),
    .sweep_done       (sweep_done[1]),
    .phy_data         (phy1_data),
    .phy_valid        (phy1_valid),
    .phy_window       (phy1_window),
    .phy_frame        (phy1_frame),
    .phy_frame_number (phy1_frame_number),
    .frame_up         (port_up[1]),
    .cfg_delimiter    (cfg_delimiter),
    .cfg_threshold    (cfg_threshold),
    .cfg_max_frame    (cfg_max_frame),
    .cfg_match_range  (cfg_match_range),
    .cfg_late_margin  (cfg_late_margin),
    .push_valid       (push_valid[1]),
    .push_ready       (push_ready[1]),
    .push_full        (push_full[1]),
    .push_spare       (push_spare[1]),
    .push_dropped     (push_dropped[1]),
    .push_from_inputs (push_from_inputs[1]),
    .input_frame      (bwmap_frame),
    .input_start      (bwmap_start),
    .buffer_frame     (buffer_frame),
    .buffer_start     (buffer_start),
    .push_onu         (push_onu[1]),
    .push_alloc       (push_alloc[1]),
    .push_frame       (push_frame[1]),
    .push_start       (push_start[1]),
    .push_length      (push_length[1]),
    .push_flags       (push_flags[1]),
    .gem_valid        (gem1_valid),
    .gem_data         (gem1_data),
    .gem_port_id      (gem1_port_id),
    .gem_sof          (gem1_sof),
    .gem_eof          (gem1_eof),
    .gem_error        (gem1_error),
    .dba_valid        (dba1_valid),
    .dba_ready        (dba1_ready),
    .dba_type         (dba1_type),
    .dba_data         (dba1_data),
    .snap_request     (snap_request[1]),
    .snap_onu         (snap_onu),
    .snap_done        (snap_done[1]),
    .snap_word        (snap_word[1]),
    .snap_events      (snap_events[1]),
    .bist_hold        (bist_hold),
    .bist_enable      (bist_enable),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[9:5])
  );

endmodule
