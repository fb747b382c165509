// Tracker settings taken from the core side by request and acknowledge, loaded between bursts.
module lane_settings (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_running,
  input  logic        core_running_seen,
  input  logic        load_allowed,        // no burst open
  input  logic [31:0] set_data,            // held by the core side while a request is open
  input  logic        set_req,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        set_ack,
  output logic [11:0] ui,
  output logic [3:0]  proportional_shift,
  output logic [3:0]  integral_shift,
  output logic [3:0]  lock_threshold,
  output logic [7:0]  settle_cycles
);

  localparam logic [11:0] UI_LOW  = 12'h400;
  localparam logic [11:0] UI_HIGH = 12'hf00;

  logic request_seen;
  logic acknowledge;
  logic load;

  plover_sync #(.STAGES(3)) u_sync_set_req (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (set_req),
    .q     (request_seen)
  );

  assign load = lane_rst_n && lane_running && core_running_seen && load_allowed && request_seen != acknowledge;

  // ACKNOWLEDGE
  // While the core side is seen in reset the acknowledge rests at zero, the reset value of
  // the request, so a request made in the first cycle after that reset is taken. A lane
  // reset alone keeps an open request for after the reset.
  always_ff @(posedge lane_clk) begin
    if (!core_running_seen) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_seen;
    end
  end

  // SETTINGS
  // The bus from the core side is taken raw and clamped a cycle later, so the first lane_clk
  // register after the crossing has no logic in front of it.
  logic [31:0] captured;
  logic        captured_new;
  logic        capture_clock;

  plover_icg u_capture_gate (
    .clk         (lane_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= set_data;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      captured_new <= 1'b0;
    end else begin
      captured_new <= load;
    end
  end

  logic settings_clock;

  plover_icg u_settings_gate (
    .clk         (lane_clk),
    .enable      (!lane_rst_n || captured_new),
    .test_enable (scan_en),
    .clk_gated   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (!lane_rst_n) begin
      ui                 <= 12'h500;
      proportional_shift <= 4'd2;
      integral_shift     <= 4'd6;
      lock_threshold     <= 4'd3;
      settle_cycles      <= 8'd160;
    end else begin
      if (captured[11:0] < UI_LOW) begin
        ui <= UI_LOW;
      end else if (captured[11:0] > UI_HIGH) begin
        ui <= UI_HIGH;
      end else begin
        ui <= captured[11:0];
      end
      proportional_shift <= captured[15:12];
      integral_shift     <= captured[19:16];
      lock_threshold     <= captured[23:20];
      settle_cycles      <= captured[31:24];
    end
  end

  plover_sync #(.STAGES(3)) u_sync_set_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (set_ack)
  );

endmodule
