// Eight-slot masked header matcher with the trigger outputs.
module top_matcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [31:0]  in_header,       // corrected DI and WC, ECC byte as received
  input  logic         in_uncorrectable,
  input  logic [23:0]  in_tag,
  input  logic [23:0]  in_burst,
  input  logic [255:0] slot_value,      // slot s in bits 32s+31:32s
  input  logic [255:0] slot_mask,
  input  logic [7:0]   slot_enable,
  input  logic [43:0]  time_count,
  output logic         trig_valid,
  output logic [7:0]   trig_slot,
  output logic [47:0]  trig_tag,
  output logic         mark_valid,
  output logic         mark_trigger,
  output logic [23:0]  mark_burst
);

  // COMPARE
  // Values, masks and enables are all read in this one cycle, so a header meets
  // either the old slot set or the new one, never a mix.
  logic [7:0]  slot_hit;
  logic [47:0] extended_tag;
  logic        hit_valid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_hit[s] = slot_enable[s] & !in_uncorrectable & (((in_header ^ slot_value[32*s +: 32]) & slot_mask[32*s +: 32]) == 32'd0);
    end
  end

  top_tag_extend u_tag_extend (
    .tag      (in_tag),
    .count    (time_count),
    .extended (extended_tag)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      mark_valid <= 1'b0;
      mark_trigger <= 1'b0;
      trig_slot <= '0;
      trig_tag <= '0;
      mark_burst <= '0;
    end else begin
      hit_valid <= in_valid & (slot_hit != 8'd0);
      mark_valid <= in_valid;
      if (in_valid) begin
        mark_trigger <= slot_hit != 8'd0;
        mark_burst <= in_burst;
      end
      if (in_valid && slot_hit != 8'd0) begin
        trig_slot <= slot_hit;
        trig_tag <= extended_tag;
      end
    end
  end

  // The port falls in the cycle that the synchronized reset is asserted.
  assign trig_valid = hit_valid & rst_n;

endmodule
