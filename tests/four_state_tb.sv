`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 7.3;
  localparam real DRIVE_DELAY = 1.0;

  localparam int RESET_CYCLES = 8;
  localparam int PRESETN_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int PULSE_CYCLES = 3;
  localparam int READY_LIMIT = 2000;
  localparam int LATENCY = 237;
  localparam int DRAIN_CYCLES = LATENCY + 100;
  localparam int LEAD_CYCLES = 8;
  localparam int APB_LIMIT = 200;
  localparam int APB_GAP = 6;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int BWMAP_DEPTH = 1 << 12;
  localparam int GEM_DEPTH = 1 << 14;
  localparam int DBA_DEPTH = 1 << 10;

  // dut ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        pclk = 1'b0;
  logic        presetn;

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
  logic [3:0]  bwmap_frame = '0;
  logic [15:0] bwmap_start = '0;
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
  logic        dba0_ready = 1'b1;
  logic        dba0_type;
  logic [95:0] dba0_data;
  logic        dba1_valid;
  logic        dba1_ready = 1'b1;
  logic        dba1_type;
  logic [95:0] dba1_data;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  usrx dut (.*);

  // case records
  string case_dir = "tests/cases/short_bursts";

  logic [48:0] stimulus [0:STIMULUS_DEPTH];
  logic [97:0] descriptors [0:BWMAP_DEPTH];
  logic [63:0] gem0_records [0:GEM_DEPTH];
  logic [63:0] gem1_records [0:GEM_DEPTH];
  logic [99:0] dba0_records [0:DBA_DEPTH];
  logic [99:0] dba1_records [0:DBA_DEPTH];

  int stimulus_count = 0;
  int descriptor_count = 0;
  int gem_count [2];
  int dba_count [2];

  // first burst of each port
  int replay_start = 0;
  int replay_end = 0;
  int window_rise [2];
  int window_fall [2];
  int frame_pulse [2];
  int first_descriptor [2];
  int replay_descriptors = 0;
  int gem_expected [2];
  int dba_expected [2];

  // phases
  localparam int PHASE_NONE = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_TRAFFIC = 2;
  localparam int PHASE_PULSE = 3;
  localparam int PHASE_RECOVERY = 4;
  localparam int PHASES = 5;
  localparam int SIGNALS = 16;

  int    phase = PHASE_NONE;
  int    core_cycle = 0;
  int    checked [PHASES];
  int    unknown_cycles [PHASES];
  int    first_unknown [PHASES];
  logic [SIGNALS-1:0] unknown_signals [PHASES];
  bit    comparing = 1'b0;
  int    replay_base = 0;
  int    gem_seen [2];
  int    gem_mismatched [2];
  int    dba_seen [2];
  int    dba_mismatched [2];
  string first_mismatch = "";

  // descriptor handshake
  int descriptor_order [2];
  int descriptors_driven = 0;
  bit descriptor_taken = 1'b0;

  // apb side
  bit    apb_checking = 1'b0;
  int    apb_cycle = 0;
  int    apb_checked = 0;
  int    apb_unknown_cycles = 0;
  int    apb_first_unknown = -1;
  logic [2:0] apb_unknown_signals = '0;
  int    apb_reads = 0;
  int    apb_errors = 0;
  int    apb_id_wrong = 0;
  int    apb_timeouts = 0;
  bit    apb_stop = 1'b0;
  bit    apb_finished = 1'b0;

  function automatic bit unknown(logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic string shown(string text);
    if (text == "")
      return "-";
    return text;
  endfunction

  function automatic string add_name(string names, string name);
    if (names == "")
      return name;
    return {names, ",", name};
  endfunction

  // case loading
  function automatic bit file_present(string file);
    int handle;

    handle = $fopen({case_dir, "/", file}, "r");
    if (handle == 0) begin
      $display("MISSING %s/%s", case_dir, file);
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    int         missing;
    int         count;
    int         unframed;
    logic [4:0] flags;

    missing = 0;
    if (!file_present("stimulus.hex"))
      missing++;
    if (!file_present("bwmap.hex"))
      missing++;
    if (!file_present("gem0.hex"))
      missing++;
    if (!file_present("gem1.hex"))
      missing++;
    if (!file_present("dba0.hex"))
      missing++;
    if (!file_present("dba1.hex"))
      missing++;
    $display("RESULT case_files missing=%0d", missing);
    if (missing != 0) begin
      $display("END");
      $finish;
    end

    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/bwmap.hex"}, descriptors);
    $readmemh({case_dir, "/gem0.hex"}, gem0_records);
    $readmemh({case_dir, "/gem1.hex"}, gem1_records);
    $readmemh({case_dir, "/dba0.hex"}, dba0_records);
    $readmemh({case_dir, "/dba1.hex"}, dba1_records);
    stimulus_count = stimulus[0];
    descriptor_count = descriptors[0];
    gem_count[0] = gem0_records[0];
    gem_count[1] = gem1_records[0];
    dba_count[0] = dba0_records[0];
    dba_count[1] = dba1_records[0];

    // window of the first burst
    for (int port = 0; port < 2; port++) begin
      window_rise[port] = -1;
      window_fall[port] = -1;
      for (int cycle = 0; cycle < stimulus_count && window_fall[port] < 0; cycle++) begin
        if (window_rise[port] < 0 && stimulus[cycle + 1][17 + 18 * port])
          window_rise[port] = cycle;
        else if (window_rise[port] >= 0 && !stimulus[cycle + 1][17 + 18 * port])
          window_fall[port] = cycle;
      end
    end

    // frame pulse ahead of the first window, after the case's last reset before it
    for (int port = 0; port < 2; port++) begin
      frame_pulse[port] = -1;
      for (int cycle = 0; cycle < window_rise[port]; cycle++) begin
        if (!stimulus[cycle + 1][36])
          frame_pulse[port] = -1;
        else if (frame_pulse[port] < 0 && stimulus[cycle + 1][39 + 5 * port] && stimulus[cycle + 1][16 + 18 * port])
          frame_pulse[port] = cycle;
      end
    end

    // descriptor of the first burst
    first_descriptor = '{-1, -1};
    for (int index = 1; index <= descriptor_count; index++) begin
      if (first_descriptor[descriptors[index][57]] < 0)
        first_descriptor[descriptors[index][57]] = index;
    end

    // expected output of the first burst
    for (int port = 0; port < 2; port++) begin
      gem_expected[port] = 0;
      dba_expected[port] = 0;
      if (window_fall[port] < 0 || first_descriptor[port] < 0)
        continue;
      for (int index = 1; index <= gem_count[port]; index++) begin
        if (int'(port == 0 ? gem0_records[index][63:40] : gem1_records[index][63:40]) < window_fall[port])
          gem_expected[port] = index;
      end
      flags = descriptors[first_descriptor[port]][4:0];
      dba_expected[port] = int'(flags[3]) + int'(flags[1:0] != 2'd0);
      if (dba_expected[port] > dba_count[port])
        dba_expected[port] = dba_count[port];
    end

    // a port is down until its first frame pulse, so the replay of a port starts at that pulse and keeps every
    // word after it, which gives the tracker the case's frame position when the window rises
    count = 0;
    unframed = 0;
    replay_start = stimulus_count;
    replay_end = 0;
    for (int port = 0; port < 2; port++) begin
      if (window_fall[port] >= 0 && first_descriptor[port] >= 0) begin
        if (frame_pulse[port] < 0) begin
          unframed++;
          continue;
        end
        descriptor_order[count] = first_descriptor[port];
        count++;
        if (descriptors[first_descriptor[port]][95:64] < replay_start)
          replay_start = descriptors[first_descriptor[port]][95:64];
        if (frame_pulse[port] < replay_start)
          replay_start = frame_pulse[port];
        if (window_fall[port] + 1 > replay_end)
          replay_end = window_fall[port] + 1;
      end
    end
    replay_descriptors = count;
    if (count == 2 && descriptor_order[1] < descriptor_order[0])
      descriptor_order = '{descriptor_order[1], descriptor_order[0]};
    replay_start = replay_start > LEAD_CYCLES ? replay_start - LEAD_CYCLES : 0;
    $display("RESULT first_burst descriptors=%0d unframed=%0d start=%0d end=%0d pulse0=%0d pulse1=%0d %s", count,
             unframed, replay_start, replay_end, frame_pulse[0], frame_pulse[1],
             $sformatf("gem0=%0d gem1=%0d dba0=%0d dba1=%0d", gem_expected[0], gem_expected[1], dba_expected[0],
                       dba_expected[1]));
    if (count == 0) begin
      $display("END");
      $finish;
    end
  endtask

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // clk side checks
  function automatic string signal_name(int index);
    case (index)
      0:       return "bwmap_ready";
      1:       return "gem0_valid";
      2:       return "gem0_sof";
      3:       return "gem0_eof";
      4:       return "gem0_error";
      5:       return "gem1_valid";
      6:       return "gem1_sof";
      7:       return "gem1_eof";
      8:       return "gem1_error";
      9:       return "dba0_valid";
      10:      return "dba1_valid";
      11:      return "scan_out";
      12:      return "gem0_data/port_id";
      13:      return "gem1_data/port_id";
      14:      return "dba0_type/data";
      default: return "dba1_type/data";
    endcase
  endfunction

  function automatic logic [SIGNALS-1:0] unknown_core();
    logic [SIGNALS-1:0] found;

    found[0] = unknown(bwmap_ready);
    found[1] = unknown(gem0_valid);
    found[2] = unknown(gem0_sof);
    found[3] = unknown(gem0_eof);
    found[4] = unknown(gem0_error);
    found[5] = unknown(gem1_valid);
    found[6] = unknown(gem1_sof);
    found[7] = unknown(gem1_eof);
    found[8] = unknown(gem1_error);
    found[9] = unknown(dba0_valid);
    found[10] = unknown(dba1_valid);
    found[11] = unknown(scan_out);
    found[12] = gem0_valid !== 2'b00 && unknown({gem0_data, gem0_port_id});
    found[13] = gem1_valid !== 2'b00 && unknown({gem1_data, gem1_port_id});
    found[14] = dba0_valid !== 1'b0 && unknown({dba0_type, dba0_data});
    found[15] = dba1_valid !== 1'b0 && unknown({dba1_type, dba1_data});
    return found;
  endfunction

  task automatic check_core();
    logic [SIGNALS-1:0] found;

    found = unknown_core();
    checked[phase]++;
    if (found == '0)
      return;
    if (unknown_cycles[phase] == 0)
      first_unknown[phase] = core_cycle;
    unknown_cycles[phase]++;
    unknown_signals[phase] |= found;
  endtask

  function automatic string signal_list(logic [SIGNALS-1:0] found);
    string names;

    names = "";
    for (int index = 0; index < SIGNALS; index++) begin
      if (found[index])
        names = add_name(names, signal_name(index));
    end
    return shown(names);
  endfunction

  // output words of the first burst
  task automatic compare_gem(int port, logic [1:0] valid, logic [15:0] data, logic [11:0] port_id, logic sof,
                             logic eof, logic error);
    logic [63:0] expected;
    logic [15:0] lanes;
    int          latency;

    if (valid === 2'b00)
      return;
    gem_seen[port]++;
    if (!comparing)
      return;
    if (gem_seen[port] > gem_expected[port]) begin
      note_mismatch($sformatf("gem%0d extra word %0d in cycle %0d", port, gem_seen[port], core_cycle));
      gem_mismatched[port]++;
      return;
    end
    expected = port == 0 ? gem0_records[gem_seen[port]] : gem1_records[gem_seen[port]];
    lanes = {{8{expected[17]}}, {8{expected[16]}}};
    latency = core_cycle - (replay_base + int'(expected[63:40]) - replay_start);
    if (valid !== expected[17:16] || (data & lanes) !== (expected[15:0] & lanes) || port_id !== expected[29:18] ||
        sof !== expected[30] || eof !== expected[31] || error !== expected[32] || latency != LATENCY) begin
      note_mismatch($sformatf("gem%0d word %0d in cycle %0d: expected %h, seen valid %b data %h port_id %h %s %0d",
                              port, gem_seen[port], core_cycle, expected, valid, data, port_id,
                              $sformatf("sof/eof/error %b%b%b latency", sof, eof, error), latency));
      gem_mismatched[port]++;
    end
  endtask

  task automatic compare_dba(int port, logic valid, logic ready, logic message_type, logic [95:0] data);
    logic [99:0] expected;

    if (valid !== 1'b1 || ready !== 1'b1)
      return;
    dba_seen[port]++;
    if (!comparing)
      return;
    if (dba_seen[port] > dba_expected[port]) begin
      note_mismatch($sformatf("dba%0d extra message %0d in cycle %0d", port, dba_seen[port], core_cycle));
      dba_mismatched[port]++;
      return;
    end
    expected = port == 0 ? dba0_records[dba_seen[port]] : dba1_records[dba_seen[port]];
    if ({message_type, data} !== expected[96:0]) begin
      note_mismatch($sformatf("dba%0d message %0d in cycle %0d: expected %h, seen type %b data %h", port,
                              dba_seen[port], core_cycle, expected[96:0], message_type, data));
      dba_mismatched[port]++;
    end
  endtask

  task automatic note_mismatch(string text);
    if (first_mismatch == "")
      first_mismatch = text;
  endtask

  always @(negedge clk) begin
    if (phase != PHASE_NONE)
      check_core();
    if (bwmap_valid && bwmap_ready === 1'b1)
      descriptor_taken = 1'b1;
    compare_gem(0, gem0_valid, gem0_data, gem0_port_id, gem0_sof, gem0_eof, gem0_error);
    compare_gem(1, gem1_valid, gem1_data, gem1_port_id, gem1_sof, gem1_eof, gem1_error);
    compare_dba(0, dba0_valid, dba0_ready, dba0_type, dba0_data);
    compare_dba(1, dba1_valid, dba1_ready, dba1_type, dba1_data);
  end

  // clk side stimulus
  task automatic drive_idle();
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
    bwmap_valid = 1'b0;
    bwmap_port = 1'b0;
    bwmap_onu_id = '0;
    bwmap_alloc_id = '0;
    bwmap_frame = '0;
    bwmap_start = '0;
    bwmap_length = '0;
    bwmap_flags = '0;
  endtask

  // each port replays its words up to the fall of its first window
  task automatic drive_case_cycle(int cycle);
    logic [48:0] word;
    logic [97:0] descriptor;
    bit          offered;

    word = stimulus[cycle + 1];
    phy0_data = cycle < window_fall[0] ? word[15:0] : '0;
    phy0_valid = cycle < window_fall[0] ? word[16] : 1'b0;
    phy0_window = cycle < window_fall[0] ? word[17] : 1'b0;
    phy0_frame = cycle < window_fall[0] ? word[39] : 1'b0;
    phy0_frame_number = cycle < window_fall[0] ? word[43:40] : '0;
    phy1_data = cycle < window_fall[1] ? word[33:18] : '0;
    phy1_valid = cycle < window_fall[1] ? word[34] : 1'b0;
    phy1_window = cycle < window_fall[1] ? word[35] : 1'b0;
    phy1_frame = cycle < window_fall[1] ? word[44] : 1'b0;
    phy1_frame_number = cycle < window_fall[1] ? word[48:45] : '0;

    if (descriptor_taken) begin
      descriptors_driven++;
      descriptor_taken = 1'b0;
    end
    descriptor = '0;
    offered = 1'b0;
    if (descriptors_driven < replay_descriptors) begin
      descriptor = descriptors[descriptor_order[descriptors_driven]];
      offered = cycle >= int'(descriptor[95:64]);
    end
    if (!offered)
      descriptor = '0;
    bwmap_valid = offered;
    bwmap_flags = descriptor[4:0];
    bwmap_length = descriptor[20:5];
    bwmap_start = descriptor[36:21];
    bwmap_alloc_id = descriptor[48:37];
    bwmap_onu_id = descriptor[56:49];
    bwmap_port = descriptor[57];
    bwmap_frame = descriptor[62:59];
  endtask

  task automatic replay(bit compare);
    gem_seen = '{0, 0};
    dba_seen = '{0, 0};
    gem_mismatched = '{0, 0};
    dba_mismatched = '{0, 0};
    descriptors_driven = 0;
    descriptor_taken = 1'b0;
    comparing = compare;
    replay_base = core_cycle + 1;
    for (int cycle = replay_start; cycle < replay_end; cycle++) begin
      next_cycle();
      drive_case_cycle(cycle);
    end
    next_cycle();
    drive_idle();
  endtask

  task automatic report_traffic(string name);
    $display("RESULT %s gem0=%0d/%0d gem1=%0d/%0d dba0=%0d/%0d dba1=%0d/%0d mismatched=%0d descriptors=%0d/%0d note=%s",
             name, gem_seen[0], gem_expected[0], gem_seen[1], gem_expected[1], dba_seen[0], dba_expected[0],
             dba_seen[1], dba_expected[1], gem_mismatched[0] + gem_mismatched[1] + dba_mismatched[0] +
             dba_mismatched[1], descriptors_driven + descriptor_taken, replay_descriptors, shown(first_mismatch));
    first_mismatch = "";
  endtask

  task automatic wait_ready(string name, int released);
    int waited;

    waited = 0;
    while (bwmap_ready !== 1'b1 && waited < READY_LIMIT) begin
      next_cycle();
      waited++;
    end
    $display("RESULT %s ready=%0d cycles=%0d", name, bwmap_ready === 1'b1, core_cycle - released);
  endtask

  task automatic report_phase(string name, int index);
    $display("RESULT %s checked=%0d unknown=%0d first=%0d signals=%s", name, checked[index],
             unknown_cycles[index], first_unknown[index], signal_list(unknown_signals[index]));
  endtask

  // apb side
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error, output bit timeout);
    int waited;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    data = apb_prdata;
    error = apb_pslverr === 1'b1;
    timeout = waited >= APB_LIMIT;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  always @(negedge pclk) begin
    logic [2:0] found;

    apb_cycle++;
    if (apb_checking) begin
      found[0] = unknown(apb_pready);
      found[1] = unknown(apb_pslverr);
      found[2] = apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite && unknown(apb_prdata);
      apb_checked++;
      if (found != '0) begin
        if (apb_unknown_cycles == 0)
          apb_first_unknown = apb_cycle;
        apb_unknown_cycles++;
        apb_unknown_signals |= found;
      end
    end
  end

  function automatic string apb_signal_list(logic [2:0] found);
    string names;

    names = "";
    if (found[0])
      names = add_name(names, "apb_pready");
    if (found[1])
      names = add_name(names, "apb_pslverr");
    if (found[2])
      names = add_name(names, "apb_prdata");
    return shown(names);
  endfunction

  task automatic run_apb();
    logic [31:0] data;
    bit          error;
    bit          timeout;
    logic [11:0] address;

    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY);
    apb_checking = 1'b1;

    // alternate reads of ID and STATUS
    address = 12'h000;
    while (!apb_stop) begin
      apb_read(address, data, error, timeout);
      apb_reads++;
      if (error)
        apb_errors++;
      if (timeout)
        apb_timeouts++;
      if (address == 12'h000 && data !== 32'h55535258)
        apb_id_wrong++;
      address = address == 12'h000 ? 12'h010 : 12'h000;
      repeat (APB_GAP) @(posedge pclk);
      #(DRIVE_DELAY);
    end
    apb_finished = 1'b1;
  endtask

  // sequence
  initial begin
    int released;

    rst_n = 1'b0;
    for (int index = 0; index < PHASES; index++) begin
      checked[index] = 0;
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
      unknown_signals[index] = '0;
    end
    gem_seen = '{0, 0};
    dba_seen = '{0, 0};
    descriptor_order = '{0, 0};
    void'($value$plusargs("case=%s", case_dir));
    load_case();
    fork
      run_apb();
    join_none

    // reset of both domains
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    released = core_cycle;
    repeat (SETTLE_CYCLES) next_cycle();
    phase = PHASE_RESET;
    wait_ready("ready_after_reset", released);

    // first burst
    phase = PHASE_TRAFFIC;
    replay(1'b1);
    repeat (DRAIN_CYCLES) next_cycle();
    report_traffic("traffic_after_reset");

    // rst_n alone once half of the first burst's words have left
    phase = PHASE_PULSE;
    replay(1'b0);
    while (2 * (gem_seen[0] + gem_seen[1]) < gem_expected[0] + gem_expected[1] &&
           core_cycle < replay_base + replay_end - replay_start + DRAIN_CYCLES)
      next_cycle();
    $display("RESULT pulse gem_words_before=%0d", gem_seen[0] + gem_seen[1]);
    rst_n = 1'b0;
    repeat (PULSE_CYCLES) next_cycle();
    rst_n = 1'b1;
    released = core_cycle;
    wait_ready("ready_after_pulse", released);

    // first burst after the pulse
    phase = PHASE_RECOVERY;
    replay(1'b1);
    repeat (DRAIN_CYCLES) next_cycle();
    report_traffic("traffic_after_pulse");

    apb_stop = 1'b1;
    wait (apb_finished);
    report_phase("x_clk_after_reset", PHASE_RESET);
    report_phase("x_clk_traffic", PHASE_TRAFFIC);
    report_phase("x_clk_pulse", PHASE_PULSE);
    report_phase("x_clk_after_pulse", PHASE_RECOVERY);
    $display("RESULT x_pclk checked=%0d unknown=%0d first=%0d signals=%s", apb_checked, apb_unknown_cycles,
             apb_first_unknown, apb_signal_list(apb_unknown_signals));
    $display("RESULT apb_reads reads=%0d pslverr=%0d id_wrong=%0d timeouts=%0d", apb_reads, apb_errors, apb_id_wrong,
             apb_timeouts);
    $display("END");
    $finish;
  end

endmodule
