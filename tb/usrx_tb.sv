`timescale 1ns/1ps

module usrx_tb;

  localparam int LATENCY = 237;
  localparam int ERROR_LIMIT = 20;
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int GEM_DEPTH = 1 << 17;
  localparam int DBA_DEPTH = 1 << 14;
  localparam int BWMAP_DEPTH = 1 << 14;
  localparam int APB_DEPTH = 1 << 12;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 400;
  localparam int PRESETN_CYCLES = 4;
  localparam int CORE_RESET_WAIT = 4;
  localparam logic [11:0] MBIST_CONTROL_ADDRESS = 12'h014;
  localparam logic [11:0] COUNTER_SELECT_ADDRESS = 12'h020;
  localparam int FRAME_CYCLES = 14688;
  localparam int INTAKE_SLACK = 2;

  localparam real PCLK_PERIOD = 20.0;
  localparam real CLK_START = 2.0;
  localparam real PCLK_START = 7.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.5;

  // dut ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;

  logic [15:0] phy0_data = '0;
  logic        phy0_valid = 1'b0;
  logic        phy0_window = 1'b0;
  logic        phy0_frame = 1'b0;
  logic [3:0]  phy0_frame_number = '0;
  logic [15:0] phy1_data = '0;
  logic        phy1_valid = 1'b0;
  logic        phy1_window = 1'b0;
  logic        phy1_frame = 1'b0;
  logic [3:0]  phy1_frame_number = '0;

  logic        bwmap_valid = 1'b0;
  logic        bwmap_ready;
  logic        bwmap_port = 1'b0;
  logic [7:0]  bwmap_onu_id = '0;
  logic [11:0] bwmap_alloc_id = '0;
  logic [15:0] bwmap_start = '0;
  logic [3:0]  bwmap_frame = '0;
  logic [15:0] bwmap_length = '0;
  logic [4:0]  bwmap_flags = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [1:0]  gem0_valid;
  logic [15:0] gem0_data;
  logic [11:0] gem0_port_id;
  logic        gem0_sof;
  logic        gem0_eof;
  logic        gem0_error;
  logic [1:0]  gem1_valid;
  logic [15:0] gem1_data;
  logic [11:0] gem1_port_id;
  logic        gem1_sof;
  logic        gem1_eof;
  logic        gem1_error;

  logic        dba0_valid;
  logic        dba0_ready = 1'b0;
  logic        dba0_type;
  logic [95:0] dba0_data;
  logic        dba1_valid;
  logic        dba1_ready = 1'b0;
  logic        dba1_type;
  logic [95:0] dba1_data;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  usrx dut (.*);

  // case files
  string test_name = "";
  real   period_ns = 8.51;

  logic [48:0]  stimulus [0:STIMULUS_DEPTH];
  logic [97:0]  descriptors [0:BWMAP_DEPTH];
  logic [63:0]  gem0_records [0:GEM_DEPTH];
  logic [63:0]  gem1_records [0:GEM_DEPTH];
  logic [99:0]  dba0_records [0:DBA_DEPTH];
  logic [99:0]  dba1_records [0:DBA_DEPTH];
  logic [111:0] apb_records [0:APB_DEPTH];

  int stimulus_count = 0;
  int descriptor_count = 0;
  int gem_count [2] = '{0, 0};
  int dba_count [2] = '{0, 0};
  int apb_count = 0;

  // progress
  int  error_count = 0;
  int  core_cycle = 0;
  int  watchdog_cycle = 0;
  int  drain_end = 0;
  bit  draining = 1'b0;
  bit  finished = 1'b0;
  bit  core_reset_seen = 1'b0;
  bit  core_released = 1'b0;
  bit  apb_reset_seen = 1'b0;
  bit  apb_released = 1'b0;

  bit  descriptor_pending = 1'b0;
  int  descriptors_taken = 0;
  int  offer_checks = 0;
  int  offers_checked = 0;
  int  offer_cycle [BWMAP_DEPTH];
  bit  offer_level [BWMAP_DEPTH];
  bit  intake_open = 1'b0;
  int  intake_cycle = 0;
  int  intake_expected = 0;
  int  intake_dropped = 0;
  int  gem_seen [2] = '{0, 0};
  int  gem_lost [2] = '{0, 0};
  int  flagged_due [2] = '{-1, -1};
  bit  ready_last = 1'b0;
  bit  taken_last = 1'b0;
  int  dba_seen [2] = '{0, 0};
  bit  dba_stalled [2] = '{1'b0, 1'b0};
  logic [96:0] dba_held [2] = '{'0, '0};

  int  latency_first = -1;
  int  latency_min = 0;
  int  latency_max = 0;
  longint window_cycles [2] = '{0, 0};
  longint word_cycles [2] = '{0, 0};

  typedef enum logic [1:0] {APB_IDLE, APB_RESET, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t apb_state = APB_IDLE;
  int  apb_cycle = 0;
  int  apb_done = 0;
  int  apb_reset_cycles = 0;
  int  apb_resets = 0;
  int  apb_cuts = 0;
  int  poll_reads = 0;
  int  core_reset_wait = 0;

  // case loading
  function automatic string case_path(string file);
    return $sformatf("tests/cases/%s/%s", test_name, file);
  endfunction

  function automatic bit case_file_present(string file);
    int handle;

    handle = $fopen(case_path(file), "r");
    if (handle == 0) begin
      $display("ERROR case file %s is missing", case_path(file));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic check_count(string file, int count, int depth);
    if (count < 0 || count > depth) begin
      $display("ERROR %s holds %0d records, the bench takes at most %0d", case_path(file), count, depth);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int clk_cycle_of_pclk(int pclk_cycle);
    return int'((PCLK_START + pclk_cycle * PCLK_PERIOD - CLK_START) / period_ns) + 1;
  endfunction

  task automatic load_case();
    bit present;
    int last_event;

    present = case_file_present("stimulus.hex");
    present &= case_file_present("bwmap.hex");
    present &= case_file_present("gem0.hex");
    present &= case_file_present("gem1.hex");
    present &= case_file_present("dba0.hex");
    present &= case_file_present("dba1.hex");
    present &= case_file_present("apb.hex");
    if (!present) begin
      $display("BENCH FAIL");
      $finish;
    end

    $readmemh(case_path("stimulus.hex"), stimulus);
    $readmemh(case_path("bwmap.hex"), descriptors);
    $readmemh(case_path("gem0.hex"), gem0_records);
    $readmemh(case_path("gem1.hex"), gem1_records);
    $readmemh(case_path("dba0.hex"), dba0_records);
    $readmemh(case_path("dba1.hex"), dba1_records);
    $readmemh(case_path("apb.hex"), apb_records);

    stimulus_count = int'(stimulus[0]);
    descriptor_count = int'(descriptors[0]);
    gem_count[0] = int'(gem0_records[0]);
    gem_count[1] = int'(gem1_records[0]);
    dba_count[0] = int'(dba0_records[0]);
    dba_count[1] = int'(dba1_records[0]);
    apb_count = int'(apb_records[0]);
    check_count("stimulus.hex", stimulus_count, STIMULUS_DEPTH);
    check_count("bwmap.hex", descriptor_count, BWMAP_DEPTH);
    check_count("gem0.hex", gem_count[0], GEM_DEPTH);
    check_count("gem1.hex", gem_count[1], GEM_DEPTH);
    check_count("dba0.hex", dba_count[0], DBA_DEPTH);
    check_count("dba1.hex", dba_count[1], DBA_DEPTH);
    check_count("apb.hex", apb_count, APB_DEPTH);

    // line rate of the stimulus
    for (int cycle = 1; cycle <= stimulus_count; cycle++) begin
      window_cycles[0] += stimulus[cycle][17];
      window_cycles[1] += stimulus[cycle][35];
      word_cycles[0] += stimulus[cycle][17] & stimulus[cycle][16];
      word_cycles[1] += stimulus[cycle][35] & stimulus[cycle][34];
    end

    for (int index = 1; index <= descriptor_count; index++) begin
      intake_expected += descriptors[index][58];
      if (descriptors[index][96]) begin
        offer_cycle[offer_checks] = int'(descriptors[index][95:64]);
        offer_level[offer_checks] = descriptors[index][97];
        offer_checks++;
      end
    end

    // watchdog after the last scheduled event
    last_event = stimulus_count;
    if (descriptor_count > 0 && int'(descriptors[descriptor_count][95:64]) > last_event)
      last_event = int'(descriptors[descriptor_count][95:64]);
    if (apb_count > 0 && clk_cycle_of_pclk(int'(apb_records[apb_count][111:80])) > last_event)
      last_event = clk_cycle_of_pclk(int'(apb_records[apb_count][111:80]));
    watchdog_cycle = last_event + WATCHDOG_CYCLES;

    $display("case %s: %0d cycles, %0d descriptors, %0d and %0d GEM words, %0d and %0d DBA messages,",
             test_name, stimulus_count, descriptor_count, gem_count[0], gem_count[1], dba_count[0], dba_count[1]);
    $display("  %0d APB operations, clk period %.3f ns", apb_count, period_ns);
  endtask

  // error reporting
  task automatic finish_run(bit complete);
    if (finished)
      return;
    finished = 1'b1;

    // records not seen
    for (int port = 0; port < 2 && complete; port++) begin
      if (gem_seen[port] < gem_count[port]) begin
        $display("ERROR gem%0d: %0d of %0d words not seen, next expected %s", port,
                 gem_count[port] - gem_seen[port], gem_count[port],
                 gem_text(port == 0 ? gem0_records[gem_seen[port] + 1] : gem1_records[gem_seen[port] + 1]));
        error_count++;
      end
      if (dba_seen[port] < dba_count[port]) begin
        $display("ERROR dba%0d: %0d of %0d messages not seen, next expected %s", port,
                 dba_count[port] - dba_seen[port], dba_count[port],
                 dba_text(port == 0 ? dba0_records[dba_seen[port] + 1] : dba1_records[dba_seen[port] + 1]));
        error_count++;
      end
    end
    if (complete && descriptors_taken < descriptor_count) begin
      $display("ERROR bwmap: %0d of %0d descriptors not taken", descriptor_count - descriptors_taken,
               descriptor_count);
      error_count++;
    end
    if (complete && offers_checked < offer_checks) begin
      $display("ERROR bwmap: %0d of %0d offers not checked", offer_checks - offers_checked, offer_checks);
      error_count++;
    end
    if (complete && apb_done < apb_count) begin
      $display("ERROR apb: %0d of %0d operations not finished, operation %0d in state %s", apb_count - apb_done,
               apb_count, apb_done, apb_state.name());
      error_count++;
    end

    for (int port = 0; port < 2; port++)
      $display("SUMMARY port %0d: %0d of %0d GEM words (%0d lost to MBIST starts), %0d of %0d DBA messages", port,
               gem_seen[port], gem_count[port], gem_lost[port], dba_seen[port], dba_count[port]);
    $display("SUMMARY bwmap: %0d of %0d descriptors taken, %0d of %0d offers checked", descriptors_taken,
             descriptor_count, offers_checked, offer_checks);
    $display("SUMMARY intake: %0d of %0d descriptors to be dropped at intake taken", intake_dropped,
             intake_expected);
    $display("SUMMARY apb: %0d of %0d operations (%0d resets, %0d cut off, %0d poll reads)", apb_done, apb_count,
             apb_resets, apb_cuts, poll_reads);
    $display("SUMMARY %0d clk cycles, %0d pclk cycles", core_cycle + 1, apb_cycle);

    // figures
    if (latency_first >= 0 && latency_min == latency_max)
      $display("FIGURE latency_cycles %0d", latency_max);
    else if (latency_first >= 0) begin
      $display("ERROR latency varies from %0d to %0d cycles", latency_min, latency_max);
      error_count++;
    end else if (complete) begin
      $display("ERROR no GEM word was checked, so the run has no latency figure");
      error_count++;
    end
    if (test_name == "workload")
      print_line_rate();

    if (error_count > 0)
      $display("%0d errors", error_count);
    $display("BENCH %s", error_count == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  task automatic report(string text);
    if (finished)
      return;
    $display("ERROR %s", text);
    count_error();
  endtask

  task automatic count_error();
    error_count++;
    if (error_count >= ERROR_LIMIT && !finished) begin
      $display("stopping after %0d errors", error_count);
      finish_run(1'b0);
    end
  endtask

  task automatic print_line_rate();
    real rate [2];
    real lowest;
    int  ports;

    ports = 0;
    lowest = 0.0;
    for (int port = 0; port < 2; port++) begin
      if (window_cycles[port] == 0)
        continue;
      rate[port] = 16.0 * word_cycles[port] / (window_cycles[port] * period_ns) * 1000.0;
      $display("port %0d line rate %.2f Mb/s over %0d window cycles", port, rate[port], window_cycles[port]);
      if (ports == 0 || rate[port] < lowest)
        lowest = rate[port];
      ports++;
    end
    if (ports > 0)
      $display("FIGURE line_mbps %.2f", lowest);
  endtask

  // a reduction XOR, because Icarus misreads $isunknown of wide concatenations
  function automatic bit unknown(logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic string unknown_core_outputs();
    string names;

    names = "";
    if (unknown(bwmap_ready))
      names = {names, " bwmap_ready"};
    if (unknown({gem0_valid, gem0_data, gem0_port_id, gem0_sof, gem0_eof, gem0_error}))
      names = {names, " gem0"};
    if (unknown({gem1_valid, gem1_data, gem1_port_id, gem1_sof, gem1_eof, gem1_error}))
      names = {names, " gem1"};
    if (unknown({dba0_valid, dba0_type, dba0_data}))
      names = {names, " dba0"};
    if (unknown({dba1_valid, dba1_type, dba1_data}))
      names = {names, " dba1"};
    return names;
  endfunction

  function automatic string gem_text(logic [63:0] record);
    return $sformatf("valid %b data %h port_id %h sof %b eof %b error %b (phy cycle %0d)", record[17:16],
                     record[15:0], record[29:18], record[30], record[31], record[32], record[63:40]);
  endfunction

  function automatic string dba_text(logic [99:0] record);
    return $sformatf("type %b data %h", record[96], record[95:0]);
  endfunction

  // clk domain
  task automatic drive_core();
    logic [48:0] word;
    logic [97:0] descriptor;

    if (core_cycle < stimulus_count) begin
      word = stimulus[core_cycle + 1];
      phy0_data = word[15:0];
      phy0_valid = word[16];
      phy0_window = word[17];
      phy1_data = word[33:18];
      phy1_valid = word[34];
      phy1_window = word[35];
      rst_n = word[36];
      dba0_ready = word[37];
      dba1_ready = word[38];
      phy0_frame = word[39];
      phy0_frame_number = word[43:40];
      phy1_frame = word[44];
      phy1_frame_number = word[48:45];
    end else begin
      phy0_data = '0;
      phy0_valid = 1'b0;
      phy0_window = 1'b0;
      phy0_frame = 1'b0;
      phy0_frame_number = '0;
      phy1_data = '0;
      phy1_valid = 1'b0;
      phy1_window = 1'b0;
      phy1_frame = 1'b0;
      phy1_frame_number = '0;
    end

    if (!descriptor_pending && descriptors_taken < descriptor_count)
      descriptor_pending = core_cycle >= int'(descriptors[descriptors_taken + 1][95:64]);
    descriptor = descriptor_pending ? descriptors[descriptors_taken + 1] : '0;
    bwmap_valid = descriptor_pending;
    bwmap_flags = descriptor[4:0];
    bwmap_length = descriptor[20:5];
    bwmap_start = descriptor[36:21];
    bwmap_alloc_id = descriptor[48:37];
    bwmap_onu_id = descriptor[56:49];
    bwmap_port = descriptor[57];
    bwmap_frame = descriptor[62:59];
  endtask

  task automatic check_gem(int port, logic [1:0] valid, logic [15:0] data, logic [11:0] port_id, logic sof,
                           logic eof, logic error);
    logic [63:0] expected;
    logic [15:0] lanes;
    int          latency;
    string       seen;

    seen = $sformatf("valid %b data %h port_id %h sof %b eof %b error %b", valid, data, port_id, sof, eof, error);
    if (valid === 2'b00) begin
      if (rst_n && (data !== '0 || port_id !== '0 || sof !== 1'b0 || eof !== 1'b0 || error !== 1'b0))
        report($sformatf("cycle %0d gem%0d: outputs not zero while valid is low, seen %s", core_cycle, port, seen));
      return;
    end
    if (gem_seen[port] >= gem_count[port]) begin
      report($sformatf("cycle %0d gem%0d: extra word after the last of %0d, seen %s", core_cycle, port,
                       gem_count[port], seen));
      return;
    end

    expected = port == 0 ? gem0_records[gem_seen[port] + 1] : gem1_records[gem_seen[port] + 1];
    lanes = {{8{expected[17]}}, {8{expected[16]}}};
    latency = core_cycle - int'(expected[63:40]);
    if (latency_first < 0) begin
      latency_first = latency;
      latency_min = latency;
      latency_max = latency;
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;

    if (expected[33])
      flagged_due[port] = int'(expected[63:40]) + LATENCY;
    if (valid !== expected[17:16] || (data & lanes) !== (expected[15:0] & lanes) ||
        port_id !== expected[29:18] || sof !== expected[30] || eof !== expected[31] || error !== expected[32] ||
        latency != LATENCY)
      report($sformatf("cycle %0d gem%0d word %0d: expected %s, seen %s (latency %0d)", core_cycle, port,
                       gem_seen[port], gem_text(expected), seen, latency));
    gem_seen[port]++;
  endtask

  task automatic check_dba(int port, logic valid, logic ready, logic message_type, logic [95:0] data);
    logic [99:0] expected;

    if (rst_n && valid === 1'b0 && (message_type !== 1'b0 || data !== '0))
      report($sformatf("cycle %0d dba%0d: type %b data %h while valid is low", core_cycle, port, message_type,
                       data));
    if (valid && dba_stalled[port] && {message_type, data} !== dba_held[port])
      report($sformatf("cycle %0d dba%0d: changed under backpressure from type %b data %h to type %b data %h",
                       core_cycle, port, dba_held[port][96], dba_held[port][95:0], message_type, data));
    dba_stalled[port] = valid && !ready;
    dba_held[port] = {message_type, data};
    if (!valid || !ready)
      return;

    if (dba_seen[port] >= dba_count[port]) begin
      report($sformatf("cycle %0d dba%0d: extra message after the last of %0d, seen type %b data %h", core_cycle,
                       port, dba_count[port], message_type, data));
      return;
    end
    expected = port == 0 ? dba0_records[dba_seen[port] + 1] : dba1_records[dba_seen[port] + 1];
    if ({message_type, data} !== expected[96:0])
      report($sformatf("cycle %0d dba%0d message %0d: expected %s, seen type %b data %h", core_cycle, port,
                       dba_seen[port], dba_text(expected), message_type, data));
    dba_seen[port]++;
  endtask

  // no case fills both queues, so bwmap_ready never stays low for a frame after a handshake
  task automatic check_intake();
    int low;

    low = core_cycle - intake_cycle - (bwmap_ready === 1'b1 ? 1 : 0);
    if (bwmap_ready === 1'b1) begin
      intake_open = 1'b0;
    end else if (low > FRAME_CYCLES + INTAKE_SLACK) begin
      report($sformatf("cycle %0d bwmap: ready low for %0d cycles after the handshake in cycle %0d, more than %0d",
                       core_cycle, low, intake_cycle, FRAME_CYCLES + INTAKE_SLACK));
      intake_open = 1'b0;
    end
  endtask

  // Words marked in bit 33 may meet an MBIST start, which the model places only within a range. The start is
  // seen where bwmap_ready falls without an intake, one cycle after the clear has emptied the outputs.
  task automatic mbist_cut(int port, int first);
    logic [63:0] expected;

    if (flagged_due[port] >= first)
      report($sformatf("cycle %0d gem%0d: word due in cycle %0d left after the MBIST start", core_cycle, port,
                       flagged_due[port]));
    while (gem_seen[port] < gem_count[port]) begin
      expected = port == 0 ? gem0_records[gem_seen[port] + 1] : gem1_records[gem_seen[port] + 1];
      if (!expected[33] || int'(expected[63:40]) + LATENCY < first)
        break;
      gem_seen[port]++;
      gem_lost[port]++;
    end
  endtask

  // a port is settled when its next word is overdue by more than the drain time
  function automatic bit gem_settled(int port);
    logic [63:0] expected;

    if (gem_seen[port] >= gem_count[port])
      return 1'b1;
    expected = port == 0 ? gem0_records[gem_seen[port] + 1] : gem1_records[gem_seen[port] + 1];
    return core_cycle > int'(expected[63:40]) + LATENCY + DRAIN_CYCLES;
  endfunction

  task automatic sample_core();
    if (!rst_n)
      core_reset_seen = 1'b1;
    else if (core_reset_seen)
      core_released = 1'b1;

    // reset and four-state rules
    if (core_released)
      assert (unknown_core_outputs() == "")
      else begin
        $error("unknown value on%s in cycle %0d", unknown_core_outputs(), core_cycle);
        count_error();
      end
    if (!rst_n) begin
      assert (bwmap_ready === 1'b0)
      else begin
        $error("bwmap_ready high while rst_n is low in cycle %0d", core_cycle);
        count_error();
      end
      assert (gem0_valid === 2'b00 && gem1_valid === 2'b00 && dba0_valid === 1'b0 && dba1_valid === 1'b0)
      else begin
        $error("gem or dba output valid while rst_n is low in cycle %0d", core_cycle);
        count_error();
      end
    end

    // marked offers
    if (offers_checked < offer_checks && core_cycle == offer_cycle[offers_checked]) begin
      if (bwmap_valid !== 1'b1 || bwmap_ready !== offer_level[offers_checked])
        report($sformatf("cycle %0d bwmap: offer with valid %b and ready %b, expected ready %b", core_cycle,
                         bwmap_valid, bwmap_ready, offer_level[offers_checked]));
      offers_checked++;
    end

    // intake
    if (!rst_n)
      intake_open = 1'b0;
    if (intake_open)
      check_intake();
    if (bwmap_valid && bwmap_ready) begin
      intake_open = 1'b1;
      intake_cycle = core_cycle;
      intake_dropped += descriptors[descriptors_taken + 1][58];
      descriptors_taken++;
      descriptor_pending = 1'b0;
    end

    // mbist start
    if (rst_n && ready_last && bwmap_ready === 1'b0 && !taken_last) begin
      $display("cycle %0d: MBIST start, words due from cycle %0d are lost", core_cycle, core_cycle - 1);
      mbist_cut(0, core_cycle - 1);
      mbist_cut(1, core_cycle - 1);
    end
    ready_last = rst_n && bwmap_ready === 1'b1;
    taken_last = bwmap_valid && bwmap_ready;

    check_gem(0, gem0_valid, gem0_data, gem0_port_id, gem0_sof, gem0_eof, gem0_error);
    check_gem(1, gem1_valid, gem1_data, gem1_port_id, gem1_sof, gem1_eof, gem1_error);
    check_dba(0, dba0_valid, dba0_ready, dba0_type, dba0_data);
    check_dba(1, dba1_valid, dba1_ready, dba1_type, dba1_data);

    // end of run
    if (!draining && core_cycle + 1 >= stimulus_count && gem_settled(0) && gem_settled(1) &&
        dba_seen[0] == dba_count[0] && dba_seen[1] == dba_count[1] && descriptors_taken == descriptor_count &&
        apb_done == apb_count) begin
      draining = 1'b1;
      drain_end = core_cycle + DRAIN_CYCLES;
    end
    if (draining && core_cycle >= drain_end)
      finish_run(1'b1);
    if (core_cycle >= watchdog_cycle) begin
      $display("ERROR watchdog expired in cycle %0d", core_cycle);
      error_count++;
      finish_run(1'b1);
    end
  endtask

  task automatic run_core_clock();
    #0.5 rst_n = 1'b0;
    #(CLK_START - 0.5);
    forever begin
      clk = 1'b1;
      #(DRIVE_DELAY);
      drive_core();
      #(period_ns / 2.0 - DRIVE_DELAY);
      clk = 1'b0;
      #(period_ns / 2.0 - SAMPLE_LEAD);
      sample_core();
      #(SAMPLE_LEAD);
      core_cycle++;
    end
  endtask

  // pclk domain
  task automatic drive_apb();
    logic [111:0] operation;

    if (apb_cycle < PRESETN_CYCLES) begin
      presetn = 1'b0;
      return;
    end

    // a reset record marked in bit 0 cuts off the transfer before it, unchecked
    operation = apb_records[apb_done + 2];
    if ((apb_state == APB_SETUP || apb_state == APB_ACCESS) && apb_done + 1 < apb_count && operation[78] &&
        operation[0] && apb_cycle >= int'(operation[111:80])) begin
      apb_done++;
      apb_cuts++;
      apb_state = APB_IDLE;
    end

    operation = apb_records[apb_done + 1];
    if (apb_state == APB_IDLE && apb_done < apb_count && apb_cycle >= int'(operation[111:80])) begin
      if (operation[78]) begin
        apb_state = APB_RESET;
        apb_reset_cycles = 0;
        apb_resets++;
      end else begin
        apb_state = APB_SETUP;
        core_reset_wait = 0;
      end
    end

    presetn = apb_state != APB_RESET;
    case (apb_state)
      APB_SETUP: begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = operation[76] && !operation[79];
        apb_paddr = operation[75:64];
        apb_pwdata = apb_pwrite ? operation[31:0] : '0;
      end
      APB_ACCESS:
        apb_penable = 1'b1;
      default: begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
      end
    endcase
  endtask

  task automatic complete_transfer();
    logic [111:0] operation;
    logic [31:0]  mask;
    bit           match;
    string        seen;

    operation = apb_records[apb_done + 1];
    mask = operation[63:32];
    match = (apb_prdata & mask) === (operation[31:0] & mask);
    seen = $sformatf("prdata %h pslverr %b", apb_prdata, apb_pslverr);
    if (operation[79]) begin
      poll_reads++;
      if (!match) begin
        apb_state = APB_SETUP;
        return;
      end
    end else if (!operation[76] && !match)
      report($sformatf("pclk cycle %0d apb operation %0d: read of %h expected %h under mask %h, seen %s",
                       apb_cycle, apb_done, operation[75:64], operation[31:0], mask, seen));
    if (apb_pslverr !== operation[77])
      report($sformatf("pclk cycle %0d apb operation %0d: %s of %h expected pslverr %b, seen %s", apb_cycle,
                       apb_done, operation[76] ? "write" : "read", operation[75:64], operation[77], seen));
    apb_done++;
    apb_state = APB_IDLE;
  endtask

  task automatic sample_apb();
    if (!presetn)
      apb_reset_seen = 1'b1;
    else if (apb_reset_seen)
      apb_released = 1'b1;

    // read data counts only in the cycle that completes a read
    if (apb_released)
      assert (!unknown({apb_pready, apb_pslverr}) &&
              !(apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite && unknown(apb_prdata)))
      else begin
        $error("unknown value on apb_prdata, apb_pready or apb_pslverr in pclk cycle %0d", apb_cycle);
        count_error();
      end
    if (!presetn)
      assert (apb_pready === 1'b0)
      else begin
        $error("apb_pready high while presetn is low in pclk cycle %0d", apb_cycle);
        count_error();
      end

    case (apb_state)
      APB_RESET: begin
        apb_reset_cycles++;
        if (apb_reset_cycles == PRESETN_CYCLES) begin
          apb_done++;
          apb_state = APB_IDLE;
        end
      end
      APB_SETUP:
        apb_state = APB_ACCESS;
      APB_ACCESS: begin
        if (core_write(apb_records[apb_done + 1]) && !rst_n) begin
          core_reset_wait++;
          if (core_reset_wait == CORE_RESET_WAIT + 1)
            report($sformatf("pclk cycle %0d apb operation %0d: write of %h still waits after %0d cycles of rst_n low",
                             apb_cycle, apb_done, apb_records[apb_done + 1][75:64], CORE_RESET_WAIT));
        end
        if (apb_pready)
          complete_transfer();
      end
      default: ;
    endcase
  endtask

  // a write of COUNTER_SELECT or MBIST_CONTROL, which waits for the core
  function automatic bit core_write(logic [111:0] operation);
    return operation[76] && !operation[79] &&
           (operation[75:64] == COUNTER_SELECT_ADDRESS || operation[75:64] == MBIST_CONTROL_ADDRESS);
  endfunction

  task automatic run_apb_clock();
    #0.5 presetn = 1'b0;
    #(PCLK_START - 0.5);
    forever begin
      pclk = 1'b1;
      #(DRIVE_DELAY);
      drive_apb();
      #(PCLK_PERIOD / 2.0 - DRIVE_DELAY);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      sample_apb();
      #(SAMPLE_LEAD);
      apb_cycle++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=<name> given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 2.0 * DRIVE_DELAY) begin
      $display("ERROR clk period %.3f ns is shorter than the bench's drive and sample offsets", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    fork
      run_core_clock();
      run_apb_clock();
    join_none
  end

endmodule
