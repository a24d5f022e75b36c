`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real PCLK_OFFSET = 13.0;
  localparam int CHAINS = 16;
  localparam int PCLK_CHAIN = 0;
  localparam int MARKER_LENGTH = 9;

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
  logic        dba0_ready = 1'b0;
  logic        dba0_type;
  logic [95:0] dba0_data;
  logic        dba1_valid;
  logic        dba1_ready = 1'b0;
  logic        dba1_type;
  logic [95:0] dba1_data;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  usrx dut (.*);

  // shift clocks, asynchronous to each other
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // pclk stays low in the capture test
  initial begin
    #(PCLK_OFFSET);
    if (!$test$plusargs("capture"))
      forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // four ones, a zero and the chain number, then 0011 repeated
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 4)
      return 1'b1;
    if (cycle == 4)
      return 1'b0;
    if (cycle < MARKER_LENGTH)
      return chain[8 - cycle];
    return ((cycle - MARKER_LENGTH) % 4) >= 2;
  endfunction

  int cycles;
  int clk_count = 0;
  int pclk_count = 0;
  string sent [CHAINS];
  string seen [CHAINS];

  // Each chain records scan_out and takes its next scan_in bit at the falling
  // edge of its own clock, so bit n of sent shows at bit n + length of seen.
  task automatic shift_step(int chain, int count);
    seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
    sent[chain] = {sent[chain], pattern(chain, count) ? "1" : "0"};
    scan_in[chain] = pattern(chain, count);
  endtask

  always @(negedge clk) begin
    if (clk_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != PCLK_CHAIN)
          shift_step(chain, clk_count);
      end
      clk_count++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_count < cycles) begin
      shift_step(PCLK_CHAIN, pclk_count);
      pclk_count++;
    end
  end

  // Capture test on clk. Each line of the load file holds the bits of one
  // chain in shift order, and an empty line leaves the chain out.
  task automatic capture_test(string name);
    int file;
    int length = 0;
    string line;
    string load [CHAINS];
    string unload [CHAINS];

    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      load[chain] = line;
      if (line.len() > length)
        length = line.len();
    end
    $fclose(file);

    // load
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < load[chain].len() && load[chain].getc(cycle) == "1";
    end

    // one capture edge
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    scan_in = '0;

    // unload, scan_out first showing the last flop of each chain
    for (int cycle = 0; cycle < length; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        unload[chain] = {unload[chain], scan_out[chain] ? "1" : "0"};
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (load[chain].len() > 0)
        $display("UNLOAD %0d %s", chain, unload[chain]);
    end
  endtask

  initial begin
    string load_file;

    if ($value$plusargs("capture=%s", load_file)) begin
      capture_test(load_file);
    end else begin
      if (!$value$plusargs("cycles=%d", cycles))
        cycles = 1024;
      wait (clk_count == cycles && pclk_count == cycles);
      #(SHIFT_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("CHAIN %0d SENT %s", chain, sent[chain]);
        $display("CHAIN %0d SEEN %s", chain, seen[chain]);
      end
    end
    $display("END");
    $finish;
  end

endmodule
