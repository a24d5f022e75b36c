module usrx_sram_256x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  input  logic [31:0]   write_mask,
  output logic [31:0]   read_data,
  input  logic          bist_hold,
  input  logic          bist_enable,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          functional_enable;
  logic          functional_read;
  logic          read_pending;
  logic          bist_capture;
  logic          collar_enable;
  logic          collar_write;
  logic          collar_read;
  logic [7:0]    collar_address;
  logic [31:0]   collar_data;
  logic [31:0]   macro_read_data;

  // functional access is held off around every change of the BIST enable
  assign functional_enable = enable & ~bist_hold;
  assign functional_read   = functional_enable & ~write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= functional_read;
    end
  end

  // The macro datasheet (Operation Tables) allows no read or write in the cycle
  // before and the cycle after A_BIST_EN changes, on either port of the macro.
  logic macro_access;
  logic macro_access_last;
  logic bist_enable_last;

  assign macro_access = functional_enable | collar_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_access_last <= 1'b0;
      bist_enable_last  <= 1'b0;
    end else begin
      macro_access_last <= macro_access;
      bist_enable_last  <= bist_enable;
      assert (bist_enable == bist_enable_last || !(macro_access || macro_access_last))
      else $error("%m: macro access within one cycle of a change of A_BIST_EN");
    end
  end

  // read data is registered at the macro pins
  always_ff @(posedge clk) begin
    if (read_pending || bist_capture) begin
      read_data <= macro_read_data;
    end
  end

  usrx_bist_collar #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .read_data     (read_data),
    .macro_enable  (collar_enable),
    .macro_write   (collar_write),
    .macro_read    (collar_read),
    .macro_address (collar_address),
    .macro_data    (collar_data),
    .read_capture  (bist_capture),
    .bist_fail     (bist_fail)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (functional_enable),
    .A_WEN       (functional_enable & write),
    .A_REN       (functional_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (collar_enable),
    .A_BIST_WEN  (collar_write),
    .A_BIST_REN  (collar_read),
    .A_BIST_ADDR (collar_address),
    .A_BIST_DIN  (collar_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
