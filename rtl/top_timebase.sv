// Timebase: a free-running count of core cycles and its Gray copies for the lanes.
module top_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [43:0] count,
  output logic [19:0] tb_gray0,
  output logic [19:0] tb_gray1,
  output logic [19:0] tb_gray2,
  output logic [19:0] tb_gray3
);

  // SEGMENTED COUNTER
  // Each segment steps when every lower segment is all ones. The all-ones flags
  // are registered with their segments, so no carry runs past 12 bits in a cycle.
  logic [11:0] low_next;
  logic [11:0] middle_next;
  logic [11:0] high_next;
  logic [7:0]  top_next;
  logic        low_ones;
  logic        middle_ones;
  logic        high_ones;

  assign low_next = count[11:0] + 12'd1;
  assign middle_next = count[23:12] + 12'd1;
  assign high_next = count[35:24] + 12'd1;
  assign top_next = count[43:36] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      low_ones <= 1'b0;
      middle_ones <= 1'b0;
      high_ones <= 1'b0;
    end else begin
      count[11:0] <= low_next;
      low_ones <= &low_next;
      if (low_ones) begin
        count[23:12] <= middle_next;
        middle_ones <= &middle_next;
      end
      if (low_ones && middle_ones) begin
        count[35:24] <= high_next;
        high_ones <= &high_next;
      end
      if (low_ones && middle_ones && high_ones) begin
        count[43:36] <= top_next;
      end
    end
  end

  // GRAY REGISTERS, ONE A PARTITION
  top_timebase_gray u_tb_gray0 (.clk, .rst_n, .count(count[19:0]), .count_gray(tb_gray0));
  top_timebase_gray u_tb_gray1 (.clk, .rst_n, .count(count[19:0]), .count_gray(tb_gray1));
  top_timebase_gray u_tb_gray2 (.clk, .rst_n, .count(count[19:0]), .count_gray(tb_gray2));
  top_timebase_gray u_tb_gray3 (.clk, .rst_n, .count(count[19:0]), .count_gray(tb_gray3));

endmodule
