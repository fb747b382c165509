// Latch of one clock gate, known at every clock edge once the power-up resets end, bound into the four-state run.
module plover_gate_latch_probe (
  input logic clk,
  input logic latch,
  input logic clk_gated
);

  timeunit 1ps;
  timeprecision 1fs;

  initial begin
    reset_x_tb.u_latch_summary.gates++;
  end

  // Every reset port has risen, so every enable register has been through its reset.
  always @(posedge clk) begin
    #1;
    if (reset_x_tb.core_rst_n === 1'b1 && reset_x_tb.lane_rst_n === 4'hF
        && ($isunknown(latch) || $isunknown(clk_gated))) begin
      reset_x_tb.u_latch_summary.unknown($sformatf("%m"), latch, clk_gated);
    end
  end

endmodule

bind plover_icg plover_gate_latch_probe u_latch_probe (
  .clk       (clk),
  .latch     (u_cell.int_fwire_IQ),
  .clk_gated (clk_gated)
);
