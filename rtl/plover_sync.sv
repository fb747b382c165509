// Multi-stage synchronizer for one bit from another clock domain.
module plover_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,   // synchronous, from this domain's reset synchronizer
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
