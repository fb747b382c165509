// Run and reset-age flags of one clock domain, for the handover between the lane and core sides.
module lane_domain_state (
  input  logic clk,
  input  logic rst_n,          // synchronized reset of this domain
  output logic running,        // out of reset for 4 cycles
  output logic reset_aged      // in reset for 4 cycles
);

  // Both chains fill from a constant, so they are known after 4 cycles of either state.
  logic [3:0] warm_up;
  logic [3:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_up <= 4'd0;
      age     <= {age[2:0], 1'b1};
    end else begin
      warm_up <= {warm_up[2:0], 1'b1};
      age     <= 4'd0;
    end
  end

  assign running    = warm_up[3];
  assign reset_aged = age[3] && !rst_n;

endmodule
