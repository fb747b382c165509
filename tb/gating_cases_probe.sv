// Tracker clock gating of each partition, bound into the directed cases for the gating runs only.
module plover_gating_cases_probe;

  timeunit 1ps;
  timeprecision 1fs;

  plover_gating_lanes u_lanes ();

  // RESULT
  // A case may make no choice at all, so only faults and the case's own checks decide.
  final begin
    int faults;
    faults = u_lanes.faults();
    u_lanes.report();
    if (faults != 0 || plover_cases_tb.checks_failed != 0 || plover_cases_tb.checks_run == 0) begin
      $display("GATING_CASE FAIL");
      $error("gating in case %s: %0d faults, %0d of %0d checks failed", plover_cases_tb.case_name, faults,
             plover_cases_tb.checks_failed, plover_cases_tb.checks_run);
    end else begin
      $display("GATING_CASE PASS");
    end
  end

endmodule

bind plover_cases_tb plover_gating_cases_probe u_gating_probe ();
