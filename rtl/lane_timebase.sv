// Timebase count taken from the top's Gray code into the lane clock.
module lane_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] timebase_gray,   // core clock
  output logic [19:0] time_count
);

  logic [19:0] gray_seen;
  logic [19:0] binary;

  plover_sync #(.STAGES(3)) u_sync_timebase [19:0] (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (timebase_gray),
    .q     (gray_seen)
  );

  for (genvar i = 0; i < 20; i++) begin : g_binary
    assign binary[i] = ^gray_seen[19:i];
  end

  always_ff @(posedge clk) begin
    time_count <= binary;
  end

endmodule
