module usrx_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  a_valid,
  input  logic [15:0] a_data,
  input  logic [1:0]  a_burst_first,
  input  logic [1:0]  a_cw_first,
  input  logic [1:0]  a_parity,
  input  logic [1:0]  a_cw_data_last,
  input  logic [1:0]  a_burst_data_last,
  input  logic        a_idle,
  input  logic [13:0] cfg_max_frame,
  output logic [1:0]  x_valid,
  output logic [15:0] x_data,
  output logic [1:0]  x_burst_first,
  output logic [1:0]  x_cw_first,
  output logic [1:0]  x_parity,
  output logic [1:0]  x_cw_data_last,
  output logic [1:0]  x_burst_data_last,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // the first unmasked word leaves in cycle 219
  localparam logic [8:0] PRIMED_COUNT = 9'd217;

  logic [27:0] line_word;
  logic        restart;
  logic [8:0]  cycle_count;
  logic        primed;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [27:0] bank_word;

  // input register
  // a word spends an odd number of cycles in a bank that alternates writes
  // and reads, and the read path adds three, so this stage makes 219
  always_ff @(posedge clk) begin
    line_word[27:16] <= {a_burst_data_last, a_cw_data_last, a_parity, a_cw_first, a_burst_first, a_valid};
  end

  // The data field of a word without a valid byte carries MAX_FRAME as it was
  // when the aligner last left idle, so the word ahead of a burst's first word
  // holds the burst's limit. After a valid word the value is sampled again,
  // which covers a window that is taken in the cycle after a burst's end.
  always_ff @(posedge clk) begin
    if (a_valid != 2'b00) begin
      line_word[15:0] <= a_data;
    end else if (a_idle || line_word[17:16] != 2'b00) begin
      line_word[15:0] <= {2'b00, cfg_max_frame};
    end
  end

  // a BIST run holds off functional access and restarts the line like a clear
  assign restart = clear || bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      primed      <= 1'b0;
    end else if (restart) begin
      cycle_count <= '0;
      primed      <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 9'd1;
      if (cycle_count == PRIMED_COUNT) begin
        primed <= 1'b1;
      end
    end
  end

  // bank addressing
  // bank 0 is written in even cycles and bank 1 in odd cycles at the pair
  // count, and each is read in the other cycles 107 or 108 pairs back
  assign write_address = cycle_count[8:1];
  assign read_address  = write_address - (cycle_count[0] ? 8'd107 : 8'd108);

  usrx_sram_256x32 u_delay_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (1'b1),
    .write        (~cycle_count[0]),
    .address      (cycle_count[0] ? read_address : write_address),
    .write_data   ({4'd0, line_word}),
    .write_mask   ({32{1'b1}}),
    .read_data    (read_data0),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  usrx_sram_256x32 u_delay_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (1'b1),
    .write        (cycle_count[0]),
    .address      (cycle_count[0] ? write_address : read_address),
    .write_data   ({4'd0, line_word}),
    .write_mask   ({32{1'b1}}),
    .read_data    (read_data1),
    .bist_hold    (bist_hold),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // output register, masked until the line is primed
  assign bank_word = cycle_count[0] ? read_data0[27:0] : read_data1[27:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid           <= '0;
      x_burst_first     <= '0;
      x_cw_first        <= '0;
      x_parity          <= '0;
      x_cw_data_last    <= '0;
      x_burst_data_last <= '0;
    end else if (!primed || restart) begin
      x_valid           <= '0;
      x_burst_first     <= '0;
      x_cw_first        <= '0;
      x_parity          <= '0;
      x_cw_data_last    <= '0;
      x_burst_data_last <= '0;
    end else begin
      x_valid           <= bank_word[17:16];
      x_burst_first     <= bank_word[19:18];
      x_cw_first        <= bank_word[21:20];
      x_parity          <= bank_word[23:22];
      x_cw_data_last    <= bank_word[25:24];
      x_burst_data_last <= bank_word[27:26];
    end
  end

  always_ff @(posedge clk) begin
    x_data <= (primed && !restart) ? bank_word[15:0] : 16'd0;
  end

endmodule
