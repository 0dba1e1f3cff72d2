module mvdr_config_sync (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hclk,
  input  logic        hresetn,

  // hclk side
  input  logic [31:0] config0,
  input  logic [31:0] config1,
  input  logic        config_written,
  output logic        status_ready,
  output logic        status_busy,
  output logic [15:0] status_events,
  output logic [23:0] status_bins,
  input  logic        start_written,
  input  logic [25:0] start_control,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [8:0]  mbist_failed,
  output logic [23:0] mbist_record,

  // clk side
  output logic [31:0] core_config0,
  output logic [31:0] core_config1,
  input  logic        core_ready,
  input  logic [15:0] core_events,
  input  logic [23:0] core_bins,
  output logic        core_start_request,
  input  logic        core_start_acknowledge,
  output logic [25:0] core_start_fields,
  input  logic        core_mbist_busy,
  input  logic        core_mbist_done,
  input  logic [8:0]  core_mbist_failed,
  input  logic [23:0] core_mbist_record
);

  localparam logic [33:0] CONFIG_RESET = {1'b0, 5'd8, 2'd2, 2'd0, 8'd51, 4'd10, 4'd4, 8'd128};

  logic        config_pending;
  logic        config_loading;
  logic        config_armed;
  logic        config_request;
  logic        config_start;
  logic        config_acknowledge_hclk;
  logic [33:0] config_hold;
  logic        config_request_clk;
  logic        config_acknowledge;
  logic        config_capture;
  logic [33:0] config_core;
  logic        config_needed;
  logic        config_needed_hclk;

  logic        status_loading;
  logic        status_armed;
  logic        status_request;
  logic        status_start;
  logic        status_acknowledge_clk;
  logic [74:0] status_hold;
  logic        status_request_hclk;
  logic        status_acknowledge;
  logic        status_capture;
  logic        ready_flag;
  logic        status_fresh;

  logic [25:0] start_hold;
  logic        start_loaded;
  logic        start_request;
  logic        start_acknowledge_hclk;
  logic        start_idle;

  // configuration source, hclk
  // The holding register has no reset, and hresetn clears only the request. A capture in the
  // clk domain that is under way when hresetn asserts therefore still sees one complete word set.
  // The request rises one cycle after the hold loads, so a reset that lands on the load edge
  // cannot send a partly loaded hold.
  assign config_start = config_pending & ~config_loading & ~config_armed & ~config_request & ~config_acknowledge_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
      config_loading <= 1'b0;
      config_armed <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~config_loading) | config_written | config_needed_hclk;
      config_loading <= config_start;
      config_armed <= config_loading;
      config_request <= config_armed | (config_request & ~config_acknowledge_hclk);
    end
  end

  always_ff @(posedge hclk) begin
    if (config_loading) begin
      config_hold <= {config0[28], config1[4:0], config0[27:0]};
    end
  end

  assign status_busy = config_pending | config_loading | config_armed | config_request | config_acknowledge_hclk;

  mvdr_sync u_config_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_acknowledge),
    .q     (config_acknowledge_hclk)
  );

  mvdr_sync u_config_needed_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_needed),
    .q     (config_needed_hclk)
  );

  // configuration capture, clk
  mvdr_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (config_request),
    .q     (config_request_clk)
  );

  assign config_capture = config_request_clk & ~config_acknowledge;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_acknowledge <= 1'b0;
      config_needed <= 1'b1;
      config_core <= CONFIG_RESET;
    end else begin
      config_acknowledge <= config_request_clk;
      if (config_capture) begin
        config_needed <= 1'b0;
        config_core <= config_hold;
      end
    end
  end

  assign core_config0 = {3'd0, config_core[33], config_core[27:0]};
  assign core_config1 = {27'd0, config_core[32:28]};

  // status source, clk
  // Same scheme in the other direction, sending a fresh snapshot whenever the last one is done.
  assign status_start = ~status_loading & ~status_armed & ~status_request & ~status_acknowledge_clk;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_loading <= 1'b0;
      status_armed <= 1'b0;
      status_request <= 1'b0;
      ready_flag <= 1'b0;
    end else begin
      status_loading <= status_start;
      status_armed <= status_loading;
      status_request <= status_armed | (status_request & ~status_acknowledge_clk);
      ready_flag <= core_ready & ~config_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (status_loading) begin
      status_hold <= {core_mbist_record, core_mbist_failed, core_mbist_done, core_mbist_busy, core_bins, core_events};
    end
  end

  mvdr_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_clk)
  );

  // status capture, hclk
  mvdr_sync u_status_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_request_hclk)
  );

  mvdr_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ready_flag),
    .q     (status_ready)
  );

  assign status_capture = status_request_hclk & ~status_acknowledge;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_acknowledge <= 1'b0;
      status_events <= '0;
      status_bins <= '0;
    end else begin
      status_acknowledge <= status_request_hclk;
      if (status_capture) begin
        status_events <= status_hold[15:0];
        status_bins <= status_hold[39:16];
      end
    end
  end

  // memory test start, hclk
  // The holding register has no reset and the request rises one cycle after the load, as for the
  // configuration. MBIST_STATUS.BUSY keeps a second start out until the handshake has returned to idle.
  always_ff @(posedge hclk) begin
    if (start_written) begin
      start_hold <= start_control;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      start_loaded <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_loaded <= start_written;
      start_request <= start_loaded | (start_request & ~start_acknowledge_hclk);
    end
  end

  assign start_idle = ~start_loaded & ~start_request & ~start_acknowledge_hclk;

  mvdr_sync u_start_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_start_acknowledge),
    .q     (start_acknowledge_hclk)
  );

  // memory test start, clk
  // The synchronizer leaves core reset at 1 like the acknowledge, so a request held over a reset is
  // not seen as a new one.
  mvdr_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_request_sync (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (start_request),
    .q     (core_start_request)
  );

  assign core_start_fields = start_hold;

  // memory test result, hclk
  // The first copy captured with the start handshake idle may have been loaded before the core saw
  // the request, so the result follows only the second and later ones. BUSY reads 1 until then.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_fresh <= 1'b0;
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_failed <= 9'd0;
      mbist_record <= 24'd0;
    end else if (start_written) begin
      status_fresh <= 1'b0;
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_failed <= 9'd0;
      mbist_record <= 24'd0;
    end else if (status_capture & start_idle) begin
      status_fresh <= 1'b1;
      if (status_fresh) begin
        mbist_busy <= status_hold[40];
        mbist_done <= status_hold[41];
        mbist_failed <= status_hold[50:42];
        mbist_record <= status_hold[74:51];
      end
    end
  end

endmodule
