// Gray-coded copy of the low timebase bits for one partition.
module top_timebase_gray (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] count,
  output logic [19:0] count_gray
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else begin
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
