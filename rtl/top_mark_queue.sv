// Queue of trigger results, one bit a packet header, between the trigger path and the stream path.
module top_mark_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TRIGGER RESULTS
  input  logic        push_valid,
  input  logic        push_match,
  input  logic [23:0] push_burst,       // tag of lane 0's SOT word of the header's burst

  // STORED BURSTS
  input  logic        burst_stored,     // lane 0's SOT word was accepted for writing
  input  logic [23:0] burst_tag,
  input  logic        burst_recorded,   // lane 0's time word goes into the store
  input  logic        write_stop,
  output logic [10:0] burst_pointer,    // first entry of the burst that the store is taking

  // STREAM PATH
  input  logic        start,            // lane 0's time word: the burst's results begin here
  input  logic [10:0] start_pointer,
  input  logic        pop,
  input  logic        advance,          // the parser's packet pipeline moves
  output logic        mark               // result for the header in the parser's output stage
);

  // 36 rows of 32 results in groups of 4. A pointer is {row, group, column}.
  localparam int ROWS = 36;
  localparam logic [5:0] LAST_ROW = 6'(ROWS - 1);

  // Results of a stopped burst are still taken for this many cycles, because headers stored
  // just before the stop reach the queue up to 16 cycles after their words.
  localparam logic [4:0] STOP_GRACE = 5'd16;

  logic [31:0] rows [ROWS];
  logic [7:0]  row_starts [ROWS];
  logic [10:0] read_pointer;

  function automatic logic [10:0] next_pointer(input logic [10:0] pointer);
    if (pointer[4:0] != 5'd31) begin
      return {pointer[10:5], pointer[4:0] + 5'd1};
    end else if (pointer[10:5] != LAST_ROW) begin
      return {pointer[10:5] + 6'd1, 5'd0};
    end
    return 11'd0;
  endfunction

  function automatic logic [10:0] next_group(input logic [8:0] group);
    if (group[2:0] != 3'd7) begin
      return {group[8:3], group[2:0] + 3'd1, 2'd0};
    end else if (group[8:3] != LAST_ROW) begin
      return {group[8:3] + 6'd1, 5'd0};
    end
    return 11'd0;
  endfunction

  // PUSH
  logic        push_valid_in;
  logic        push_match_in;
  logic [23:0] push_burst_in;
  logic [23:0] current_burst;
  logic [4:0]  stop_age;
  logic        blocked;
  logic [10:0] write_pointer;
  logic [10:0] write_next;
  logic        full;
  logic        write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_in <= 1'b0;
    end else begin
      push_valid_in <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_match_in <= push_match;
    push_burst_in <= push_burst;
  end

  logic burst_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_known <= 1'b0;
    end else if (burst_stored) begin
      burst_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_stored) begin
      current_burst <= burst_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || burst_stored) begin
      stop_age <= 5'd0;
      blocked <= 1'b0;
    end else if (write_stop && !blocked) begin
      stop_age <= stop_age + 5'd1;
      blocked <= stop_age == STOP_GRACE - 5'd1;
    end
  end

  // A result in the cycle that the next SOT word is stored is dropped, so that the burst can be
  // closed in that cycle. Within the link timing every result comes hundreds of cycles earlier.
  assign write_next = next_pointer(write_pointer);
  assign full = write_next == read_pointer;
  assign write = push_valid_in & burst_known & (push_burst_in == current_burst) & !blocked & !full
               & !burst_stored;

  // CLOSE OF A BURST
  // A burst's results begin on a group of 4 entries, whose start flag is set. When the next SOT
  // word is stored, the rest of the burst's last group is filled with zeros, and a burst with a
  // time word but no result takes a whole group of zeros. The reader stops at the next start flag,
  // so the stream path's headers beyond the trigger path's last result get none of the next burst's.
  // No fill is written where it would reach unread entries, which needs more waiting results than
  // the store can hold.
  logic        region_fresh;      // no result written since the burst was stored
  logic        region_recorded;   // the burst's time word is in lane 0's store
  logic [10:0] region_start;
  logic [10:0] pad_end;
  logic        pad_room;
  logic        pad;
  logic [10:0] close_pointer;

  assign pad_end = next_group(write_pointer[10:2]);
  assign pad_room = !((read_pointer[10:2] == write_pointer[10:2]) && (read_pointer[1:0] > write_pointer[1:0]))
                  & (read_pointer != pad_end);
  assign pad = burst_stored & pad_room
             & (region_fresh ? region_recorded : (write_pointer[1:0] != 2'd0));
  assign close_pointer = pad ? pad_end : write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || burst_stored) begin
      region_fresh <= 1'b1;
    end else if (write) begin
      region_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_recorded <= 1'b0;
    end else if (burst_stored) begin
      region_recorded <= burst_recorded;
    end else if (burst_recorded) begin
      region_recorded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_start <= 11'd0;
    end else if (burst_stored) begin
      region_start <= close_pointer;
    end
  end

  assign burst_pointer = burst_stored ? close_pointer : region_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
    end else if (pad) begin
      write_pointer <= pad_end;
    end else if (write) begin
      write_pointer <= write_next;
    end
  end

  logic [ROWS-1:0] row_write;
  logic [31:0]     column_write;
  logic            write_value;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_write[r] = (write | pad) & (write_pointer[10:5] == 6'(r));
    end
    for (int c = 0; c < 32; c++) begin
      column_write[c] = (write_pointer[4:2] == 3'(c / 4))
                      & ((write_pointer[1:0] == 2'(c % 4)) | (pad & (write_pointer[1:0] < 2'(c % 4))));
    end
  end

  assign write_value = write & push_match_in;

  // Each row has a gate, opened by a result or a fill written into it. The column select stays,
  // because the gate clocks the whole row.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        row_clock;
    logic [31:0] results;
    logic [7:0]  starts;

    plover_icg u_icg_row (
      .clk         (clk),
      .enable      (row_write[r]),
      .test_enable (scan_en),
      .clk_gated   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int c = 0; c < 32; c++) begin
        if (column_write[c]) begin
          results[c] <= write_value;
        end
      end
      for (int g = 0; g < 8; g++) begin
        if (column_write[4 * g]) begin
          starts[g] <= region_fresh;
        end
      end
    end

    assign rows[r] = results;
    assign row_starts[r] = starts;
  end

  // POP
  // The read runs in two stages that move with the parser's pipeline: the row is taken with the
  // header, the bit when the header reaches the parser's output.
  logic        read_fresh;        // no result taken since the stream path started the burst
  logic [7:0]  read_starts;
  logic        boundary;
  logic        present;
  logic [31:0] read_row;
  logic [31:0] row_held;
  logic [4:0]  column_held;
  logic        present_held;

  always_comb begin
    read_row = rows[0];
    read_starts = row_starts[0];
    for (int r = 1; r < ROWS; r++) begin
      if (read_pointer[10:5] == 6'(r)) begin
        read_row = rows[r];
        read_starts = row_starts[r];
      end
    end
  end

  assign boundary = (read_pointer[1:0] == 2'd0) & read_starts[read_pointer[4:2]] & !read_fresh;
  assign present = (read_pointer != write_pointer) & !boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 11'd0;
    end else if (start) begin
      read_pointer <= start_pointer;
    end else if (pop && present) begin
      read_pointer <= next_pointer(read_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_fresh <= 1'b1;
    end else if (pop && present) begin
      read_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_held <= read_row;
      column_held <= read_pointer[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_held <= 1'b0;
      mark <= 1'b0;
    end else if (advance) begin
      present_held <= pop & present;
      mark <= present_held & row_held[column_held];
    end
  end

endmodule
