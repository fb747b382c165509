// Lock time of each lane's winner, bound into the bench for the lock scan only.
module plover_lock_probe;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real BOUND_UI = 48.0;

  int  bursts_seen = 0;
  int  late = 0;
  int  unlocked = 0;
  real worst_ui = 0.0;

  // CHOICE AND LOCK
  // The time is that of the winner's status register, one lane cycle after the winner's flag or after the
  // choice, whichever is later, so it never comes early.
  bit  open     [4] = '{default: 1'b0};
  bit  locked   [4] = '{default: 1'b0};
  int  burst_of [4] = '{default: 0};

  function automatic real lock_ui(input int lane, input int burst, input real t);
    case (lane)
      0: return (t - u_lane0.burst_sync_edge[burst]) / u_lane0.burst_ui[burst];
      1: return (t - u_lane1.burst_sync_edge[burst]) / u_lane1.burst_ui[burst];
      2: return (t - u_lane2.burst_sync_edge[burst]) / u_lane2.burst_ui[burst];
      default: return (t - u_lane3.burst_sync_edge[burst]) / u_lane3.burst_ui[burst];
    endcase
  endfunction

  task automatic chosen(input int lane);
    if (open[lane] && !locked[lane]) begin
      unlocked++;
      $display("MISS lane %0d burst %0d never locked", lane, burst_of[lane]);
    end
    open[lane]     = 1'b1;
    locked[lane]   = 1'b0;
    burst_of[lane] = plover_tb.burst_count - 1;
    bursts_seen++;
  endtask

  task automatic lock_seen(input int lane, input int winner, input real edge_ps);
    real time_ui;
    if (!open[lane] || locked[lane]) begin
      return;
    end
    locked[lane] = 1'b1;
    time_ui = lock_ui(lane, burst_of[lane], edge_ps);
    if (time_ui > worst_ui) begin
      worst_ui = time_ui;
    end
    if (time_ui > BOUND_UI) begin
      late++;
      $display("MISS lane %0d burst %0d winner %0d locked %0.1f UI after the sync's first edge, bound %0.0f UI",
               lane, burst_of[lane], winner, time_ui, BOUND_UI);
    end
  endtask

  // Both flags are read between lane clock edges, so the choice is taken before a lock of the same edge.
  always @(negedge dut.u_lane0.lane_clk) begin
    if (dut.u_lane0.u_winner.stream_start) chosen(0);
    if (dut.u_lane0.u_winner.burst_locked) lock_seen(0, dut.u_lane0.u_winner.winner, u_lane0.last_edge_ps);
  end
  always @(negedge dut.u_lane1.lane_clk) begin
    if (dut.u_lane1.u_winner.stream_start) chosen(1);
    if (dut.u_lane1.u_winner.burst_locked) lock_seen(1, dut.u_lane1.u_winner.winner, u_lane1.last_edge_ps);
  end
  always @(negedge dut.u_lane2.lane_clk) begin
    if (dut.u_lane2.u_winner.stream_start) chosen(2);
    if (dut.u_lane2.u_winner.burst_locked) lock_seen(2, dut.u_lane2.u_winner.winner, u_lane2.last_edge_ps);
  end
  always @(negedge dut.u_lane3.lane_clk) begin
    if (dut.u_lane3.u_winner.stream_start) chosen(3);
    if (dut.u_lane3.u_winner.burst_locked) lock_seen(3, dut.u_lane3.u_winner.winner, u_lane3.last_edge_ps);
  end

  // RESULT
  final begin
    for (int lane = 0; lane < 4; lane++) begin
      if (open[lane] && !locked[lane]) begin
        unlocked++;
        $display("MISS lane %0d burst %0d never locked", lane, burst_of[lane]);
      end
    end
    $display("FIGURE lock_scan_bursts %0d", bursts_seen);
    $display("FIGURE lock_scan_late %0d", late + unlocked);
    $display("FIGURE lock_scan_worst_ui %0.1f", worst_ui);
    // The failure also sets the simulator's exit code, which the check of a bad input reads.
    if (bursts_seen == 0 || late + unlocked > 0 || plover_tb.errors != 0) begin
      $display("LOCK_SCAN FAIL");
      $error("lock scan: %0d late or unlocked lane bursts, %0d bench errors", late + unlocked, plover_tb.errors);
    end else begin
      $display("LOCK_SCAN PASS");
    end
  end

endmodule

bind plover_tb plover_lock_probe u_lock_probe ();
