// Deskew store of one lane in two register files, with a time word written ahead of every burst.
module top_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LANE WORDS
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        lane_ready,
  input  logic        lane_active,      // taken when an SOT word arrives

  // WRITE CONTROL
  input  logic [43:12] time_count,    // timebase above bit 11
  input  logic [1:0]  cfg_lanes,
  input  logic        cfg_protocol,
  input  logic [10:0] mark_pointer,
  input  logic        stop,             // writing stopped for the rest of the burst on every lane
  output logic        overflow,         // a word found no room
  output logic        input_burst,      // the lane input is inside a burst, stored or not
  output logic        sot_stored,       // an SOT word was accepted for writing
  output logic [23:0] sot_tag,
  output logic        time_write,       // the time word goes into the store now

  // READ SIDE
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        empty
);

  // Reads see a word only this many cycles after it is written, so that the stream path takes a
  // header later than the trigger path queues its mark (at most 15 cycles after its last word).
  localparam int READ_DELAY = 16;

  // Cut word: count 0 marks it, bit 24 set, bit 32 set when the lane was reset.
  localparam logic [63:0] CUT_WORD = 64'h0000_0000_0100_0000;

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= word_valid & lane_ready;
      in_ready <= lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  logic in_sot;
  logic in_eot;

  assign in_sot = in_data[25];
  assign in_eot = in_data[24];

  // INPUT BURST
  always_ff @(posedge clk) begin
    if (!rst_n || !in_ready) begin
      input_burst <= 1'b0;
    end else if (in_valid && in_sot && lane_active) begin
      input_burst <= !in_eot;
    end else if (in_valid && in_eot) begin
      input_burst <= 1'b0;
    end
  end

  // QUEUE AHEAD OF THE WRITE PORT
  logic        head_queued;
  logic [63:0] queued_word;
  logic        time_written;
  logic        next_queued;
  logic [63:0] next_word;
  logic        cut_pending;
  logic        cut_by_reset;
  logic        burst_open;
  logic [8:0]  used;

  logic        dequeue;
  logic        queue_room;
  logic [8:0]  committed;
  logic        room_sot;
  logic        room_word;
  logic        want_sot;
  logic        want_word;
  logic        accept;
  logic        cut_now;

  assign time_write = head_queued & !cut_pending & queued_word[25] & !time_written;
  assign dequeue = head_queued & !cut_pending & (!queued_word[25] | time_written);
  assign queue_room = !next_queued | dequeue;

  // One slot always stays free for a cut word, and an SOT word needs one more for its time word.
  assign committed = used + {7'd0, head_queued} + {7'd0, next_queued} + {7'd0, cut_pending}
                   + {7'd0, head_queued & queued_word[25] & !time_written};
  assign room_sot = (committed <= 9'd253) & queue_room;
  assign room_word = (committed <= 9'd254) & queue_room;

  assign want_sot = in_valid & in_sot & lane_active & !stop;
  assign want_word = in_valid & !in_sot & burst_open & !stop;
  assign accept = (want_sot & room_sot) | (want_word & room_word);
  assign cut_now = burst_open & (stop | !in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      sot_stored <= 1'b0;
    end else begin
      overflow <= (want_sot & !room_sot) | (want_word & !room_word);
      sot_stored <= want_sot & room_sot;
    end
  end

  always_ff @(posedge clk) begin
    sot_tag <= in_data[23:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (cut_now) begin
      burst_open <= 1'b0;
    end else if (accept) begin
      burst_open <= !in_eot;
    end
  end

  // A cut drops the queued words of its burst, since the reader discards that burst anyway.
  always_ff @(posedge clk) begin
    if (!rst_n || cut_now) begin
      head_queued <= 1'b0;
      next_queued <= 1'b0;
    end else begin
      if (dequeue) begin
        head_queued <= next_queued | accept;
        next_queued <= next_queued & accept;
      end else begin
        head_queued <= head_queued | accept;
        next_queued <= next_queued | (head_queued & accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queued_word <= next_queued ? next_word : in_data;
    end else if (!head_queued) begin
      queued_word <= in_data;
    end
  end

  logic next_clock;

  plover_icg u_icg_next (
    .clk         (clk),
    .enable      (accept & (dequeue ? next_queued : head_queued)),
    .test_enable (scan_en),
    .clk_gated   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_word <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dequeue || cut_now) begin
      time_written <= 1'b0;
    end else if (time_write) begin
      time_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
    end else begin
      cut_pending <= cut_now;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_now) begin
      cut_by_reset <= !in_ready;
    end
  end

  // WRITE PORT
  logic        write_enable;
  logic [63:0] write_data;
  logic [8:0]  write_pointer;
  logic [63:0] time_word;

  // Time word: count 0 marks it, bit 25 set. It carries the timebase above bit 11, the lane and
  // protocol settings in force for this burst and the mark queue pointer.
  assign time_word = {time_count[43:12], 6'd0, 1'b1, 1'b0, cfg_lanes, cfg_protocol, 10'd0, mark_pointer};

  assign write_enable = cut_pending | time_write | dequeue;

  always_comb begin
    if (cut_pending) begin
      write_data = CUT_WORD | {31'd0, cut_by_reset, 32'd0};
    end else if (time_write) begin
      write_data = time_word;
    end else begin
      write_data = queued_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // READ SIDE
  logic [READ_DELAY-1:0] write_delay;
  logic [8:0]            visible_pointer;
  logic [8:0]            read_pointer;
  logic                  fetch_valid;
  logic                  fetch_high;
  logic                  move;
  logic                  read_enable;
  logic [63:0]           read_low;
  logic [63:0]           read_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delay <= '0;
      visible_pointer <= 9'd0;
    end else begin
      write_delay <= {write_delay[READ_DELAY-2:0], write_enable};
      if (write_delay[READ_DELAY-1]) begin
        visible_pointer <= visible_pointer + 9'd1;
      end
    end
  end

  assign move = fetch_valid & (!head_valid | pop);
  assign read_enable = (visible_pointer != read_pointer) & (!fetch_valid | move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      fetch_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 9'd1;
      end
      fetch_valid <= read_enable | (fetch_valid & !move);
      if (move) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_high <= read_pointer[7];
    end
  end

  logic head_clock;

  plover_icg u_icg_head (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= fetch_high ? read_high : read_low;
  end

  assign empty = !head_valid & !fetch_valid & (visible_pointer == read_pointer);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 9'd0;
    end else begin
      used <= used + {8'd0, write_enable} - {8'd0, read_enable};
    end
  end

  // REGISTER FILES
  logic write_low;
  logic write_high;
  logic fetch_low_now;
  logic fetch_high_now;
  logic clock_low;
  logic clock_high;

  assign write_low = write_enable & !write_pointer[7];
  assign write_high = write_enable & write_pointer[7];
  assign fetch_low_now = read_enable & !read_pointer[7];
  assign fetch_high_now = read_enable & read_pointer[7];

  plover_icg u_icg_low (
    .clk         (clk),
    .enable      (write_low | fetch_low_now),
    .test_enable (scan_en),
    .clk_gated   (clock_low)
  );

  plover_icg u_icg_high (
    .clk         (clk),
    .enable      (write_high | fetch_high_now),
    .test_enable (scan_en),
    .clk_gated   (clock_high)
  );

  plover_sram_128x64 u_sram_low (
    .clk           (clock_low),
    .write_enable  (write_low),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read_enable   (fetch_low_now),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_low)
  );

  plover_sram_128x64 u_sram_high (
    .clk           (clock_high),
    .write_enable  (write_high),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read_enable   (fetch_high_now),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_high)
  );

endmodule
