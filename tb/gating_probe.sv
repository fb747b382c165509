// Tracker clock gating of each partition, bound into the bench for the gating check only.
module plover_gating_probe;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int TRACKERS = 10;

  // PARTITIONS
  logic [TRACKERS-1:0] tracker_clock [4];

  for (genvar k = 0; k < TRACKERS; k++) begin : g_net
    assign tracker_clock[0][k] = dut.u_lane0.g_tracker[k].tracker_clock;
    assign tracker_clock[1][k] = dut.u_lane1.g_tracker[k].tracker_clock;
    assign tracker_clock[2][k] = dut.u_lane2.g_tracker[k].tracker_clock;
    assign tracker_clock[3][k] = dut.u_lane3.g_tracker[k].tracker_clock;
  end

  plover_gating_monitor #(.TRACKERS(TRACKERS), .LANE(0)) u_monitor0 (
    .lane_clock    (dut.u_lane0.lane_clock),
    .lane_reset_n  (dut.u_lane0.lane_reset_n),
    .scan_en       (dut.u_lane0.scan_en),
    .burst_open    (dut.u_lane0.burst_open),
    .track         (dut.u_lane0.track),
    .chosen        (dut.u_lane0.u_winner.state == 2'd3),
    .winner        (dut.u_lane0.u_winner.winner),
    .ui            (dut.u_lane0.ui),
    .acknowledge   (dut.u_lane0.u_settings.acknowledge),
    .clock_on      (dut.u_lane0.tracker_clock_on),
    .tracker_clock (tracker_clock[0])
  );

  plover_gating_monitor #(.TRACKERS(TRACKERS), .LANE(1)) u_monitor1 (
    .lane_clock    (dut.u_lane1.lane_clock),
    .lane_reset_n  (dut.u_lane1.lane_reset_n),
    .scan_en       (dut.u_lane1.scan_en),
    .burst_open    (dut.u_lane1.burst_open),
    .track         (dut.u_lane1.track),
    .chosen        (dut.u_lane1.u_winner.state == 2'd3),
    .winner        (dut.u_lane1.u_winner.winner),
    .ui            (dut.u_lane1.ui),
    .acknowledge   (dut.u_lane1.u_settings.acknowledge),
    .clock_on      (dut.u_lane1.tracker_clock_on),
    .tracker_clock (tracker_clock[1])
  );

  plover_gating_monitor #(.TRACKERS(TRACKERS), .LANE(2)) u_monitor2 (
    .lane_clock    (dut.u_lane2.lane_clock),
    .lane_reset_n  (dut.u_lane2.lane_reset_n),
    .scan_en       (dut.u_lane2.scan_en),
    .burst_open    (dut.u_lane2.burst_open),
    .track         (dut.u_lane2.track),
    .chosen        (dut.u_lane2.u_winner.state == 2'd3),
    .winner        (dut.u_lane2.u_winner.winner),
    .ui            (dut.u_lane2.ui),
    .acknowledge   (dut.u_lane2.u_settings.acknowledge),
    .clock_on      (dut.u_lane2.tracker_clock_on),
    .tracker_clock (tracker_clock[2])
  );

  plover_gating_monitor #(.TRACKERS(TRACKERS), .LANE(3)) u_monitor3 (
    .lane_clock    (dut.u_lane3.lane_clock),
    .lane_reset_n  (dut.u_lane3.lane_reset_n),
    .scan_en       (dut.u_lane3.scan_en),
    .burst_open    (dut.u_lane3.burst_open),
    .track         (dut.u_lane3.track),
    .chosen        (dut.u_lane3.u_winner.state == 2'd3),
    .winner        (dut.u_lane3.u_winner.winner),
    .ui            (dut.u_lane3.ui),
    .acknowledge   (dut.u_lane3.u_settings.acknowledge),
    .clock_on      (dut.u_lane3.tracker_clock_on),
    .tracker_clock (tracker_clock[3])
  );

  // RESULT
  final begin
    longint gated;
    longint cycles;
    int     faults;
    bit     idle;
    gated  = u_monitor0.gated + u_monitor1.gated + u_monitor2.gated + u_monitor3.gated;
    cycles = u_monitor0.tracker_cycles + u_monitor1.tracker_cycles + u_monitor2.tracker_cycles
           + u_monitor3.tracker_cycles;
    faults = u_monitor0.faults() + u_monitor1.faults() + u_monitor2.faults() + u_monitor3.faults();
    idle   = u_monitor0.choices == 0 || u_monitor1.choices == 0 || u_monitor2.choices == 0
          || u_monitor3.choices == 0;
    u_monitor0.report();
    u_monitor1.report();
    u_monitor2.report();
    u_monitor3.report();
    $display("FIGURE gated_tracker_cycles %0d", gated);
    $display("FIGURE gated_tracker_share %0.3f", cycles == 0 ? 0.0 : real'(gated) / real'(cycles));
    // The failure also sets the simulator's exit code, which the check of a bad input reads.
    if (faults != 0 || idle || plover_tb.errors != 0) begin
      $display("GATING_CHECK FAIL");
      $error("gating check: %0d faults, %0s, %0d bench errors", faults,
             idle ? "a lane made no choice" : "every lane made a choice", plover_tb.errors);
    end else begin
      $display("GATING_CHECK PASS");
    end
  end

endmodule

bind plover_tb plover_gating_probe u_gating_probe ();
