// Reset synchronizer that asserts and releases a reset on the domain's clock.
module plover_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,    // asynchronous port reset
  output logic rst_out_n    // synchronous to clk
);

  logic [STAGES-1:0] stage;

  // Both edges of the port reset pass the chain, so no flop in the domain
  // sees the reset change between clock edges.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
