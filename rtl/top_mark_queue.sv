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
  input  logic        write_stop,
  output logic [10:0] write_pointer,

  // STREAM PATH
  input  logic        start,            // lane 0's time word: the burst's results begin here
  input  logic [10:0] start_pointer,
  input  logic        pop,
  input  logic        advance,          // the parser's packet pipeline moves
  output logic        mark               // result for the header in the parser's output stage
);

  // 36 rows of 32 results. A pointer is {row, column}.
  localparam int ROWS = 36;
  localparam logic [5:0] LAST_ROW = 6'(ROWS - 1);

  // Results of a stopped burst are still taken for this many cycles, because headers stored
  // just before the stop reach the queue up to 16 cycles after their words.
  localparam logic [4:0] STOP_GRACE = 5'd16;

  logic [31:0] rows [ROWS];
  logic [10:0] read_pointer;

  function automatic logic [10:0] next_pointer(input logic [10:0] pointer);
    if (pointer[4:0] != 5'd31) begin
      return {pointer[10:5], pointer[4:0] + 5'd1};
    end else if (pointer[10:5] != LAST_ROW) begin
      return {pointer[10:5] + 6'd1, 5'd0};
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

  assign write_next = next_pointer(write_pointer);
  assign full = write_next == read_pointer;
  assign write = push_valid_in & burst_known & (push_burst_in == current_burst) & !blocked & !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
    end else if (write) begin
      write_pointer <= write_next;
    end
  end

  logic [ROWS-1:0] row_write;
  logic [31:0]     column_write;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_write[r] = write & (write_pointer[10:5] == 6'(r));
    end
    for (int c = 0; c < 32; c++) begin
      column_write[c] = write_pointer[4:0] == 5'(c);
    end
  end

  // Each row has a gate, opened by a result written into it. The column select stays,
  // because the gate clocks the whole row for one result.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        row_clock;
    logic [31:0] results;

    plover_icg u_icg_row (
      .clk         (clk),
      .enable      (row_write[r]),
      .test_enable (scan_en),
      .clk_gated   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int c = 0; c < 32; c++) begin
        if (column_write[c]) begin
          results[c] <= push_match_in;
        end
      end
    end

    assign rows[r] = results;
  end

  // POP
  // The read runs in two stages that move with the parser's pipeline: the row is taken with the
  // header, the bit when the header reaches the parser's output.
  logic        present;
  logic [31:0] read_row;
  logic [31:0] row_held;
  logic [4:0]  column_held;
  logic        present_held;

  assign present = read_pointer != write_pointer;

  always_comb begin
    read_row = rows[0];
    for (int r = 1; r < ROWS; r++) begin
      if (read_pointer[10:5] == 6'(r)) begin
        read_row = rows[r];
      end
    end
  end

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
