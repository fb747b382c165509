// Lane status taken into the core clock.
module lane_status (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic lane_reset_aged,
  input  logic core_running_seen,
  input  logic burst_open,
  input  logic locked,
  input  logic no_sync,            // one lane cycle per burst closed without a sync
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_running,
  input  logic lane_running_seen,
  output logic lane_ready,
  output logic burst_active,
  output logic burst_locked,
  output logic burst_error
);

  // ERROR TOGGLE
  // Held through a lane reset alone, so the core side sees no false edge.
  logic error_toggle;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
    end else if (no_sync) begin
      error_toggle <= !error_toggle;
    end
  end

  // CORE SIDE
  logic active_seen;
  logic locked_seen;
  logic error_seen;
  logic error_seen_last;
  logic ready;

  plover_sync #(.STAGES(3)) u_sync_burst_active (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (burst_open),
    .q     (active_seen)
  );

  plover_sync #(.STAGES(3)) u_sync_burst_locked (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (locked),
    .q     (locked_seen)
  );

  plover_sync #(.STAGES(3)) u_sync_burst_error (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (error_toggle),
    .q     (error_seen)
  );

  assign ready = core_running && lane_running_seen;

  always_ff @(posedge core_clk) begin
    error_seen_last <= error_seen;
    if (!core_rst_n) begin
      lane_ready   <= 1'b0;
      burst_active <= 1'b0;
      burst_locked <= 1'b0;
      burst_error  <= 1'b0;
    end else begin
      lane_ready   <= ready;
      burst_active <= ready && active_seen;
      burst_locked <= ready && locked_seen;
      burst_error  <= ready && error_seen != error_seen_last;
    end
  end

endmodule
