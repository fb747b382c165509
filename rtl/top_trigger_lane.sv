// Trigger path of one lane: byte assembly and a short byte queue for the deskew.
module top_trigger_lane #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 word_valid,
  input  logic [63:0]          word_data,
  output logic                 head_valid,
  output logic                 head_start,
  output logic                 head_end,
  output logic [7:0]           head_byte,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic [23:0]          start_tag,      // tag of the last SOT word taken
  output logic                 head_newest,    // the head's start item is that SOT word's
  output logic                 start_refused,  // the first item of a burst found no room
  output logic                 lost,           // dropping the rest of a burst after an overflow
  input  logic                 pop
);

  localparam int DEPTH = 16;

  // BYTE ASSEMBLY
  logic                 group_valid;
  logic [31:0]          group_bytes;
  logic [2:0]           group_count;
  logic                 group_start;
  logic                 group_end;
  logic [23:0]          group_first_tag;
  logic [23:0]          group_word_tag;

  // The partition's word_valid reaches this lane with no top register in front of it, so a gate
  // on it would be timed against the gate's early clock pin. The input register stays on the
  // free clock.
  top_byte_assembler #(
    .TAG_WIDTH   (24),
    .GATED_INPUT (1'b0)
  ) u_bytes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (1'b0),
    .in_valid      (word_valid),
    .in_bits       (word_data[63:32]),
    .in_count      (word_data[31:26]),
    .in_sot        (word_data[25]),
    .in_eot        (word_data[24]),
    .in_tag        (word_data[23:0]),
    .out_valid     (group_valid),
    .out_bytes     (group_bytes),
    .out_count     (group_count),
    .out_start     (group_start),
    .out_end       (group_end),
    .out_first_tag (group_first_tag),
    .out_word_tag  (group_word_tag)
  );

  // ITEMS OF THIS GROUP
  // Up to four bytes and an end marker. The start flag goes on the first item
  // of the burst, which comes later when the SOT word held less than a byte.
  logic                 start_waiting;
  logic                 first_flag;
  logic [2:0]           item_count;
  logic [7:0]           item_end;
  logic [7:0]           item_start;
  logic [7:0]           item_byte [8];
  logic [TAG_WIDTH-1:0] item_tag [8];
  logic                 accept;
  logic [4:0]           free_entries;
  logic                 overflow;

  assign first_flag = group_start | start_waiting;
  assign item_count = group_count + {2'd0, group_end};
  assign overflow = {2'd0, item_count} > free_entries;
  assign accept = group_valid & (group_start | !lost) & !overflow;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      item_byte[i] = (i < 4) ? group_bytes[8*(i % 4) +: 8] : 8'd0;
      item_tag[i] = TAG_WIDTH'((i == 0) ? group_first_tag : group_word_tag);
      item_end[i] = group_end & (3'(i) == group_count);
      item_start[i] = first_flag & (i == 0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      lost <= 1'b0;
    end else if (group_valid) begin
      start_waiting <= first_flag & (item_count == 3'd0) & !overflow;
      if (group_start || !lost) begin
        lost <= overflow;
      end
    end
  end

  assign start_refused = group_valid & first_flag & overflow;

  // The SOT tag is taken as the word arrives, so the deskew check has it two
  // cycles before the SOT byte reaches the head.
  always_ff @(posedge clk) begin
    if (word_valid && word_data[25]) begin
      start_tag <= word_data[23:0];
    end
  end

  // QUEUE
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [DEPTH-1:0]     entry_end;
  logic [DEPTH-1:0]     entry_start;
  logic [7:0]           entry_byte [DEPTH];
  logic [TAG_WIDTH-1:0] entry_tag [DEPTH];
  logic [2:0]           pushed;
  logic                 popped;

  assign pushed = accept ? item_count : 3'd0;
  assign popped = pop & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_entries <= 5'(DEPTH);
    end else begin
      write_pointer <= write_pointer + {1'b0, pushed};
      read_pointer <= read_pointer + {3'd0, popped};
      free_entries <= free_entries - {2'd0, pushed} + {4'd0, popped};
    end
  end

  // Each entry has a gate, opened by a push that reaches it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0]           slot;
    logic                 entry_clock;
    logic                 end_flag;
    logic                 start_flag;
    logic [7:0]           data;
    logic [TAG_WIDTH-1:0] tag;

    assign slot = 4'(e) - write_pointer;

    plover_icg u_icg_entry (
      .clk         (clk),
      .enable      ({1'b0, slot} < {2'd0, pushed}),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      end_flag <= item_end[slot[2:0]];
      start_flag <= item_start[slot[2:0]];
      data <= item_byte[slot[2:0]];
      tag <= item_tag[slot[2:0]];
    end

    assign entry_end[e] = end_flag;
    assign entry_start[e] = start_flag;
    assign entry_byte[e] = data;
    assign entry_tag[e] = tag;
  end

  // HEAD FLAGS
  // Valid, start and end of the head entry are registered, with both possible
  // next heads prepared, so a pop decided late in the cycle only picks one.
  logic [1:0] next_valid;
  logic [1:0] next_start;
  logic [1:0] next_end;

  // An empty queue takes its next head from this cycle's items, and a queue
  // holding one entry takes the second head from them.
  logic stored_none;
  logic stored_one;

  assign stored_none = free_entries == 5'(DEPTH);
  assign stored_one = free_entries == 5'(DEPTH - 1);

  always_comb begin
    next_valid[0] = !stored_none | (pushed != 3'd0);
    next_valid[1] = !(stored_none | stored_one) | (stored_one & (pushed != 3'd0)) | (stored_none & (pushed > 3'd1));
    if (stored_none) begin
      next_start[0] = item_start[0];
      next_end[0] = item_end[0];
      next_start[1] = item_start[1];
      next_end[1] = item_end[1];
    end else if (stored_one) begin
      next_start[0] = entry_start[read_pointer];
      next_end[0] = entry_end[read_pointer];
      next_start[1] = item_start[0];
      next_end[1] = item_end[0];
    end else begin
      next_start[0] = entry_start[read_pointer];
      next_end[0] = entry_end[read_pointer];
      next_start[1] = entry_start[read_pointer + 4'd1];
      next_end[1] = entry_end[read_pointer + 4'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_end <= 1'b0;
    end else begin
      head_valid <= next_valid[popped];
      head_start <= next_start[popped];
      head_end <= next_end[popped];
    end
  end

  // NEWEST START ITEM
  // A start item at the head is checked with start_tag only when no later SOT word came behind it. The entry of
  // the last start item taken is kept, and a refused start item leaves none, so every older start is stale.
  logic [3:0] newest_pointer;
  logic       newest_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_known <= 1'b0;
    end else if (start_refused) begin
      newest_known <= 1'b0;
    end else if (accept && first_flag && item_count != 3'd0) begin
      newest_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_flag && item_count != 3'd0) begin
      newest_pointer <= write_pointer;
    end
  end

  // The later SOT word's tag is taken a cycle after it arrives, and the start item is in the queue, or waiting
  // for its first byte, two cycles later, before the check can read the new tag.
  assign head_newest = newest_known & (read_pointer == newest_pointer) & !start_waiting;

  assign head_byte = entry_byte[read_pointer];
  assign head_tag = entry_tag[read_pointer];

endmodule
