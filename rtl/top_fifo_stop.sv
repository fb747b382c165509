// Stop of deskew writing on every lane after one lane finds its store full.
module top_fifo_stop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] overflow,
  input  logic [3:0] input_burst,
  input  logic [8:0] quiet_cycles,     // the deskew wait, so that late lanes of the burst are dropped too
  output logic       stop,
  output logic       count_overflow
);

  logic [8:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
      quiet <= 9'd0;
    end else if (!stop) begin
      stop <= |overflow;
      quiet <= 9'd0;
    end else if (|input_burst) begin
      quiet <= 9'd0;
    end else if (quiet >= quiet_cycles) begin
      stop <= 1'b0;
    end else begin
      quiet <= quiet + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_overflow <= 1'b0;
    end else begin
      count_overflow <= !stop & |overflow;
    end
  end

endmodule
