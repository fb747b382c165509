// Extension of a recent 24-bit sample tag to 48 bits from the timebase.
module top_tag_extend (
  input  logic [23:0] tag,
  input  logic [43:0] count,       // timebase, core cycles
  output logic [47:0] extended
);

  logic [23:0] now_low;
  logic [23:0] now_high;

  // A tag is never newer than the timebase, so a tag above the low part of the
  // time belongs to the previous wrap of 2^24 samples.
  assign now_low = {count[19:0], 4'd0};
  assign now_high = count[43:20];
  assign extended = {(tag > now_low) ? now_high - 24'd1 : now_high, tag};

endmodule
