module usrx_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_toggle,
  input  logic        request_phase,
  input  logic [1:0]  request_kind,
  input  logic [56:0] request_data,
  output logic        acknowledge_toggle,
  output logic        response_ok,
  output logic        snap_wait,
  input  logic [1:0]  sweep_done,
  input  logic        mbist_running,
  input  logic        port_clear,
  input  logic [1:0]  snap_done,
  output logic        config_loaded,
  output logic        core_ready,
  output logic [23:0] cfg_delimiter,
  output logic [2:0]  cfg_threshold,
  output logic [13:0] cfg_max_frame,
  output logic [7:0]  cfg_match_range,
  output logic [7:0]  cfg_late_margin,
  output logic [1:0]  snap_request,
  output logic [7:0]  snap_onu,
  output logic        mbist_start
);

  localparam logic [1:0] REQUEST_NONE     = 2'd0;
  localparam logic [1:0] REQUEST_CONFIG   = 2'd1;
  localparam logic [1:0] REQUEST_SNAPSHOT = 2'd2;
  localparam logic [1:0] REQUEST_MBIST    = 2'd3;

  logic       request_level;
  logic       request_pending;
  logic [1:0] request_action;
  logic       load_finish;

  usrx_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_level)
  );

  // A level that differs from the phase of the last launch comes from a presetn, and is only
  // acknowledged.
  assign request_pending = (request_level != acknowledge_toggle) & ~load_finish & ~snap_wait;
  assign request_action  = request_level == request_phase ? request_kind : REQUEST_NONE;
  assign snap_onu        = request_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      response_ok        <= 1'b0;
      config_loaded      <= 1'b0;
      core_ready         <= 1'b0;
      load_finish        <= 1'b0;
      snap_wait          <= 1'b0;
      snap_request       <= 2'b00;
      mbist_start        <= 1'b0;
    end else begin
      // The sweeps fall a cycle or two after the clear that ends an MBIST run, so the
      // clear itself holds the core back in between.
      core_ready   <= config_loaded & (&sweep_done) & ~mbist_running & ~port_clear;
      load_finish  <= 1'b0;
      snap_request <= 2'b00;
      mbist_start  <= 1'b0;

      if (request_pending) begin
        case (request_action)
          REQUEST_CONFIG: begin
            config_loaded <= 1'b1;
            load_finish   <= 1'b1;
          end
          REQUEST_SNAPSHOT: begin
            if (core_ready) begin
              snap_request <= {request_data[8], ~request_data[8]};
              snap_wait    <= 1'b1;
            end else begin
              response_ok        <= 1'b0;
              acknowledge_toggle <= request_level;
            end
          end
          REQUEST_MBIST: begin
            mbist_start        <= core_ready;
            response_ok        <= core_ready;
            acknowledge_toggle <= request_level;
          end
          default: begin
            response_ok        <= 1'b0;
            acknowledge_toggle <= request_level;
          end
        endcase
      end

      // config_loaded leads the acknowledge by one cycle, so pclk never sees the acknowledge first
      if (load_finish) begin
        response_ok        <= 1'b1;
        acknowledge_toggle <= request_level;
      end

      if (snap_wait && (|snap_done)) begin
        snap_wait          <= 1'b0;
        response_ok        <= 1'b1;
        acknowledge_toggle <= request_level;
      end
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (request_pending && request_action == REQUEST_CONFIG) begin
      cfg_late_margin <= request_data[56:49];
      cfg_match_range <= request_data[48:41];
      cfg_delimiter   <= request_data[40:17];
      cfg_threshold   <= request_data[16:14];
      cfg_max_frame   <= request_data[13:0];
    end
  end

endmodule
