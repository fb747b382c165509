// Count of the clock gates probed in the four-state run, and of their unknown latches.
module plover_gate_latch_summary;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int REPORTED = 8;

  int gates = 0;
  int unknown_edges = 0;

  function automatic void unknown(input string probe, input logic latch, input logic clk_gated);
    string gate;
    gate = probe.substr(0, probe.len() - 15);
    if (unknown_edges < REPORTED) begin
      $display("MISS clock gate %s: latch %b, gated clock %b at %0.3f ns, after every reset ended", gate, latch,
               clk_gated, $realtime / 1000.0);
    end
    unknown_edges++;
    reset_x_tb.misses++;
  endfunction

  final begin
    $display("FIGURE reset_x_gate_latches %0d", gates);
    $display("FIGURE reset_x_gate_latch_unknown %0d", unknown_edges);
    if (gates == 0) begin
      $display("MISS no clock gate was probed");
      $error("no clock gate was probed");
    end
  end

endmodule

bind reset_x_tb plover_gate_latch_summary u_latch_summary ();
