// Eight-byte buffer between a lane's byte assembler and the de-interleaver.
module top_lane_bytes #(
  parameter bit TAGS = 1'b0          // keep each byte's word tag (lowest lane only)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // ASSEMBLER GROUPS
  input  logic        group_valid,
  input  logic [31:0] group_bytes,
  input  logic [2:0]  group_count,
  input  logic        group_end,
  input  logic [23:0] group_first_tag,
  input  logic [23:0] group_word_tag,
  output logic        stall,

  // FRONT BYTES
  output logic [31:0] front_bytes,
  output logic [3:0][23:0] front_tags,
  output logic [3:0]  level,
  output logic        ended,
  input  logic [2:0]  take
);

  logic [7:0]  buffer [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        accept;

  assign stall = level > 4'd4;
  assign accept = group_valid & !stall & !ended;

  // WRITE
  logic [2:0] offset [8];
  logic [7:0] write_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      offset[i] = 3'(i) - write_pointer;
      write_entry[i] = accept & (offset[i] < group_count);
    end
  end

  // Each entry has a gate, opened by a byte written into it. Lane 0's tags share it.
  logic [23:0] tags [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic       entry_clock;
    logic [7:0] data;

    plover_icg u_icg_entry (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= group_bytes[8 * offset[i][1:0] +: 8];
    end

    assign buffer[i] = data;

    if (TAGS) begin : g_tag
      logic [23:0] tag;

      always_ff @(posedge entry_clock) begin
        tag <= (offset[i] == 3'd0) ? group_first_tag : group_word_tag;
      end

      assign tags[i] = tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      level <= 4'd0;
      ended <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + group_count;
        ended <= group_end;
      end
      read_pointer <= read_pointer + take;
      level <= level + (accept ? {1'b0, group_count} : 4'd0) - {1'b0, take};
    end
  end

  // FRONT
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      front_bytes[8 * p +: 8] = buffer[3'(read_pointer + 3'(p))];
    end
  end

  // WORD TAGS
  if (TAGS) begin : g_tags
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        front_tags[p] = tags[3'(read_pointer + 3'(p))];
      end
    end
  end else begin : g_no_tags
    logic unused_tags;

    assign unused_tags = ^{group_first_tag, group_word_tag};
    assign front_tags = '0;
  end

endmodule
