// Tracker gating monitors of the four partitions of the bench's dut.
module plover_gating_lanes;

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
    .core_reset_n  (dut.u_lane0.core_reset_n),
    .test_mode     (dut.u_lane0.test_mode),
    .scan_en       (dut.u_lane0.scan_en),
    .exit_start    (dut.u_lane0.u_lp_decoder.state == 3'd2 && dut.u_lane0.u_lp_decoder.lp_history[0] == 2'b00),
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
    .core_reset_n  (dut.u_lane1.core_reset_n),
    .test_mode     (dut.u_lane1.test_mode),
    .scan_en       (dut.u_lane1.scan_en),
    .exit_start    (dut.u_lane1.u_lp_decoder.state == 3'd2 && dut.u_lane1.u_lp_decoder.lp_history[0] == 2'b00),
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
    .core_reset_n  (dut.u_lane2.core_reset_n),
    .test_mode     (dut.u_lane2.test_mode),
    .scan_en       (dut.u_lane2.scan_en),
    .exit_start    (dut.u_lane2.u_lp_decoder.state == 3'd2 && dut.u_lane2.u_lp_decoder.lp_history[0] == 2'b00),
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
    .core_reset_n  (dut.u_lane3.core_reset_n),
    .test_mode     (dut.u_lane3.test_mode),
    .scan_en       (dut.u_lane3.scan_en),
    .exit_start    (dut.u_lane3.u_lp_decoder.state == 3'd2 && dut.u_lane3.u_lp_decoder.lp_history[0] == 2'b00),
    .burst_open    (dut.u_lane3.burst_open),
    .track         (dut.u_lane3.track),
    .chosen        (dut.u_lane3.u_winner.state == 2'd3),
    .winner        (dut.u_lane3.u_winner.winner),
    .ui            (dut.u_lane3.ui),
    .acknowledge   (dut.u_lane3.u_settings.acknowledge),
    .clock_on      (dut.u_lane3.tracker_clock_on),
    .tracker_clock (tracker_clock[3])
  );

  // TOTALS
  function automatic longint gated();
    return u_monitor0.gated + u_monitor1.gated + u_monitor2.gated + u_monitor3.gated;
  endfunction

  function automatic longint tracker_cycles();
    return u_monitor0.tracker_cycles + u_monitor1.tracker_cycles + u_monitor2.tracker_cycles
         + u_monitor3.tracker_cycles;
  endfunction

  function automatic int faults();
    return u_monitor0.faults() + u_monitor1.faults() + u_monitor2.faults() + u_monitor3.faults();
  endfunction

  function automatic int fewest_choices();
    int fewest;
    fewest = u_monitor0.choices;
    fewest = u_monitor1.choices < fewest ? u_monitor1.choices : fewest;
    fewest = u_monitor2.choices < fewest ? u_monitor2.choices : fewest;
    fewest = u_monitor3.choices < fewest ? u_monitor3.choices : fewest;
    return fewest;
  endfunction

  task automatic report();
    u_monitor0.report();
    u_monitor1.report();
    u_monitor2.report();
    u_monitor3.report();
    $display("FIGURE gated_tracker_cycles %0d", gated());
    $display("FIGURE gated_tracker_share %0.3f", tracker_cycles() == 0 ? 0.0 : real'(gated()) / real'(tracker_cycles()));
  endtask

endmodule
