// Byte assembly of one lane's variable-length words.
module top_byte_assembler #(
  parameter int TAG_WIDTH = 24,
  parameter bit GATED_INPUT = 1'b1     // input register clocked only by a valid word
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall,
  input  logic                 in_valid,
  input  logic [31:0]          in_bits,       // first received bit in bit 0
  input  logic [5:0]           in_count,
  input  logic                 in_sot,
  input  logic                 in_eot,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_bytes,
  output logic [2:0]           out_count,
  output logic                 out_start,
  output logic                 out_end,
  output logic [TAG_WIDTH-1:0] out_first_tag,
  output logic [TAG_WIDTH-1:0] out_word_tag
);

  // INPUT REGISTER
  logic                 word_valid;
  logic [31:0]          word_bits;
  logic [5:0]           word_count;
  logic                 word_sot;
  logic                 word_eot;
  logic [TAG_WIDTH-1:0] word_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!stall) begin
      word_valid <= in_valid;
    end
  end

  // Gated, the word is taken only when it is valid. While word_valid is low the held word is
  // not read, because the leftover bits and the output register load only on a taken word.
  if (GATED_INPUT) begin : g_input_gated
    logic input_clock;

    plover_icg u_icg_input (
      .clk         (clk),
      .enable      (!stall & in_valid),
      .test_enable (scan_en),
      .clk_gated   (input_clock)
    );

    always_ff @(posedge input_clock) begin
      word_bits <= in_bits;
      word_count <= in_count;
      word_sot <= in_sot;
      word_eot <= in_eot;
      word_tag <= in_tag;
    end
  end else begin : g_input_free
    always_ff @(posedge clk) begin
      if (!stall) begin
        word_bits <= in_bits;
        word_count <= in_count;
        word_sot <= in_sot;
        word_eot <= in_eot;
        word_tag <= in_tag;
      end
    end
  end

  // LEFTOVER BITS
  logic                 burst_open;
  logic [6:0]           residual;
  logic [2:0]           residual_count;
  logic [TAG_WIDTH-1:0] residual_tag;

  // JOIN AND SPLIT
  logic                 take;
  logic [2:0]           held_count;
  logic [6:0]           held_bits;
  logic [38:0]          joined;
  logic [5:0]           total;
  logic [2:0]           byte_count;
  logic [6:0]           rest;

  assign take = word_valid & (burst_open | word_sot);
  assign held_count = word_sot ? 3'd0 : residual_count;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      held_bits[i] = residual[i] & (3'(i) < held_count);
    end
  end

  assign joined = ({7'd0, word_bits} << held_count) | {32'd0, held_bits};
  assign total = {3'd0, held_count} + word_count;
  assign byte_count = total[5:3];

  always_comb begin
    case (byte_count)
      3'd0:    rest = joined[6:0];
      3'd1:    rest = joined[14:8];
      3'd2:    rest = joined[22:16];
      3'd3:    rest = joined[30:24];
      default: rest = joined[38:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      residual_count <= 3'd0;
    end else if (!stall && take) begin
      burst_open <= !word_eot;
      residual_count <= word_eot ? 3'd0 : total[2:0];
    end
  end

  logic residual_clock;

  plover_icg u_icg_residual (
    .clk         (clk),
    .enable      (!stall & take),
    .test_enable (scan_en),
    .clk_gated   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual <= rest;
    if (byte_count != 3'd0 || held_count == 3'd0) begin
      residual_tag <= word_tag;
    end
  end

  // OUTPUT REGISTER
  // The group is taken only when it will be valid, so the outputs hold the last valid group
  // while out_valid is low.
  logic group_next;
  logic output_clock;

  assign group_next = take & (byte_count != 3'd0 | word_sot | word_eot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= group_next;
    end
  end

  plover_icg u_icg_output (
    .clk         (clk),
    .enable      (!stall & group_next),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_bytes <= joined[31:0];
    out_count <= byte_count;
    out_start <= word_sot;
    out_end <= word_eot;
    out_first_tag <= (held_count != 3'd0) ? residual_tag : word_tag;
    out_word_tag <= word_tag;
  end

endmodule
