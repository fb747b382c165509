// Tracker clock gating of each partition, bound into the bench for the gating check only.
module plover_gating_probe;

  timeunit 1ps;
  timeprecision 1fs;

  plover_gating_lanes u_lanes ();

  // RESULT
  // The workload and the drift run make choices on every lane, so a lane without one means the probe saw nothing.
  // The failure also sets the simulator's exit code, which the check of a bad input reads.
  final begin
    string test;
    int    faults;
    int    fewest;
    bit    busy;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    busy = test == "workload" || test == "drift";
    faults = u_lanes.faults();
    fewest = u_lanes.fewest_choices();
    u_lanes.report();
    if (faults != 0 || (busy && fewest == 0) || plover_tb.errors != 0) begin
      $display("GATING_CHECK FAIL");
      $error("gating check: %0d faults, %0d choices on the quietest lane, %0d bench errors", faults, fewest,
             plover_tb.errors);
    end else begin
      $display("GATING_CHECK PASS");
    end
  end

endmodule

bind plover_tb plover_gating_probe u_gating_probe ();
